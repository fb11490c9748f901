#!/usr/bin/env python3
"""Hold the views' own timing to the figures of the last whole sign-off run.

Each result file holds one line, 'MODE CORNER setup PS hold PS', from a timing
session on the hand-off netlist with the views' parasitics. Every mode and
corner asked for must be there, and each worst slack must lie within the
tolerance of sign-off's figure of the same name in its report.json. The report
must be of the layout given by --def, by the digest that sign-off keeps of its
inputs, and so must the report of the run that extracted the views' parasitics.
"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


class Failure(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_report(path, def_key, def_digest, label):
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, UnicodeDecodeError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"can't read the {label} report {path}: {error}")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise Failure(f"the {label} report {path} has no figures or inputs")
    if def_key not in inputs:
        raise Failure(f"the {label} report {path} names no input {def_key}")
    if inputs[def_key] != def_digest:
        raise Failure(f"the {label} report {path} is of another layout ({def_key} was {inputs[def_key][:12]}, "
                      f"is {def_digest[:12]})")
    return report


def read_result(path):
    try:
        words = path.read_text().split()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"can't read {path}: {error}")
    if len(words) != 6 or words[2] != "setup" or words[4] != "hold":
        raise Failure(f"can't read the line in {path}")
    try:
        return words[0], words[1], {"setup": float(words[3]), "hold": float(words[5])}
    except ValueError:
        raise Failure(f"can't read the slack in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=Path, nargs="+")
    parser.add_argument("--report", type=Path, required=True, help="report.json of the last whole sign-off run")
    parser.add_argument("--parasitics-report", type=Path, required=True,
                        help="report.json of the run that extracted the views' parasitics")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF, as the sign-off configuration names it")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--table", type=Path, help="file for the table")
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        def_digest = digest(args.def_file)
        report = read_report(args.report, args.def_file, def_digest, "sign-off")
        read_report(args.parasitics_report, args.def_file, def_digest, "parasitics")
        results = {}
        for path in args.results:
            mode, corner, slacks = read_result(path)
            if (mode, corner) in results:
                raise Failure(f"{mode} {corner} given twice")
            results[mode, corner] = slacks
    except Failure as error:
        print(f"views timing: FAIL, {error}")
        return 1

    lines.append(f"Views against sign-off run {args.report.parent} ({report.get('name', '?')}, "
                 f"verdict {report.get('verdict', '?')}), layout {args.def_file} {def_digest[:12]}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'views, ps':>10} {'sign-off, ps':>13} {'difference':>11}")
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                views = results.get((mode, corner), {}).get(check)
                signoff = report["figures"].get(name)
                if views is None or not isinstance(signoff, (int, float)):
                    failed += 1
                    missing = "no views figure" if views is None else f"no figure {name} in the report"
                    lines.append(f"{mode:6} {corner:6} {check:6} {'':>10} {'':>13} {'':>11}  FAIL  {missing}")
                    continue
                signoff_ps = signoff * 1000
                difference = views - signoff_ps
                bad = abs(difference) > args.tolerance
                failed += bad
                lines.append(f"{mode:6} {corner:6} {check:6} {views:10.2f} {signoff_ps:13.2f} {difference:+11.2f}  "
                             f"{'FAIL' if bad else 'PASS'}")
    extra = sorted(set(results) - {(mode, corner) for mode in args.modes for corner in args.corners})
    if extra:
        failed += 1
        lines.append(f"FAIL  results for {extra[0][0]} {extra[0][1]}, which was not asked for")
    lines.append("")
    lines.append(f"views timing: {'FAIL' if failed else 'PASS'}, {failed} of {2 * len(args.modes) * len(args.corners)} "
                 f"figures beyond {args.tolerance:g} ps or missing")
    text = "\n".join(lines)
    print(text)
    if args.table:
        args.table.write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
