#!/usr/bin/env python3
"""Hold the block's LEF abstract to the reserved M7 tracks.

The top routes the SoC's buses over the block on every third M7 track, counted
from the block's west edge and starting with the first, so no M7 shape of the
abstract (obstruction or pin) may come nearer to such a track's centre than
half a wire plus the spacing. The abstract must also have a pin for every
port of the block's netlist, and no other signal pin.
"""

import argparse
import re
import sys
from pathlib import Path

M7_FIRST_UM = 0.016
M7_PERIOD_UM = 0.192
M7_KEEPOUT_UM = 0.016 + 0.032


class Failure(Exception):
    pass


def read_abstract(path):
    """Size, M7 rectangles and pin names of the one MACRO in the file."""
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise Failure(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Failure(f"no SIZE in {path}")
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            values = [float(word) for word in words[1:5] if word != ";"]
            rects.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
    pins = re.findall(r"^\s*PIN\s+(\S+)", body, re.M)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), rects, pins


def netlist_ports(path):
    """Bit names of the ports that the netlist declares."""
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", path.read_text(), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise Failure(f"no ports in {path}")
    return ports


def intruders(rects):
    found = []
    for rect in rects:
        first = int((rect[0] - M7_FIRST_UM - M7_KEEPOUT_UM) // M7_PERIOD_UM)
        last = int((rect[2] - M7_FIRST_UM + M7_KEEPOUT_UM) // M7_PERIOD_UM) + 1
        for index in range(max(first, 0), last + 1):
            centre = M7_FIRST_UM + index * M7_PERIOD_UM
            if rect[0] < centre + M7_KEEPOUT_UM - 1e-4 and rect[2] > centre - M7_KEEPOUT_UM + 1e-4:
                found.append((rect, centre))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist whose ports the pins must match")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.netlist):
            if not path.is_file():
                raise Failure(f"can't read {path}")
        name, size, rects, pins = read_abstract(args.lef)
        ports = netlist_ports(args.netlist)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL, {error}")
        return 1

    failed = 0
    bad = intruders(rects)
    verdict = "FAIL" if bad else "PASS"
    failed += bool(bad)
    detail = f", such as x {bad[0][0][0]:.3f}..{bad[0][0][2]:.3f} by {bad[0][1]:.3f}" if bad else ""
    print(f"{'reserved M7 tracks open':28} {verdict}  {len(rects)} M7 shapes in {name}, "
          f"{len(bad)} within {M7_KEEPOUT_UM * 1000:.0f} nm of a reserved track{detail}")
    signals = set(pins) - {"VDD", "VSS"}
    missing = sorted(ports - signals)
    extra = sorted(signals - ports)
    verdict = "FAIL" if missing or extra else "PASS"
    failed += verdict == "FAIL"
    print(f"{'pins':28} {verdict}  {len(signals)} signal pins for {len(ports)} ports, {len(missing)} missing, "
          f"{len(extra)} extra" + (f", such as {(missing + extra)[0]}" if missing or extra else "")
          + f"; {size[0]:.2f} x {size[1]:.2f} um")
    print(f"abstract check: {'FAIL' if failed else 'PASS'}, {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
