#!/usr/bin/env python3
"""Run the project's checks on their bad cases in tests/cases/checks/.

Each run must exit with 1 and print the lines that name what is wrong. A
check that passes a bad case, or fails for another reason, fails this script.
"""

import subprocess
import sys

CASES = "tests/cases/checks"
MISSING = "tests/cases/checks/no_such_file"

RUNS = [
    ("floorplan check on a bad layout",
     ["scripts/check_floorplan.py", "--def", f"{CASES}/floorplan_bad.def",
      "--netlist", f"{CASES}/floorplan_bad.v", "--config", f"{CASES}/floorplan_bad.mk"],
     ["outline ratio                FAIL", "reserved M7 track grid       FAIL",
      "reserved M7 tracks empty     FAIL", "pin edges                    FAIL",
      "routing layers               FAIL", "macro count                  FAIL",
      "scan swap                    FAIL", "scan chains                  FAIL",
      "register-file fence          FAIL", "start utilization            FAIL"]),
    ("floorplan check without its layout",
     ["scripts/check_floorplan.py", "--def", MISSING, "--netlist", f"{CASES}/floorplan_bad.v",
      "--config", f"{CASES}/floorplan_bad.mk"],
     ["floorplan check: FAIL, can't read"]),
    ("SLVT share over 25%",
     ["scripts/check_slvt.py", f"{CASES}/slvt_bad.v"],
     ["SLVT share: FAIL, 2 of 4 cells (50.0%"]),
    ("SLVT share without its netlist",
     ["scripts/check_slvt.py", MISSING],
     ["SLVT share: FAIL, can't read"]),
    ("cell count over the ceiling",
     ["scripts/cell_count.py", f"{CASES}/cells_bad.v", "--ceiling", "3"],
     ["cell count: FAIL, 4 cells is above 3"]),
    ("cell count without its netlist",
     ["scripts/cell_count.py", MISSING],
     ["cell count: FAIL, no netlist"]),
    ("clock tree off the plan",
     ["scripts/check_clock.py", f"{CASES}/clock_bad.tsv"],
     ["port registers             FAIL  1 registers", "clock-pin slew             FAIL  worst 75.0 ps",
      "SRAM on the register tree  FAIL  0 of 1", "SRAM clock arrival         FAIL"]),
    ("clock check without its table",
     ["scripts/check_clock.py", MISSING],
     ["clock check: FAIL, can't read"]),
    ("abstract over a reserved M7 track",
     ["scripts/check_abstract.py", f"{CASES}/abstract_bad.lef", "--netlist", f"{CASES}/abstract_bad.v"],
     ["reserved M7 tracks open      FAIL  2 M7 shapes", "pins                         FAIL"]),
    ("abstract check without its LEF",
     ["scripts/check_abstract.py", MISSING, "--netlist", f"{CASES}/abstract_bad.v"],
     ["abstract check: FAIL, can't read"]),
    ("flow check on a failing route",
     ["scripts/check_flow.py", "--logs", f"{CASES}/flow_bad", "--reports", f"{CASES}/flow_bad", "--pending", MISSING],
     ["drc          FAIL  1 violations", "setup        FAIL  WNS -8.20 ps", "hold         FAIL  WNS -3.10 ps",
      "placement    FAIL  check_placement fail, 1 unplaced", "supply       FAIL  2 supply pins on no net",
      "unrouted     FAIL  1 signal nets without wires", "flow check: FAIL, 6 failures"]),
    ("flow check with pending rows",
     ["scripts/check_flow.py", "--logs", f"{CASES}/flow_bad", "--reports", f"{CASES}/flow_bad",
      "--pending", f"{CASES}/flow_bad/pending"],
     ["hold         OPEN  WNS -3.10 ps", "pending      FAIL  buyo_cfr-flow:antenna names no item",
      "flow check: FAIL, 6 failures, 1 of 6 items open"]),
    ("flow check on reports it can't parse",
     ["scripts/check_flow.py", "--logs", f"{CASES}/flow_bad", "--reports", f"{CASES}/flow_garbled", "--pending", MISSING],
     ["drc          FAIL  tests/cases/checks/flow_garbled/5_route_drc.rpt:4: unparsable line",
      "hold         FAIL  tests/cases/checks/flow_garbled/6_finish.rpt has no",
      "unrouted     FAIL  tests/cases/checks/flow_garbled/6_layout_checks.rpt:2: unparsable line"]),
    ("flow check without its reports",
     ["scripts/check_flow.py", "--logs", MISSING, "--reports", MISSING, "--pending", MISSING],
     ["drc          FAIL  can't read", "unrouted     FAIL  can't read", "overflow     FAIL  can't read"]),
]


def main():
    failed = 0
    for title, command, expected in RUNS:
        run = subprocess.run([sys.executable] + command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        missing = [line for line in expected if line not in output]
        good = run.returncode == 1 and not missing
        failed += not good
        print(f"{'detected' if good else 'MISSED':9} {title} (exit {run.returncode})")
        for line in missing:
            print(f"          expected: {line}")
    print(f"{len(RUNS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
