#!/usr/bin/env python3
"""Copy a placed DEF with the cells of one lane squeezed into a box elsewhere."""

import argparse
import re
import sys
from pathlib import Path

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+.*\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in", type=Path)
    parser.add_argument("def_out", type=Path)
    parser.add_argument("--lane", required=True, help="instance prefix, such as g_iter[0].u_iteration.g_lane[0]")
    parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="target box in microns")
    args = parser.parse_args()

    lines = args.def_in.read_text().splitlines()
    dbu = int(re.search(r"DISTANCE MICRONS\s+(\d+)", "\n".join(lines[:50])).group(1))
    prefix = args.lane + "."

    # The lane's extent, then a linear map of it onto the box
    members = {}
    for index, line in enumerate(lines):
        found = PLACED.match(line)
        if found and found.group(2).replace("\\", "").startswith(prefix):
            members[index] = (int(found.group(3)), int(found.group(4)))
    if not members:
        print(f"move_lane: no placed cells of {args.lane} in {args.def_in}")
        return 1
    xs = [x for x, _ in members.values()]
    ys = [y for _, y in members.values()]
    x0, y0, x1, y1 = (round(value * dbu) for value in args.box)

    def scale(value, low, high, target_low, target_high):
        return target_low + round((value - low) * (target_high - target_low) / max(high - low, 1))

    for index, (x, y) in members.items():
        found = PLACED.match(lines[index])
        new_x = scale(x, min(xs), max(xs), x0, x1)
        new_y = scale(y, min(ys), max(ys), y0, y1)
        lines[index] = f"{found.group(1)}{new_x} {new_y}{found.group(5)}"

    args.def_out.parent.mkdir(parents=True, exist_ok=True)
    args.def_out.write_text("\n".join(lines) + "\n")
    print(f"move_lane: {len(members)} cells of {args.lane} moved into {args.box} um, written to {args.def_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
