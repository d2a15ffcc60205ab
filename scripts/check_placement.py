#!/usr/bin/env python3
# ==============================================================================
# check_placement.py       Placed slice against floorplan and scan targets
# ==============================================================================

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = re.compile(r"^u_(egress|ingress)(\d)\.u_(cmd|data|read)_queue\.u_ram$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CONTROL_PORTS = {"ck_core", "scan_clk", "rst_n", "rst_mgt_n", "scan_mode", "scan_en"}
FLIPPED = {"N": "N", "FN": "MY", "S": "R180", "FS": "MX"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """The plain `set NAME VALUE` lines of the flow's settings."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            value = value.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    needed = ["platform", "utilization", "aspect_ratio", "min_core_width", "channel_width", "macro_halo",
              "pin_layer_north_south", "pin_layer_west_east", "signal_layers", "clock_layers", "top_layer",
              "max_chain_length", "unscanned_patterns"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return settings


def read_lefs(folder):
    """Size and output pins of every macro in the kit's LEF files."""
    masters = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise CheckError(f"no LEF file in {folder}")
    for path in files:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "outputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[name]["outputs"].add(pin)
    return masters


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "layers": set()}
    section = None
    record = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW" and section is None:
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                if words[0] == "-":
                    record = words
                else:
                    record += words
                if record and record[-1] == ";":
                    store(design, section, record)
                    record = []
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path} has no {key}")
    if not design["rows"] or not design["components"]:
        raise CheckError(f"{path} has no rows or no components")
    return design


def store(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        name = words[1]
        pin = {"net": words[words.index("NET") + 1], "layer": None, "place": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        design["layers"].update(words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW"))
    elif section == "SPECIALNETS":
        design["layers"].update(words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW"))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.passed = 0
        self.failed = 0
        self.dbu = design["dbu"]

    def result(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def master(self, name):
        if name not in self.masters or self.masters[name]["size"] is None:
            raise CheckError(f"no LEF size for {name}")
        return self.masters[name]

    def box(self, component):
        x, y, orient = component["place"]
        width, height = self.master(component["master"])["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    def core(self):
        boxes = [(x, y, x + count * step, y) for x, y, count, step in self.design["rows"]]
        row_height = 0.27
        left = min(box[0] for box in boxes) / self.dbu
        bottom = min(box[1] for box in boxes) / self.dbu
        right = max(box[2] for box in boxes) / self.dbu
        top = max(box[3] for box in boxes) / self.dbu + row_height
        return left, bottom, right, top

    # Outline and utilization
    def outline(self):
        left, bottom, right, top = self.core()
        width, height = right - left, top - bottom
        aspect = width / height
        target = float(self.settings["aspect_ratio"])
        self.result("core width", width >= float(self.settings["min_core_width"]) - 0.1,
                    f"{width:.2f} um, at least {self.settings['min_core_width']}")
        self.result("aspect ratio", width > height and abs(aspect - target) <= 0.25 * target,
                    f"{aspect:.2f} east-west over north-south, about {target}")

        cells = macros = 0.0
        unplaced = 0
        for component in self.design["components"].values():
            if component["place"] is None:
                unplaced += 1
                continue
            x0, y0, x1, y1 = self.box(component)
            if component["master"].startswith("FILLER"):
                continue
            if component["master"].startswith("fakeram"):
                macros += (x1 - x0) * (y1 - y0)
            else:
                cells += (x1 - x0) * (y1 - y0)
        self.result("placed", unplaced == 0, f"{unplaced} components unplaced")
        utilization = (cells + macros) / (width * height)
        target = float(self.settings["utilization"])
        self.result("utilization", target - 0.01 <= utilization <= target + 0.06,
                    f"{100 * utilization:.1f}% of {width:.2f} x {height:.2f} um "
                    f"(cells {cells:.0f} um2, macros {macros:.0f} um2), start {100 * target:.0f}%")
        return left, bottom, right, top

    # SRAM rows, orientation and keep-outs
    def macros(self, core):
        left, bottom, right, top = core
        column = (right - left) / 4
        channel = float(self.settings["channel_width"])
        groups = defaultdict(dict)
        for name, component in self.design["components"].items():
            if not component["master"].startswith("fakeram"):
                continue
            match = SRAM.match(name.replace("\\", ""))
            if not match:
                self.result("macro name", False, f"{name} is not a known queue")
                continue
            groups[int(match.group(2))][match.group(3)] = (name, component)
        count = sum(len(queues) for queues in groups.values())
        self.result("macro count", count == 12 and sorted(groups) == [0, 1, 2, 3], f"{count} SRAMs in groups {sorted(groups)}")

        for group, queues in sorted(groups.items()):
            if set(queues) != {"cmd", "data", "read"}:
                self.result(f"group {group} queues", False, f"has {sorted(queues)}")
                continue
            data, read, command = (self.box(queues[kind][1]) for kind in ("data", "read", "cmd"))
            data_orient = FLIPPED.get(queues["data"][1]["place"][2])
            read_orient = FLIPPED.get(queues["read"][1]["place"][2])
            self.result(f"group {group} orientation", data_orient == "MY" and read_orient == "N",
                        f"write data {data_orient}, read return {read_orient}")
            self.result(f"group {group} north flush", abs(data[3] - top) < 0.002 and abs(read[3] - top) < 0.002,
                        f"tops at {data[3]:.3f} and {read[3]:.3f}, core top {top:.3f}")
            gap = read[0] - data[2]
            self.result(f"group {group} channel", abs(gap - channel) < 0.1,
                        f"{gap:.2f} um between the pin edges, {channel} planned")
            inside = left + group * column - 0.01 <= data[0] and read[2] <= left + (group + 1) * column + 0.01
            self.result(f"group {group} column", inside, f"pair from {data[0]:.2f} to {read[2]:.2f} um")
            centre = (command[0] + command[2]) / 2
            below = data[2] <= centre <= read[0] and command[3] < min(data[1], read[1])
            self.result(f"group {group} command queue", below, f"centre {centre:.2f} um, top {command[3]:.2f} um")

        boxes = [self.box(component) for name, component in self.design["components"].items()
                 if component["master"].startswith("fakeram") and component["place"]]
        outside = [box for box in boxes if box[0] < left - 1e-3 or box[1] < bottom - 1e-3
                   or box[2] > right + 1e-3 or box[3] > top + 1e-3]
        overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                       if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3])
        self.result("macro legality", not outside and not overlaps,
                    f"{len(outside)} outside the core, {overlaps} overlapping pairs")

        halo = float(self.settings["macro_halo"])
        keepouts = []
        for name, component in self.design["components"].items():
            if component["master"].startswith("fakeram") and component["place"]:
                x0, y0, x1, y1 = self.box(component)
                keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        intruders = []
        for name, component in self.design["components"].items():
            if component["master"].startswith("fakeram") or component["place"] is None:
                continue
            x0, y0, x1, y1 = self.box(component)
            for k0, k1, k2, k3 in keepouts:
                if x0 < k2 - 1e-3 and x1 > k0 + 1e-3 and y0 < k3 - 1e-3 and y1 > k1 + 1e-3:
                    intruders.append(name)
                    break
        self.result("macro keep-outs", not intruders,
                    f"{len(intruders)} cells within {halo} um of an SRAM" + (f", first {intruders[0]}" if intruders else ""))

    # Pins by interface
    def pins(self, core):
        left, bottom, right, top = core
        commands = [self.box(component) for component in self.design["components"].values()
                    if component["master"] == "fakeram7_128x64" and component["place"]]
        logic_top = min((box[1] for box in commands), default=top)
        x0, y0, x1, y1 = (value / self.dbu for value in self.design["die"])
        column = (right - left) / 4
        north_south = self.settings["pin_layer_north_south"]
        west_east = self.settings["pin_layer_west_east"]
        wrong = []
        south = defaultdict(list)
        for name, pin in self.design["pins"].items():
            if pin["net"] in ("VDD", "VSS"):
                continue
            if pin["place"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = (value / self.dbu for value in pin["place"])
            side = "west" if abs(x - x0) < 1 else "east" if abs(x - x1) < 1 else "south" if abs(y - y0) < 1 else "north" if abs(y - y1) < 1 else "inside"
            base = re.sub(r"\[\d+\]$", "", name)
            host = re.match(r"^host(\d)_", base)
            die = re.match(r"^(?:dg(\d)_|ck_tsv_out(\d)$)", base)
            if host or base in CONTROL_PORTS or base in ("scan_in", "scan_out"):
                expected, layer = "south", north_south
                south["control" if not host else int(host.group(1))].append(x)
            elif die:
                expected, layer = "north", north_south
                group = int(die.group(1) or die.group(2))
                if not left + group * column - 0.01 <= x <= left + (group + 1) * column + 0.01:
                    wrong.append(f"{name} outside column {group}")
            elif base == "rst_tsv_n":
                expected, layer = "north", north_south
            elif base in ("pass_west", "pass_east"):
                expected, layer = ("west" if base == "pass_west" else "east"), west_east
                if y > logic_top:
                    wrong.append(f"{name} above the command queues at {y:.1f} um")
            else:
                wrong.append(f"{name} belongs to no interface")
                continue
            if side != expected or pin["layer"] != layer:
                wrong.append(f"{name} on {side} {pin['layer']}, not {expected} {layer}")
        self.result("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))

        order = [0, 1, "control", 2, 3]
        if all(south[key] for key in order):
            ordered = all(max(south[a]) < min(south[b]) for a, b in zip(order, order[1:]))
            spans = ", ".join(f"{key} {min(south[key]):.0f}-{max(south[key]):.0f}" for key in order)
            self.result("south pin order", ordered, spans)
        else:
            self.result("south pin order", False, "an interface has no south pin")

    # Scan chains
    def chains(self):
        components = self.design["components"]
        pins_of = defaultdict(dict)
        driver = {}
        port_net = {name: pin["net"] for name, pin in self.design["pins"].items()}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    continue
                pins_of[component][pin] = net
                if pin in self.master(components[component]["master"])["outputs"]:
                    driver[net] = (component, pin)

        def source(net, depth=0):
            """The component behind a net, through buffers and inverters, and the last net."""
            if depth > 64 or net not in driver:
                return None, net
            component, pin = driver[net]
            if BUFFER.match(components[component]["master"]) and "A" in pins_of[component]:
                return source(pins_of[component]["A"], depth + 1)
            return component, net

        def domain(flop):
            gate, _ = source(pins_of[flop].get("CLK"))
            if gate is None:
                return "ck_core"
            name = gate.replace("\\", "")
            tsv = re.match(r"^u_die(\d)\..*u_tsv_gate\.u_cell$", name)
            if tsv:
                return f"ck_tsv{tsv.group(1)}"
            if re.search(r"u_mgt_gate\.u_cell$", name):
                return "ck_mgt"
            return "ck_core"

        scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
        patterns = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in self.settings["unscanned_patterns"]]
        plain = [name for name, component in components.items()
                 if re.match(r"^(DFF|DHL|DLL)", component["master"]) and not any(p.match(name.replace("\\", "")) for p in patterns)]
        self.result("scan coverage", not plain, f"{len(plain)} functional flops without scan" + (f", first {plain[0]}" if plain else ""))

        count = len([name for name in self.design["pins"] if re.match(r"^scan_in\[\d+\]$", name)])
        limit = int(self.settings["max_chain_length"])
        seen = set()
        problems = []
        lengths = []
        domains = Counter()
        for index in range(count):
            net = port_net.get(f"scan_out[{index}]")
            chain = []
            while True:
                flop, last = source(net)
                if flop is None:
                    if last is None or last != port_net.get(f"scan_in[{index}]"):
                        problems.append(f"chain {index} breaks after {len(chain)} registers")
                    break
                if flop not in scan_flops:
                    problems.append(f"chain {index} reaches {flop}")
                    break
                if flop in seen:
                    problems.append(f"chain {index} meets {flop} twice")
                    break
                seen.add(flop)
                chain.append(flop)
                net = pins_of[flop].get("SI")
            kinds = {domain(flop) for flop in chain}
            if len(kinds) != 1:
                problems.append(f"chain {index} mixes {sorted(kinds)}")
            if len(chain) > limit:
                problems.append(f"chain {index} holds {len(chain)} registers")
            lengths.append(len(chain))
            domains.update(kinds)
        missing = len(scan_flops - seen)
        self.result("chain count", count > 0 and not missing,
                    f"{count} chains, {len(seen)} of {len(scan_flops)} scan flops stitched")
        self.result("chain length", bool(lengths) and max(lengths) <= limit,
                    f"{min(lengths, default=0)} to {max(lengths, default=0)} registers, at most {limit}")
        self.result("chain domains", not problems,
                    f"{dict(sorted(domains.items()))}" + (f"; {problems[0]}" if problems else ""))

    # Routing layers
    def layers(self):
        allowed = [f"M{index}" for index in range(1, 8)]
        bounds = []
        for key in ("signal_layers", "clock_layers"):
            low, _, high = self.settings[key].partition("-")
            bounds.append(low in allowed and high in allowed and allowed.index(low) <= allowed.index(high))
        top = self.settings["top_layer"]
        used = sorted(self.design["layers"] - set(allowed) - {f"V{index}" for index in range(1, 7)})
        self.result("routing layers", all(bounds) and top == "M7" and self.settings["signal_layers"].endswith("-M7") and not used,
                    f"signal {self.settings['signal_layers']}, clock {self.settings['clock_layers']}, top {top}"
                    + (f", shapes on {used}" if used else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lefs(os.path.join(settings["platform"], "lef"))
        design = read_def(args.def_file)
        checker = Checker(design, masters, settings)
        core = checker.outline()
        checker.macros(core)
        checker.pins(core)
        checker.chains()
        checker.layers()
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        print(f"check_placement: cannot check: {error}")
        return 2

    print(f"check_placement: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
