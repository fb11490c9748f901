#!/usr/bin/env python3
"""Pin table of the block's abstract, one row a port or bus, in reStructuredText."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_pins(path):
    text = path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = re.findall(r"LAYER\s+(\S+)\s*;\s*((?:\s*RECT[^;]*;)+)", body)
        rects = []
        for layer, block in layers:
            for values in re.findall(r"RECT\s+([-\d.\s]+);", block):
                x0, y0, x1, y1 = (float(value) for value in values.split())
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not direction or not rects:
            raise ValueError(f"pin {name} has no direction or no shape")
        pins[name] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", rects)
    if not pins:
        raise ValueError(f"no pins in {path}")
    return width, height, pins


def edge_and_position(rect, width, height):
    """The die edge that a pin shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = rect
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    raise ValueError(f"pin shape {rect} touches no edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    args = parser.parse_args()

    try:
        width, height, pins = read_pins(args.lef)
        groups = defaultdict(list)
        for name, (direction, use, rects) in pins.items():
            if use != "SIGNAL":
                continue
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            edge, position = edge_and_position(rects[0], width, height)
            groups[base].append((bit, direction, edge, rects[0][0], position))
    except (OSError, ValueError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1

    rows = []
    for base, bits in groups.items():
        directions = {bit[1] for bit in bits}
        edges = {bit[2] for bit in bits}
        layers = sorted({bit[3] for bit in bits})
        if len(directions) != 1 or len(edges) != 1:
            print(f"pin table: {base} spans {directions} and {edges}", file=sys.stderr)
            return 1
        indices = [bit[0] for bit in bits if bit[0] is not None]
        name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        positions = [bit[4] for bit in bits]
        span = (f"{min(positions):.3f} to {max(positions):.3f}" if len(bits) > 1
                else f"{positions[0]:.3f}")
        rows.append((edges.pop(), min(positions), name, directions.pop(), ", ".join(layers), span))

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    header = ("Port", "Direction", "Edge", "Layer", "Position, um")
    table = [header] + [(row[2], row[3], row[0], row[4], row[5]) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
