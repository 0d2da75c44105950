#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "south", "east", "north")

# Corner (x, y) of a pin shape under each DEF orientation.
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    units = None
    die = None
    pins = []
    text = []
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA ahead of its PINS")

    # Each pin statement runs from "- name" to its ";".
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            fail(f"unparsed pin statement: {statement[:80]}")
        if re.search(r"\+\s+(SPECIAL|USE\s+(POWER|GROUND))\b", statement):
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if len(shapes) != 1 or not place or place.group(3) not in ORIENT:
            fail(f"pin {name.group(1)} is not one placed shape")
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = (int(c) for c in corners)
        px, py = int(place.group(1)), int(place.group(2))
        turn = ORIENT[place.group(3)]
        points = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [px + x for x, _ in points]
        ys = [py + y for _, y in points]
        pins.append((name.group(1), layer, min(xs), min(ys), max(xs), max(ys)))
    if not pins:
        fail(f"{path} has no signal pins")
    return units, die, pins


def edge_of(box, die):
    left, bottom, right, top = die
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in zip(EDGES, (x0 <= left, y0 <= bottom, x1 >= right, y1 >= top)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def bus_name(bits):
    base = bits[0][0]
    indices = sorted(index for _, index in bits if index is not None)
    if not indices:
        return base
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
    return f"{base}[...] ({len(indices)} bits)"


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a DEF as a table of port groups by die edge.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)

    groups = defaultdict(list)
    for name, layer, *box in pins:
        edge = edge_of(box, die)
        if edge is None:
            fail(f"pin {name} does not lie on exactly one die edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        groups[(edge, base)].append((base, index, along / units, layer))

    rows = []
    for (edge, base), bits in groups.items():
        spots = [along for _, _, along, _ in bits]
        layers = ", ".join(sorted({layer for *_, layer in bits}))
        rows.append((EDGES.index(edge), min(spots), edge, bus_name([(b, i) for b, i, _, _ in bits]),
                     len(bits), max(spots), layers))
    rows.sort()

    header = ("edge", "ports", "pins", "from, um", "to, um", "layer")
    cells = [(edge, f"``{ports}``", str(count), f"{start:.3f}", f"{end:.3f}", layers)
             for _, start, edge, ports, count, end, layers in rows]
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
