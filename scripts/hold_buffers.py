#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py          Hold buffers on crossing paths of a netlist
# ==============================================================================
"""Counts the hold buffers of a routed netlist and those on paths between a
ck_core register and a register of a divided clock."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DEPTH = 24


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if not master.endswith(("_R", "_L", "_SL")) and not master.startswith("fakeram"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"hold_buffers: no cell read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS or master.startswith("fakeram") and pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def register(name):
        return re.match(r"^(SDFH|DFF)", cells[name][0]) is not None

    def domain(name):
        net = cells[name][1].get("CLK")
        for _ in range(64):
            if net not in driver:
                return "ck_core"
            source, _ = driver[net]
            master, pins = cells[source]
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

    def sources(net):
        found, seen, frontier = set(), set(), [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            if net in seen or net not in driver or depth > DEPTH:
                continue
            seen.add(net)
            name, _ = driver[net]
            if register(name):
                found.add(domain(name))
            elif not cells[name][0].startswith("fakeram"):
                for pin, input_net in cells[name][1].items():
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
            for name, pin in loads.get(net, []):
                if register(name) and pin in ("D", "SI"):
                    found.add(domain(name))
                elif re.match(r"^(BUF|HB)", cells[name][0]) and name.startswith("hold"):
                    frontier.append(cells[name][1].get("Y"))
        return found

    holds = [name for name, (master, _) in cells.items() if name.startswith("hold") and re.match(r"^(BUF|HB)", master)]
    crossing = Counter()
    for name in holds:
        master, pins = cells[name]
        upstream = pins.get("A")
        while upstream in driver and driver[upstream][0].startswith("hold"):
            upstream = cells[driver[upstream][0]][1].get("A")
        start = sources(upstream)
        end = sinks(pins.get("Y"))
        if start and end and (start | end) != {"ck_core"} and len(start | end) > 1:
            crossing["->".join(sorted(start)) + " to " + "/".join(sorted(end))] += 1

    print(f"hold buffers {len(holds)}, on crossing paths {sum(crossing.values())}")
    for kind, count in sorted(crossing.items()):
        print(f"  {kind:<40} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
