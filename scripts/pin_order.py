#!/usr/bin/env python3
# ==============================================================================
# pin_order.py             Pin order along each edge of a DEF
# ==============================================================================

import argparse
import datetime
import os
import re
import sys
import textwrap

EDGES = {
    "north": ("west to east", 0),
    "south": ("west to east", 0),
    "west": ("south to north", 1),
    "east": ("south to north", 1),
}

# Pin shapes turn about the pin's placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# A bus is split into two rows where two of its bits lie further apart than
# this along the edge, in um. A row names its bits only while they form at
# most MAX_RANGES ranges, and otherwise gives their count.
ROW_GAP = 5.0
MAX_RANGES = 4

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


def points(tokens, start):
    """Coordinate pairs in parentheses from tokens[start] on, and the index after them."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"bad point near '{' '.join(tokens[index:index + 4])}'")
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def read_def(path):
    """Design name, units, die box and the text of each PINS statement."""
    design = None
    units = None
    die = None
    declared = None
    statements = []
    with open(path) as stream:
        in_pins = False
        pending = ""
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                pending += " " + line.strip()
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    if statement.strip():
                        statements.append(statement.split())
            elif words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                die = die_box(corners)
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
        else:
            if in_pins:
                raise DefError("PINS section has no end")
    if design is None or units is None or die is None:
        raise DefError("DESIGN, UNITS or DIEAREA missing")
    if declared is None:
        raise DefError("no PINS section")
    if len(statements) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(statements)} found")
    return design, units, die, statements


def die_box(corners):
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise DefError("DIEAREA is not a rectangle")
    return xs[0], ys[0], xs[1], ys[1]


def parse_pin(tokens):
    """Name, supply flag and the absolute shapes (layer, box) of one pin."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"bad pin statement '{' '.join(tokens[:6])}'")
    name = tokens[1]
    supply = "SPECIAL" in tokens or any(
        tokens[i] == "USE" and tokens[i + 1] in ("POWER", "GROUND") for i in range(len(tokens) - 1))

    # One list of shapes and one placement for each port.
    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 1
        elif word in ("LAYER", "POLYGON"):
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] not in ("(", "+"):
                index += 1
            corners, index = points(tokens, index)
            if not corners:
                raise DefError(f"pin {name}: {word} {layer} has no points")
            ports[-1][0].append((layer, corners))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin, index = points(tokens, index + 1)
            if len(origin) != 1 or index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"pin {name}: bad placement")
            ports[-1][1] = (origin[0], tokens[index])
            index += 1
        else:
            index += 1

    shapes = []
    for port_shapes, placement in ports:
        if not port_shapes:
            continue
        if placement is None:
            raise DefError(f"pin {name} is not placed")
        (origin_x, origin_y), orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, corners in port_shapes:
            moved = [turn(x, y) for x, y in corners]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise DefError(f"pin {name} has no shapes")
    return name, supply, shapes


def edge_of(name, shapes, die):
    left = min(box[0] for _, box in shapes)
    bottom = min(box[1] for _, box in shapes)
    right = max(box[2] for _, box in shapes)
    top = max(box[3] for _, box in shapes)
    touched = [edge for edge, hit in (("west", left == die[0]), ("south", bottom == die[1]),
                                      ("east", right == die[2]), ("north", top == die[3])) if hit]
    if not touched:
        raise DefError(f"pin {name} is off every edge")
    if len(touched) > 1:
        raise DefError(f"pin {name} touches the {' and '.join(touched)} edges")
    return touched[0], ((left + right) / 2, (bottom + top) / 2)


def bit_ranges(indices):
    """Sorted bit indices as ranges, for example [0, 7], [9, 9], [12, 20]."""
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ranges


def edge_rows(pins, axis):
    """Rows of one edge: each bus split where its bits lie apart, in edge order."""
    buses = {}
    for name, layers, x, y in pins:
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append((x if axis == 0 else y, index, layers))

    rows = []
    for base, bits in buses.items():
        bits.sort()
        group = [bits[0]]
        for bit in bits[1:]:
            if bit[0] - group[-1][0] > ROW_GAP:
                rows.append((base, group))
                group = []
            group.append(bit)
        rows.append((base, group))

    table = []
    for base, group in rows:
        indices = [index for _, index, _ in group]
        ranges = bit_ranges(indices) if indices != [None] else []
        if not ranges:
            label = base
        elif len(ranges) <= MAX_RANGES:
            label = base + "[" + ", ".join(f"{low}" if low == high else f"{low}:{high}"
                                           for low, high in ranges) + "]"
        else:
            label = f"{base}, {len(group)} of {len(buses[base])} bits"
        layers = "/".join(sorted({layer for _, _, layer in group}))
        table.append((group[0][0], group[-1][0], label, len(group), layers))
    table.sort()
    return table


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def supply_rows(supplies, units):
    """One row a supply net: layer, strap count, width, pitch and extent."""
    rows = []
    for name, shapes in sorted(supplies.items()):
        layers = "/".join(sorted({layer for layer, _ in shapes}))
        boxes = sorted(box for _, box in shapes)
        widths = {box[2] - box[0] for box in boxes}
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
        pitch = f"{pitches.pop() / units:.3f}" if len(pitches) == 1 else "varies"
        width = f"{widths.pop() / units:.3f}" if len(widths) == 1 else "varies"
        rows.append((name, layers, len(boxes), width, pitch,
                     f"{centres[0] / units:.3f}", f"{centres[-1] / units:.3f}",
                     f"{min(box[1] for box in boxes) / units:.3f} to {max(box[3] for box in boxes) / units:.3f}"))
    return rows


def facing_pins(lists):
    """Sentence on whether a bus crossing west to east meets its neighbour bit for bit."""
    buses = {}
    for edge in ("west", "east"):
        bits = {}
        for name, _, _, y in lists[edge]:
            match = BIT.match(name)
            if match:
                bits.setdefault(match.group(1), {})[int(match.group(2))] = y
        buses[edge] = bits
    if len(buses["west"]) != 1 or len(buses["east"]) != 1:
        return []
    (west_name, west), = buses["west"].items()
    (east_name, east), = buses["east"].items()
    if set(west) != set(east):
        return []
    moved = [abs(west[index] - east[index]) for index in west if abs(west[index] - east[index]) > 1e-6]
    if not moved:
        text = (f"Every bit of {east_name} lies at the height of the same bit of {west_name}, so copies "
                "placed edge to edge join the bus bit for bit.")
    else:
        text = (f"{len(moved)} of the {len(west)} bits of {east_name} lie at a different height from the "
                f"same bit of {west_name}, by up to {max(moved):.3f} um, so copies placed edge to edge "
                "would join different bits.")
    return [""] + textwrap.wrap(text, 79)


def checkout_path(path):
    """The path from the root of the checkout that holds it, so that no machine's folders are named."""
    full = os.path.abspath(path)
    folder = os.path.dirname(full)
    while folder != os.path.dirname(folder):
        if os.path.exists(os.path.join(folder, ".git")):
            return os.path.relpath(full, folder)
        folder = os.path.dirname(folder)
    return path


def write_rst(path, args, design, die, units, lists, supplies):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.def_file)).strftime("%Y-%m-%d %H:%M")
    source = f"layout of commit {args.commit}" if args.commit else "layout of an unnamed commit"
    if args.run:
        source = f"layout of run {args.run}, commit {args.commit}" if args.commit else f"layout of run {args.run}"
    total = sum(len(pins) for pins in lists.values())
    lines = [".. " + "=" * 76, ".. pin_order.rst : pin order of each edge, generated", ".. " + "=" * 76, ""]
    lines += textwrap.wrap(
        f"Generated by scripts/pin_order.py from {checkout_path(args.def_file)} ({source}, DEF written {stamp}) "
        "with ``make pin-order``. Do not edit by hand.", 79)
    lines += [""] + textwrap.wrap(
        "Each row holds the bits of one port that lie together along the edge, with the centres of its "
        f"first and last pin. A bus is split into two rows where two of its bits lie more than {ROW_GAP:g} um "
        "apart, and rows overlap where the router interleaved two buses. A row names its bits where they "
        f"form at most {MAX_RANGES} ranges, and otherwise gives their count. Within a row the bits are in "
        f"the router's order, which the abstract gives pin by pin. The rows hold all {total:,} signal pins "
        f"of {design}, on a die of {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um.", 79)
    for edge, (direction, axis) in EDGES.items():
        pins = sorted(lists[edge], key=lambda pin: (pin[2 + axis], pin[0]))
        if not pins:
            lines += ["", f"The {edge} edge has no signal pins."]
            continue
        across = {f"{pin[3 - axis]:.3f}" for pin in pins}
        coordinate = "x" if axis == 0 else "y"
        other = "y" if axis == 0 else "x"
        place = (f"at {other} = {across.pop()} um" if len(across) == 1
                 else f"at {other} = {min(across)} to {max(across)} um")
        rows = edge_rows(pins, axis)
        if sum(row[3] for row in rows) != len(pins):
            raise DefError(f"{edge} edge: rows hold {sum(row[3] for row in rows)} of {len(pins)} pins")
        lines += [""] + textwrap.wrap(f"The {edge} edge carries {len(pins):,} pins, with centres {place}. "
                                      f"They are listed {direction} in the following table.", 79) + [""]
        lines += rst_table(("Port", "Pins", "Layer", f"First {coordinate} (um)", f"Last {coordinate} (um)"),
                           [(label, count, layers, f"{first:.3f}", f"{last:.3f}")
                            for first, last, label, count, layers in rows])
    lines += facing_pins(lists)
    if supplies:
        lines += ["", "The supply pins are the straps of the following table. They run the height of",
                  "the core, and their centres are given in x.", ""]
        lines += rst_table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)",
                            "Last x (um)", "y (um)"), supply_rows(supplies, units))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir", nargs="?", help="folder for one text file of each edge")
    parser.add_argument("--rst", help="reStructuredText file of tables")
    parser.add_argument("--commit", help="commit that the layout was built from")
    parser.add_argument("--run", help="run that built the layout")
    args = parser.parse_args()
    if not args.out_dir and not args.rst:
        parser.error("give an output folder, --rst or both")

    try:
        design, units, die, statements = read_def(args.def_file)
        lists = {edge: [] for edge in EDGES}
        supplies = {}
        for tokens in statements:
            name, supply, shapes = parse_pin(tokens)
            if supply:
                supplies[name] = shapes
                continue
            edge, centre = edge_of(name, shapes, die)
            layers = "/".join(sorted({layer for layer, _ in shapes}))
            lists[edge].append((name, layers, centre[0] / units, centre[1] / units))
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"pin_order: cannot read {args.def_file}: {error}")
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"pin_order: {args.def_file}: {error}")

    if args.out_dir:
        os.makedirs(args.out_dir, exist_ok=True)
        width = max(len(name) for pins in lists.values() for name, _, _, _ in pins)
        for edge, (direction, axis) in EDGES.items():
            pins = sorted(lists[edge], key=lambda pin: (pin[2 + axis], pin[0]))
            path = os.path.join(args.out_dir, f"{design}_{edge}_pins.txt")
            with open(path, "w") as out:
                out.write(f"# {design} {edge} edge, {direction}, pin centres in um\n")
                for name, layers, x, y in pins:
                    out.write(f"{name:<{width}}  {layers:<5}  {x:9.3f}  {y:9.3f}\n")

    if args.rst:
        try:
            write_rst(args.rst, args, design, die, units, lists, supplies)
        except DefError as error:
            sys.exit(f"pin_order: {args.def_file}: {error}")
        print(f"Pins: tables written to {args.rst}")

    for edge in EDGES:
        layers = ", ".join(sorted({pin[1] for pin in lists[edge]})) or "none"
        print(f"Pins: {edge:<5} {len(lists[edge]):5d} on {layers}")
    print(f"Pins: {len(supplies)} supply pins, {sum(len(shapes) for shapes in supplies.values())} shapes")


if __name__ == "__main__":
    main()
