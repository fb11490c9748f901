#!/usr/bin/env python3
"""Hold the SLVT share of standard cells to at most 25%.

Reads Verilog netlists or DEF files; SLVT cells of ASAP7 end in _SL. Taps,
fill and decap cells count as cells too, since they are placed cells of the
library; macros do not.
"""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.25
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def library_cells(path):
    """Yield the library cell of each standard-cell instance in the file."""
    text = path.read_text()
    if path.suffix == ".def":
        inside = False
        for line in text.splitlines():
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                found = DEF_COMPONENT.match(line)
                if found and "_ASAP7_" in found.group(2):
                    yield found.group(2)
        if not inside:
            raise ValueError("no COMPONENTS section")
    else:
        for line in text.splitlines():
            found = VERILOG_INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS and "_ASAP7_" in found.group(1):
                yield found.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", type=Path, nargs="+", help="netlists (.v) or placed designs (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            cells = list(library_cells(path))
        except (OSError, ValueError) as error:
            print(f"SLVT share: FAIL, can't read {path}: {error}")
            failed = True
            continue
        if not cells:
            print(f"SLVT share: FAIL, no cells in {path}")
            failed = True
            continue
        slvt = sum(1 for cell in cells if cell.endswith("_SL"))
        share = slvt / len(cells)
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"SLVT share: {verdict}, {slvt} of {len(cells)} cells ({100 * share:.1f}%, "
              f"at most {100 * args.limit:.0f}%) in {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
