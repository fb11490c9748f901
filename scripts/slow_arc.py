#!/usr/bin/env python3
"""Copy of a Liberty model with every delay table of one pin's arcs made slower."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("pin")
    parser.add_argument("delay", type=float, help="added to every cell_rise and cell_fall value, in the library's time unit")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        lines = args.liberty.read_text().splitlines(keepends=True)
    except OSError as error:
        print(f"slow arc: can't read {args.liberty}: {error.strerror}", file=sys.stderr)
        return 1

    pin_start = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{')
    table_start = re.compile(r"^\s*cell_(rise|fall)\s*\(")
    depth = 0
    pin_depth = table_depth = None
    tables = 0
    for index, line in enumerate(lines):
        if pin_depth is None and pin_start.match(line):
            pin_depth = depth
        elif pin_depth is not None and table_depth is None and table_start.match(line):
            table_depth = depth
            tables += 1
        elif table_depth is not None and ("values" in line or line.lstrip().startswith('"')):
            lines[index] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                f"{float(value) + args.delay:g}" for value in match.group(1).split(",")) + '"', line)
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if pin_depth is not None and depth <= pin_depth:
            break
    if tables == 0:
        print(f"slow arc: no delay table on pin {args.pin} in {args.liberty}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"slow arc: {tables} delay tables of {args.pin} made {args.delay:g} slower in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
