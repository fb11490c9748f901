#!/usr/bin/env python3
"""Derive the block outline from the synthesized netlist.

The core holds the synthesized cells, with every flip-flop that the scan swap
will replace counted at its scan twin's size, plus the SRAMs, at the starting
utilization. The die is 1.6 times as wide as it is tall, and the core sits in
it with an equal margin on all sides, snapped to rows and sites.
"""

import argparse
import os
import json
import math
import re
import sys
from pathlib import Path

# The kit's platform, from the flow's variables
PLATFORM = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7")
CELL_LEFS = [
    PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef/fakeram7_256x32.lef",
]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
UTILIZATION = 0.58
ASPECT = 1.6
MARGIN_SITES = 40
MARGIN_ROWS = 8

# Flip-flops that the scan swap replaces, and the module that keeps its own.
SWAPPED = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
KEPT_MODULE = "u_reset_sync."


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist):
    """Yield (cell, instance) for each instance line of a flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    for line in netlist.read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            yield found.group(1), found.group(2).lstrip("\\")


def scan_twin(cell):
    found = SWAPPED.match(cell)
    if not found:
        return None
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--make", type=Path, required=True, help="make include to write")
    parser.add_argument("--json", type=Path, required=True, help="figures to write")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"outline: no netlist at {args.netlist}")
    sizes = read_sizes(CELL_LEFS)

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    macros = 0
    cells = 0
    for cell, name in read_instances(args.netlist):
        if cell not in sizes:
            sys.exit(f"outline: no LEF size for {cell} ({name})")
        width, height = sizes[cell]
        if cell.startswith("fakeram"):
            macro_area += width * height
            macros += 1
            continue
        cells += 1
        twin = scan_twin(cell)
        if twin and not name.startswith(KEPT_MODULE):
            width, height = sizes[twin]
            scan_area += width * height
        cell_area += width * height
    if cells == 0:
        sys.exit(f"outline: no cells read from {args.netlist}")

    used = cell_area + macro_area
    core_target = used / UTILIZATION
    margin_x = MARGIN_SITES * SITE_WIDTH
    margin_y = MARGIN_ROWS * ROW_HEIGHT

    # Die width over die height is ASPECT, with the core's margins inside.
    b = 2 * ASPECT * margin_y - 2 * margin_x
    core_height = (-b + math.sqrt(b * b + 4 * ASPECT * core_target)) / (2 * ASPECT)
    rows = round(core_height / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    sites = round(core_target / core_height / SITE_WIDTH)
    core_width = sites * SITE_WIDTH

    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    figures = {
        "cells": cells,
        "macros": macros,
        "cell_area_um2": round(cell_area, 3),
        "scan_flop_area_um2": round(scan_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "core_width_um": round(core_width, 3),
        "core_height_um": round(core_height, 3),
        "die_width_um": round(die_width, 3),
        "die_height_um": round(die_height, 3),
        "margin_x_um": round(margin_x, 3),
        "margin_y_um": round(margin_y, 3),
        "utilization": round(used / (core_width * core_height), 4),
        "die_aspect": round(die_width / die_height, 4),
    }

    args.make.parent.mkdir(parents=True, exist_ok=True)
    args.make.write_text(
        "# Written by scripts/outline.py from the synthesized netlist\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} "
        f"{margin_x + core_width:.3f} {margin_y + core_height:.3f}\n"
    )
    args.json.write_text(json.dumps(figures, indent=2) + "\n")
    for key, value in figures.items():
        print(f"{key:20} {value}")


if __name__ == "__main__":
    main()
