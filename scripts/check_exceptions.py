#!/usr/bin/env python3
"""List the timing exceptions of the sign-off constraints.

The only exception allowed is the bound on the asynchronous reset, which
starts at the rst_n port. Any other false path, multicycle path, delay bound,
disabled arc or clock group fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_clock_groups")
RESET_FROM = re.compile(r"-from\s+\[get_ports\s+\{?rst_n\}?\]")


def commands(path):
    """Commands of an SDC file with continuation lines joined and comments removed."""
    joined = re.sub(r"\\\n", " ", path.read_text())
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, nargs="+")
    args = parser.parse_args()

    failed = 0
    total = 0
    for path in args.sdc:
        if not path.is_file():
            print(f"exceptions: FAIL, can't read {path}")
            return 1
        for number, line in commands(path):
            command = line.split()[0]
            if command not in EXCEPTIONS:
                continue
            total += 1
            allowed = command in ("set_max_delay", "set_false_path") and RESET_FROM.search(line)
            failed += not allowed
            print(f"{'reset bound' if allowed else 'NOT ALLOWED':12} {path}:{number}  {line}")
    print(f"exceptions: {'FAIL' if failed else 'PASS'}, {total} exceptions, {failed} not on the reset port")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
