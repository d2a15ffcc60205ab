#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py          Hold buffer count and census of a netlist
# ==============================================================================
"""Counts the hold buffers of a routed netlist and those on paths between a
ck_core register and a register of a divided clock, and sorts them by the
endpoint that they feed and the repair that inserted them."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((\\\S+ |\{[^{}]*\}|[^()]*?)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.MULTILINE)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# Logic depth that a trace may reach. Hold chains of delay cells behind deep
# port logic reached past 24 cells on attempt 2 of release 2.1.
DEPTH = 256
BUFFERS = r"^(BUF|INV|HB|CKINV)"

# Repairs of the flow, by the stage netlist that each one writes
REPAIRS = {
    "4_2_repair": "tree shift",
    "4_cts":      "tree func",
    "5_0_groute": "route func 1",
    "5_1_shift":  "route shift",
    "5_1_groute": "route func 2",
}
ECO = "ECO"

# A buffer whose endpoints fall in several classes is counted under the first
# of them in this order, so that a scan class holds only buffers that serve
# scan hops alone.
CLASSES = ["crossing", "port path", "SRAM input", "func", "scan across leaves", "scan within leaf"]
HOP_BINS = [(1, 1, "1"), (2, 3, "2-3"), (4, 7, "4-7"), (8, None, "8+")]
SRAM_INPUTS = ("addr_in", "wd_in", "we_in", "ce_in", "w_mask_in")


class NetlistError(Exception):
    pass


class CensusError(Exception):
    pass


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path} is missing")
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if not re.search(r"^\s*module\s", text, re.MULTILINE) or text.rstrip().splitlines()[-1:] != ["endmodule"]:
        raise NetlistError(f"{path} is empty or truncated (no module or no endmodule)")
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if not master.endswith(("_R", "_L", "_SL")) and not master.startswith("fakeram"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        raise NetlistError(f"no cell read from {path}")
    ports = {"input": set(), "output": set()}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[direction].add(f"{name}[{bit}]")
        else:
            ports[direction].add(name)
    return cells, ports


def is_hold(name, master):
    return name.startswith("hold") and re.match(r"^(BUF|HB)", master) is not None


def is_output(master, pin):
    return pin in OUTPUTS or master.startswith("fakeram") and pin.startswith("rd_out")


class Design:
    def __init__(self, cells, ports):
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.holds = [name for name, (master, _) in cells.items() if is_hold(name, master)]
        self.hold_set = set(self.holds)
        self.launch_memo = {}

    def register(self, name):
        return re.match(r"^(SDFH|DFF)", self.cells[name][0]) is not None

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("fakeram"):
            return "sram"
        if master.startswith("ICG"):
            return "gate"
        if self.register(name):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def domain(self, name, pin="CLK"):
        net = self.cells[name][1].get(pin)
        for _ in range(64):
            if net not in self.driver:
                return "ck_core"
            source, _ = self.driver[net]
            master, pins = self.cells[source]
            if master.startswith("ICG"):
                if "u_tsv_gate" in source:
                    return "ck_tsv"
                if "u_mgt_gate" in source:
                    return "ck_mgt"
                return "ck_core"
            if not re.match(r"^(BUF|INV|HB)", master):
                return "ck_core"
            net = pins.get("A")
        sys.exit(f"hold_buffers: clock of {name} has no source within 64 cells")

    # --------------------------------------------------------------------------
    # Present count
    # --------------------------------------------------------------------------

    def crossing_count(self):
        def sources(net):
            found, seen, frontier = set(), set(), [(net, 0)]
            while frontier:
                net, depth = frontier.pop()
                if net in seen or net not in self.driver or depth > DEPTH:
                    continue
                seen.add(net)
                name, _ = self.driver[net]
                if self.register(name):
                    found.add(self.domain(name))
                elif not self.cells[name][0].startswith("fakeram"):
                    for pin, input_net in self.cells[name][1].items():
                        if pin not in OUTPUTS and pin != "CLK":
                            frontier.append((input_net, depth + 1))
            return found

        def sinks(net):
            found, seen, frontier = set(), set(), [net]
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in self.loads.get(net, []):
                    if self.register(name) and pin in ("D", "SI"):
                        found.add(self.domain(name))
                    elif name in self.hold_set:
                        frontier.append(self.cells[name][1].get("Y"))
            return found

        crossing = Counter()
        for name in self.holds:
            master, pins = self.cells[name]
            upstream = pins.get("A")
            while upstream in self.driver and self.driver[upstream][0].startswith("hold"):
                upstream = self.cells[self.driver[upstream][0]][1].get("A")
            start = sources(upstream)
            end = sinks(pins.get("Y"))
            if start and end and (start | end) != {"ck_core"} and len(start | end) > 1:
                crossing["->".join(sorted(start)) + " to " + "/".join(sorted(end))] += 1
        return crossing

    # --------------------------------------------------------------------------
    # Census
    # --------------------------------------------------------------------------

    def endpoints(self, net):
        """Timing endpoints in the fan-out of a net, through logic."""
        found, seen, frontier = set(), set(), [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports["output"]:
                found.add(("port", net))
            if depth > DEPTH:
                raise CensusError(f"fan-out of {net} runs deeper than {DEPTH} cells")
            for name, pin in self.loads.get(net, []):
                if self.kind(name) == "logic":
                    for output, output_net in self.cells[name][1].items():
                        if is_output(self.cells[name][0], output):
                            frontier.append((output_net, depth + 1))
                else:
                    found.add((name, pin))
        return found

    def launches(self, net, depth=0):
        """Clocks and input ports that launch into a net, through logic."""
        if net in self.launch_memo:
            return self.launch_memo[net]
        if depth > DEPTH:
            raise CensusError(f"fan-in of {net} runs deeper than {DEPTH} cells")
        self.launch_memo[net] = frozenset()
        if net in self.ports["input"]:
            found = {"input port"}
        elif net not in self.driver:
            found = set()
        else:
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind == "register":
                found = {self.domain(name)}
            elif kind == "sram":
                found = {self.domain(name, "clk")}
            elif kind == "logic":
                found = set()
                for pin, input_net in self.cells[name][1].items():
                    if not is_output(self.cells[name][0], pin):
                        found |= self.launches(input_net, depth + 1)
            else:
                found = set()
        self.launch_memo[net] = frozenset(found)
        return self.launch_memo[net]

    def hop(self, name):
        """Launching flop or port of the scan hop into a flop, and the hold
        buffers on it."""
        net = self.cells[name][1].get("SI")
        buffers = []
        for _ in range(64):
            if net in self.ports["input"]:
                return ("port", net), buffers
            if net not in self.driver:
                break
            source, _ = self.driver[net]
            if self.kind(source) == "register":
                return ("register", source), buffers
            if not re.match(BUFFERS, self.cells[source][0]):
                break
            if source in self.hold_set:
                buffers.append(source)
            net = self.cells[source][1].get("A")
        raise CensusError(f"scan input of {name} is not fed by a flop or a port through buffers")

    def endpoint_class(self, endpoint, launch):
        name, pin = endpoint
        if name == "port":
            return "port path"
        kind = self.kind(name)
        if kind == "sram" and pin.split("[")[0] in SRAM_INPUTS:
            return "SRAM input"
        if kind == "register" and pin == "SI":
            source, _ = self.hop(name)
            if source[0] == "port":
                return "port path"
            same = self.cells[source[1]][1].get("CLK") == self.cells[name][1].get("CLK")
            return "scan within leaf" if same else "scan across leaves"
        if kind == "register" and pin == "D" or kind == "gate" and pin == "ENA":
            capture = self.domain(name)
            if any(start != capture and "ck_core" in (start, capture) for start in launch - {"input port"}):
                return "crossing"
            if "input port" in launch:
                return "port path"
            if not launch:
                return None
            return "func " + "/".join(sorted(launch)) + " to " + capture
        return None

    def census(self):
        """Class of every hold buffer, and the scan hops with their buffers."""
        classes = {}
        for name in self.holds:
            root = name
            while True:
                upstream = self.cells[root][1].get("A")
                if upstream in self.driver and self.driver[upstream][0] in self.hold_set:
                    root = self.driver[upstream][0]
                else:
                    break
            launch = self.launches(self.cells[root][1].get("A"))
            ends = self.endpoints(self.cells[name][1].get("Y"))
            if not ends:
                raise CensusError(f"{name} drives no endpoint")
            found = set()
            for endpoint in sorted(ends):
                kind = self.endpoint_class(endpoint, launch)
                if kind is None:
                    raise CensusError(f"{name} feeds {'/'.join(endpoint)}, whose class is unknown "
                                       f"(launched by {', '.join(sorted(launch)) or 'nothing'})")
                found.add(kind)
            classes[name] = min(found, key=lambda kind: (CLASSES.index(kind.split(" ck_")[0]), kind))

        hops = []
        for name in self.cells:
            if self.kind(name) == "register" and "SI" in self.cells[name][1]:
                source, buffers = self.hop(name)
                if source[0] == "port":
                    continue
                same = self.cells[source[1]][1].get("CLK") == self.cells[name][1].get("CLK")
                hops.append((name, same, len(buffers)))
        leaves = {self.cells[name][1].get("CLK") for name, _, _ in hops}
        return classes, hops, len(leaves)


# ------------------------------------------------------------------------------
# Repair of each buffer
# ------------------------------------------------------------------------------

def repairs(stage_paths, final):
    """Repair that inserted every hold buffer of the final netlist, from the
    first stage netlist that holds its name."""
    inserted = {}
    previous = None
    removed = Counter()
    for path in stage_paths:
        stage = os.path.basename(path).removesuffix(".v")
        label = REPAIRS.get(stage, stage)
        design = Design(*read_netlist(path))
        check_names(previous, design, path)
        for name in design.holds:
            inserted.setdefault(name, label)
        if previous is not None:
            removed[label] = sum(1 for name in previous.holds if name not in design.hold_set)
        previous = design
    check_names(previous, final, "the final netlist")
    for name in final.holds:
        inserted.setdefault(name, ECO)
    if previous is not None:
        removed[ECO] = sum(1 for name in previous.holds if name not in final.hold_set)
    gone = [name for name in inserted if name not in final.hold_set]
    return {name: inserted[name] for name in final.holds}, removed, len(gone)


def check_names(earlier, later, where):
    """A hold buffer keeps its output net from stage to stage. Its input net
    changes only where a later repair put new buffers in front of it."""
    if earlier is None:
        return
    for name in earlier.holds:
        if name not in later.hold_set:
            continue
        before = earlier.cells[name][1]
        after = later.cells[name][1]
        if before.get("Y") != after.get("Y"):
            raise CensusError(f"{name} is reused in {where}: output {before.get('Y')} became {after.get('Y')}")
        net = after.get("A")
        for _ in range(64):
            if net == before.get("A"):
                break
            source = later.driver.get(net, (None,))[0]
            if source is None or source in earlier.cells or not re.match(BUFFERS, later.cells[source][0]):
                raise CensusError(f"{name} is reused in {where}: input {before.get('A')} became {after.get('A')}")
            net = later.cells[source][1].get("A")
    for name in later.holds:
        if name in earlier.cells and name not in earlier.hold_set:
            raise CensusError(f"{name} names another cell before {where}")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def print_census(classes, inserted, removed, gone, hops, leaves, labels):
    rows = sorted(set(classes.values()), key=lambda kind: (CLASSES.index(kind.split(" ck_")[0]), kind))
    counts = Counter((classes[name], inserted[name] if inserted else "all") for name in classes)
    columns = labels if inserted else ["all"]
    print()
    print("census by endpoint class and repair")
    print(f"  {'class':<34}" + "".join(f"{label:>14}" for label in columns) + f"{'total':>9}")
    for kind in rows:
        print(f"  {kind:<34}" + "".join(f"{counts[(kind, label)]:>14}" for label in columns)
              + f"{sum(counts[(kind, label)] for label in columns):>9}")
    print(f"  {'total':<34}" + "".join(f"{sum(counts[(kind, label)] for kind in rows):>14}" for label in columns)
          + f"{len(classes):>9}")
    if inserted:
        print(f"  {'removed by this repair':<34}" + "".join(f"{removed.get(label, 0):>14}" for label in columns)
              + f"{gone:>9}")

    print()
    print(f"scan hops, flops on {leaves} clock leaves")
    print(f"  {'hop':<20}{'hops':>8}{'buffered':>10}{'buffers':>9}" + "".join(f"{name:>7}" for *_, name in HOP_BINS))
    for same, label in ((True, "within one leaf"), (False, "across leaves")):
        chosen = [count for _, kind, count in hops if kind == same]
        bins = [sum(1 for count in chosen if count >= low and (high is None or count <= high)) for low, high, _ in HOP_BINS]
        print(f"  {label:<20}{len(chosen):>8}{sum(1 for count in chosen if count):>10}{sum(chosen):>9}"
              + "".join(f"{value:>7}" for value in bins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--census", action="store_true", help="class of endpoint of every hold buffer")
    parser.add_argument("--stages", nargs="+", default=[], metavar="NETLIST",
                        help="stage netlists in flow order, for the repair of every hold buffer")
    parser.add_argument("--list", metavar="FILE", help="write each hold buffer with its repair, class and endpoints")
    args = parser.parse_args()
    try:
        for path in args.stages:
            if not os.path.isfile(path):
                raise NetlistError(f"stage netlist {path} is missing")
        design = Design(*read_netlist(args.netlist))
    except NetlistError as error:
        print(f"hold_buffers: FAIL, {error}", file=sys.stderr)
        return 2

    crossing = design.crossing_count()
    print(f"hold buffers {len(design.holds)}, on crossing paths {sum(crossing.values())}")
    for kind, count in sorted(crossing.items()):
        print(f"  {kind:<40} {count}")
    if not args.census and not args.stages and not args.list:
        return 0

    try:
        inserted, removed, gone = repairs(args.stages, design) if args.stages else ({}, {}, 0)
        classes, hops, leaves = design.census()
    except NetlistError as error:
        print(f"hold_buffers: FAIL, {error}", file=sys.stderr)
        return 2
    except CensusError as error:
        print(f"hold_buffers: FAIL, {error}", file=sys.stderr)
        return 1
    labels = [REPAIRS.get(os.path.basename(path).removesuffix(".v"), os.path.basename(path)) for path in args.stages]
    print_census(classes, inserted, removed, gone, hops, leaves, labels + [ECO])
    if args.list:
        with open(args.list, "w") as listing:
            print("buffer\trepair\tclass\tendpoints", file=listing)
            for name in design.holds:
                ends = ",".join(sorted("/".join(endpoint) for endpoint in design.endpoints(design.cells[name][1].get("Y"))))
                print(f"{name}\t{inserted.get(name, '-')}\t{classes[name]}\t{ends}", file=listing)
            print(f"end {len(design.holds)}", file=listing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
