#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by top-level module.

Synthesis writes a flat netlist in which every cell's name begins with the
path of its module (u_rf._123_), so the first part of the name gives the
module. The count fails above the ceiling that the sign-off run fits on one
machine.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CEILING = 110_000
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def module_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def count(netlist, depth):
    cells = Counter()
    macros = Counter()
    flops = Counter()
    for line in netlist.read_text().splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in KEYWORDS:
            continue
        cell, name = found.group(1), found.group(2).lstrip("\\")
        module = module_of(name, depth)
        if cell.startswith("fakeram"):
            macros[module] += 1
            continue
        cells[module] += 1
        if cell.startswith(("DFF", "SDF")):
            flops[module] += 1
    return cells, flops, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--ceiling", type=int, default=CEILING)
    parser.add_argument("--depth", type=int, default=1, help="levels of the module path to count by")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"cell count: FAIL, no netlist at {args.netlist}")
        return 1
    cells, flops, macros = count(args.netlist, args.depth)
    total = sum(cells.values())
    if total == 0:
        print(f"cell count: FAIL, no cells in {args.netlist}")
        return 1

    width = max(16, max(len(module) for module in cells) + 1)
    print(f"{'module':{width}} {'cells':>8} {'flops':>7} {'SRAMs':>6}")
    for module, number in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{module:{width}} {number:8} {flops[module]:7} {macros[module]:6}")
    for module in sorted(set(macros) - set(cells)):
        print(f"{module:{width}} {0:8} {0:7} {macros[module]:6}")
    print(f"{'total':{width}} {total:8} {sum(flops.values()):7} {sum(macros.values()):6}")

    if total > args.ceiling:
        print(f"cell count: FAIL, {total} cells is above {args.ceiling}")
        return 1
    print(f"cell count: PASS, {total} cells, at most {args.ceiling}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
