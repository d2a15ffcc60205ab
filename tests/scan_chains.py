#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py           Scan chain order and polarity from a netlist
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;\s*$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


def clean(name):
    return re.sub(r"\s+", "", name.lstrip("\\"))


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_outputs(paths):
    """Output pins of every cell module in the model files."""
    outputs = {}
    for path in paths:
        module = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").replace(",", " ").split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    outputs[module] = set()
                elif module and words[0] == "output":
                    outputs[module].update(word for word in words[1:] if not word.startswith("[")
                                           and word not in ("reg", "wire", "logic"))
                elif words[0] == "endmodule":
                    module = None
    return outputs


def read_netlist(path):
    """Instances with their pin connections, and the assign aliases."""
    instances = {}
    aliases = {}
    width = 0
    module_seen = False
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("module "):
                module_seen = True
            if not module_seen or not stripped or stripped.startswith("//"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            port = re.match(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", statement)
            if port:
                width = int(port.group(1)) + 1
            assign = ASSIGN.match(statement)
            instance = INSTANCE.match(statement)
            if assign:
                aliases[clean(assign.group(1))] = clean(assign.group(2))
            elif instance and instance.group(1) not in ("module", "input", "output", "wire", "inout"):
                pins = {pin: clean(net) for pin, net in CONNECTION.findall(instance.group(3))}
                instances[clean(instance.group(2))] = (instance.group(1), pins)
            statement = ""
    if not instances:
        raise ChainError(f"{path} holds no cell instances")
    if not width:
        raise ChainError(f"{path} declares no scan_in bus")
    return instances, aliases, width


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace(instances, aliases, width, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers[net] = name

    def resolve(net):
        for _ in range(16):
            if net not in aliases:
                return net
            net = aliases[net]
        raise ChainError(f"assign loop at {net}")

    chains = []
    seen = set()
    for index in range(width):
        start = f"scan_in[{index}]"
        net = resolve(f"scan_out[{index}]")
        flops = []
        inversions = 0
        while net != start:
            name = drivers.get(net)
            if name is None:
                raise ChainError(f"chain {index}: net {net} after {len(flops)} registers has no driver")
            master, pins = instances[name]
            if SCAN_FLOP.match(master):
                if name in seen:
                    raise ChainError(f"chain {index}: {name} is met twice")
                seen.add(name)
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = pins.get("A")
            else:
                raise ChainError(f"chain {index}: {name} ({master}) lies on the scan path")
            if not net:
                raise ChainError(f"chain {index}: {name} has an open scan input")
            net = resolve(net)
        flops.reverse()
        chains.append((index, flops, inversions % 2))

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if scan_flops - seen:
        raise ChainError(f"{len(scan_flops - seen)} scan flops lie on no chain, first {sorted(scan_flops - seen)[0]}")
    return chains


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def write_header(path, chains):
    lengths = ", ".join(str(len(flops)) for _, flops, _ in chains)
    inverts = "".join(str(invert) for _, _, invert in reversed(chains))
    with open(path, "w") as text:
        text.write(f"localparam int CHAINS = {len(chains)};\n")
        text.write(f"localparam int LONGEST = {max(len(flops) for _, flops, _ in chains)};\n")
        text.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        text.write(f"localparam bit [CHAINS-1:0] INVERTS = {len(chains)}'b{inverts};\n")


def write_stubs(path, instances, outputs):
    """Wrappers for ICG cells and empty modules for taps and fill, where no
    model file has them."""
    gates = set()
    empty = set()
    for name, (master, pins) in instances.items():
        if master in outputs:
            continue
        if CLOCK_GATE.match(master) and set(pins) <= {"GCLK", "ENA", "SE", "CLK"}:
            gates.add(master)
        elif not pins:
            empty.add(master)
        else:
            raise ChainError(f"no model for {master} ({name})")
    with open(path, "w") as text:
        for master in sorted(gates):
            text.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                       f"    clock_gate_cell gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                       f"endmodule\n")
        for master in sorted(empty):
            text.write(f"module {master};\nendmodule\n")
    for master in gates:
        outputs[master] = {"GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--order")
    args = parser.parse_args()

    try:
        outputs = read_outputs(args.models)
        instances, aliases, width = read_netlist(args.netlist)
        write_stubs(args.stubs, instances, outputs)
        chains = trace(instances, aliases, width, outputs)
        write_header(args.header, chains)
        if args.order:
            with open(args.order, "w") as text:
                for index, flops, invert in chains:
                    text.write(f"chain {index} length {len(flops)} {'inverting' if invert else 'non-inverting'}\n")
                    text.writelines(f"  {name}\n" for name in flops)
    except (OSError, ChainError) as error:
        print(f"scan_chains: {error}")
        return 1

    lengths = [len(flops) for _, flops, _ in chains]
    inverting = sum(invert for _, _, invert in chains)
    print(f"Chains: {len(chains)}, {sum(lengths)} registers, {min(lengths)} to {max(lengths)} long, "
          f"{inverting} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
