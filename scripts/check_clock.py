#!/usr/bin/env python3
"""Hold the clock tree of a post-tree layout to the clocking plan.

Reads the tables of scripts/clock_report.tcl, one for each corner, and checks
that every port register is clocked within 30 ps of the mean arrival over the
registers, that the clock-pin slew is at most 60 ps at the typical corner,
and that each SRAM's clock gate hangs on the register tree. A macro tree
shows as a branch that leaves the registers' tree high up and drifts from
their arrival, so an SRAM's gate may have at most two buffers of its own
above it, and the SRAM must be clocked within 30 ps of the registers' mean. Skew and
insertion delay over all registers and over the port registers are reported
for each corner. The script fails if any check fails or a table can't be read.
"""

import argparse
import csv
import sys
from pathlib import Path
from statistics import mean

PORT_WINDOW_PS = 30.0
SRAM_WINDOW_PS = 30.0
SRAM_OWN_BUFFERS = 2
SLEW_LIMIT_PS = 60.0
SLEW_CORNER = "typical"


class Failure(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Failure(f"can't read {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# corner "):
        raise Failure(f"{path} names no corner")
    corner = lines[0].split()[2]
    clocks, gates = [], []
    for row in csv.reader(lines[2:], delimiter="\t"):
        if not row:
            continue
        if row[0] == "gate":
            gates.append((row[1], row[2], int(row[3]), int(row[4])))
        else:
            clocks.append((row[0], row[1], float(row[2]), float(row[3]), float(row[4])))
    registers = [row for row in clocks if row[0] in ("port", "register")]
    if not registers:
        raise Failure(f"no register clock pins in {path}")
    return corner, clocks, registers, gates


def spread(rows):
    arrivals = [row[2] for row in rows]
    return min(arrivals), mean(arrivals), max(arrivals)


def check(path):
    corner, clocks, registers, gates = read_table(path)
    failed = 0

    def result(name, passed, detail):
        nonlocal failed
        print(f"{corner:8} {name:26} {'PASS' if passed else 'FAIL'}  {detail}")
        failed += not passed

    low, centre, high = spread(registers)
    print(f"{corner:8} {'registers':26} info  {len(registers)} clock pins, insertion {low:.1f} to {high:.1f} ps "
          f"(mean {centre:.1f}), skew {high - low:.1f} ps")

    ports = [row for row in registers if row[0] == "port"]
    if ports:
        port_low, _, port_high = spread(ports)
        worst = max(ports, key=lambda row: abs(row[2] - centre))
        offset = worst[2] - centre
        result("port registers", abs(offset) <= PORT_WINDOW_PS,
               f"{len(ports)} registers, {port_low:.1f} to {port_high:.1f} ps, skew {port_high - port_low:.1f} ps; "
               f"worst {offset:+.1f} ps from the mean (at most {PORT_WINDOW_PS:.0f}) at {worst[1]}")
    else:
        result("port registers", False, "none found")

    if corner == SLEW_CORNER:
        worst = max(clocks, key=lambda row: row[4])
        result("clock-pin slew", worst[4] <= SLEW_LIMIT_PS,
               f"worst {worst[4]:.1f} ps (at most {SLEW_LIMIT_PS:.0f}) at {worst[1]}")

    srams = [row for row in clocks if row[0] == "sram"]
    for name, gate, dedicated, shared in gates:
        if gate == "none" or dedicated > SRAM_OWN_BUFFERS:
            result("SRAM on the register tree", False,
                   f"{name}: " + ("no clock gate found" if gate == "none" else
                                  f"{dedicated} buffers above {gate} serve {shared} SRAM gates and no register"))
    if srams:
        offsets = [row[2] - centre for row in srams]
        hung = [gate for gate in gates if gate[1] != "none" and gate[2] <= SRAM_OWN_BUFFERS]
        deepest = max(gates, key=lambda gate: gate[2]) if gates else ("", "", 0, 0)
        result("SRAM on the register tree", len(hung) == len(srams) == len(gates),
               f"{len(hung)} of {len(srams)} SRAM gates within {SRAM_OWN_BUFFERS} buffers of the registers' tree, "
               f"at most {deepest[2]} of their own (serving {deepest[3]} SRAM gates)")
        worst = max(offsets, key=abs)
        result("SRAM clock arrival", abs(worst) <= SRAM_WINDOW_PS,
               f"SRAM clocks {min(offsets):+.1f} to {max(offsets):+.1f} ps from the registers' mean "
               f"(at most {SRAM_WINDOW_PS:.0f})")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", type=Path, nargs="+", help="tables of scripts/clock_report.tcl")
    args = parser.parse_args()

    failed = 0
    for path in args.tables:
        try:
            failed += check(path)
        except (Failure, OSError, ValueError, IndexError) as error:
            print(f"clock check: FAIL, {error}")
            return 1
    print(f"clock check: {'FAIL' if failed else 'PASS'}, {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
