#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires.

The equivalence check compares the layout's netlist with the RTL, whose scan
outputs are tied low; the chains drive them only after layout, so both sides
leave them out. The nets and their drivers stay.
"""

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, ports):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {missing[0]} in the module header")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"{port} is not declared as an output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    try:
        args.output.write_text(drop_ports(args.netlist.read_text(), args.ports))
    except (OSError, ValueError) as error:
        print(f"drop ports: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
