#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut: a flop's scan input is tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by scan_chains.py --order")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    flop = None
    with open(args.order) as handle:
        for line in handle:
            chain, position, name = line.split(maxsplit=2)
            if int(chain) == args.chain and int(position) == args.position:
                flop = name.strip()
    if flop is None:
        print(f"no flop at position {args.position} of chain {args.chain}")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()

    # The instance runs from its name to the closing ");" of its pins.
    name = flop + " " if flop.startswith("\\") else flop
    start = text.find(" " + name + " (")
    if start < 0:
        start = text.find(" " + name + "(")
    if start < 0:
        print(f"flop {flop} not found in {args.netlist}")
        return 1
    end = text.index(");", start)
    instance, count = re.subn(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", text[start:end + 2])
    if count != 1:
        print(f"flop {flop} has {count} scan inputs")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text[:start] + instance + text[end + 2:])
    print(f"chain {args.chain} cut at position {args.position}: {flop} takes its scan input from 1'b0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
