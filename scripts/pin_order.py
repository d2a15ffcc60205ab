#!/usr/bin/env python3
# ==============================================================================
# pin_order.py             Pin order along each edge of a DEF
# ==============================================================================

import argparse
import os
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    try:
        design, units, die, statements = read_def(args.def_file)
        lists = {edge: [] for edge in EDGES}
        supplies = 0
        for tokens in statements:
            name, supply, shapes = parse_pin(tokens)
            if supply:
                supplies += 1
                continue
            edge, centre = edge_of(name, shapes, die)
            layers = "/".join(sorted({layer for layer, _ in shapes}))
            lists[edge].append((name, layers, centre[0] / units, centre[1] / units))
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"pin_order: cannot read {args.def_file}: {error}")
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"pin_order: {args.def_file}: {error}")

    os.makedirs(args.out_dir, exist_ok=True)
    width = max(len(name) for pins in lists.values() for name, _, _, _ in pins)
    for edge, (direction, axis) in EDGES.items():
        pins = sorted(lists[edge], key=lambda pin: (pin[2 + axis], pin[0]))
        path = os.path.join(args.out_dir, f"{design}_{edge}_pins.txt")
        with open(path, "w") as out:
            out.write(f"# {design} {edge} edge, {direction}, pin centres in um\n")
            for name, layers, x, y in pins:
                out.write(f"{name:<{width}}  {layers:<5}  {x:9.3f}  {y:9.3f}\n")
        layers = ", ".join(sorted({pin[1] for pin in pins})) or "none"
        print(f"Pins: {edge:<5} {len(pins):5d} on {layers}")
    print(f"Pins: {supplies} supply pins left out")


if __name__ == "__main__":
    main()
