#!/usr/bin/env python3
"""Hold the routed design to the flow's reports on router violations, final
slack, placement, supply and routing.

An item that can't be mended yet is listed in signoff/pending under the key
BLOCK-flow:ITEM (buyo_cfr-flow:ITEM for release 1.0, --key for another block)
with its reason in three words or more, where ITEM is
drc, setup, hold, placement, supply or unrouted. Sign-off leaves rows under
this key to the project. A listed item prints OPEN and no longer fails the
check. A listed item that passes, or a row for another item, fails it, so
that the list stays current.
"""

import argparse
import json
import re
import sys
from pathlib import Path

FLOW = Path("build/flow")
LOGS = FLOW / "logs/asap7/buyo_cfr/base"
REPORTS = FLOW / "reports/asap7/buyo_cfr/base"
PENDING = Path("signoff/pending")
PENDING_KEY = "buyo_cfr-flow"
ITEMS = ("drc", "setup", "hold", "placement", "supply", "unrouted")

# Slacks in the final report have two decimals, the metrics more.
AGREEMENT_PS = 0.01

LAYOUT_KEYS = {
    "placement": ("pass", "fail"),
    "unplaced_instances": int,
    "floating_supply_pins": int,
    "grid_VDD": ("pass", "fail"),
    "grid_VSS": ("pass", "fail"),
    "unrouted_nets": int,
    "design_is_routed": ("0", "1"),
}


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"can't read {path}")
    return path.read_text(errors="replace")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: no number in '{text}'") from None


# Router

def route_drc(logs, reports):
    report_path = reports / "5_route_drc.rpt"
    log_path = logs / "5_2_route.log"
    text = read(report_path)
    log = read(log_path)

    kinds = {}
    inside = False
    for index, line in enumerate(text.splitlines(), start=1):
        if not line.strip():
            continue
        found = re.match(r"violation type:\s*(.+)$", line)
        if found:
            kinds[found.group(1).strip()] = kinds.get(found.group(1).strip(), 0) + 1
            inside = True
        elif not (inside and line[0].isspace()):
            raise Failure(f"{report_path}:{index}: unparsable line '{line.strip()[:60]}'")

    if "DRT-0198" not in log:
        raise Failure(f"{log_path} shows no completed detailed route")
    counts = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", log)
    if not counts:
        raise Failure(f"{log_path} gives no violation count")
    logged = int(counts[-1])
    listed = sum(kinds.values())
    violations = max(logged, listed)
    detail = f"{violations} violations ({logged} in the router's log, {listed} in 5_route_drc.rpt"
    if kinds:
        detail += ", " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    return violations == 0, detail + ")"


def global_overflow(logs):
    path = logs / "5_1_grt.log"
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", read(path), re.M)
    if not totals:
        raise Failure(f"{path} has no congestion report")
    horizontal, vertical, total = totals[-1]
    return (f"total overflow {total} in the global route's congestion report, at most {horizontal} "
            f"on a horizontal and {vertical} on a vertical edge")


# Final timing

def final_sections(path):
    sections = {}
    lines = read(path).splitlines()
    title = None
    for index, line in enumerate(lines):
        if line.startswith("=====") and index + 1 < len(lines) and lines[index + 1].startswith("finish "):
            title = lines[index + 1][len("finish "):].strip()
            sections[title] = []
        elif title is not None:
            sections[title].append(line)
    if not sections:
        raise Failure(f"{path} has no sections of the final report")
    return sections


def section_value(sections, title, pattern, path):
    if title not in sections:
        raise Failure(f"{path} has no '{title}' section")
    # A path report lists one path for each group, so the worst is taken.
    figures = [number(found.group(1), path) for found in
               (re.match(pattern, line.strip()) for line in sections[title]) if found]
    if not figures:
        raise Failure(f"{path}: '{title}' gives no figure")
    return min(figures)


def metrics(logs):
    path = logs / "6_report.json"
    try:
        return json.loads(read(path)), path
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}") from None


def metric(values, key, path):
    if not isinstance(values.get(key), (int, float)):
        raise Failure(f"{path} has no {key}")
    return float(values[key])


def agree(report_value, metric_value, what):
    if abs(report_value - metric_value) > AGREEMENT_PS:
        raise Failure(f"{what}: {report_value:.2f} ps in 6_finish.rpt, {metric_value:.2f} ps in 6_report.json")


def setup_slack(logs, reports):
    path = reports / "6_finish.rpt"
    sections = final_sections(path)
    worst = section_value(sections, "report_worst_slack", r"worst slack max\s+(\S+)$", path)
    total = section_value(sections, "report_tns", r"tns max\s+(\S+)$", path)
    values, json_path = metrics(logs)
    agree(worst, metric(values, "finish__timing__setup__ws", json_path), "setup WNS")
    agree(total, metric(values, "finish__timing__setup__tns", json_path), "setup TNS")
    return worst >= 0, f"WNS {worst:+.2f} ps, TNS {total:.2f} ps"


def hold_slack(logs, reports):
    path = reports / "6_finish.rpt"
    sections = final_sections(path)
    worst = section_value(sections, "report_checks -path_delay min", r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$", path)
    values, json_path = metrics(logs)
    agree(worst, metric(values, "finish__timing__hold__ws", json_path), "hold WNS")
    total = metric(values, "finish__timing__hold__tns", json_path)
    return worst >= 0, f"WNS {worst:+.2f} ps, TNS {total:.2f} ps"


# Placement, supply and routing from the final stage's hook

def layout_checks(reports):
    path = reports / "6_layout_checks.rpt"
    values = {}
    ended = False
    for index, line in enumerate(read(path).splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if words == ["end"]:
            ended = True
            continue
        kind = LAYOUT_KEYS.get(words[0])
        if len(words) != 2 or kind is None:
            raise Failure(f"{path}:{index}: unparsable line '{line.strip()[:60]}'")
        if kind is int:
            if not words[1].isdigit():
                raise Failure(f"{path}:{index}: unparsable line '{line.strip()[:60]}'")
            values[words[0]] = int(words[1])
        elif words[1] in kind:
            values[words[0]] = words[1]
        else:
            raise Failure(f"{path}:{index}: unparsable line '{line.strip()[:60]}'")
    missing = [key for key in LAYOUT_KEYS if key not in values]
    if missing or not ended:
        raise Failure(f"{path} is cut short" + (f", without {', '.join(missing)}" if missing else ""))
    return values


def placement(reports):
    values = layout_checks(reports)
    passed = values["placement"] == "pass" and values["unplaced_instances"] == 0
    detail = f"check_placement {values['placement']}, {values['unplaced_instances']} unplaced instances"
    faults = reports / "6_placement.rpt"
    if faults.is_file():
        try:
            categories = json.loads(faults.read_text())["DPL"]["category"]
            detail += ", " + ", ".join(f"{len(body['violations'])} {name.replace('_', ' ').lower()}"
                                       for name, body in categories.items())
        except (json.JSONDecodeError, KeyError, TypeError):
            raise Failure(f"{faults} can't be parsed") from None
    return passed, detail


def supply(reports):
    values = layout_checks(reports)
    passed = values["floating_supply_pins"] == 0 and values["grid_VDD"] == values["grid_VSS"] == "pass"
    return passed, (f"{values['floating_supply_pins']} supply pins on no net, "
                    f"VDD grid {values['grid_VDD']}, VSS grid {values['grid_VSS']}")


def unrouted(reports):
    values = layout_checks(reports)
    passed = values["unrouted_nets"] == 0 and values["design_is_routed"] == "1"
    return passed, (f"{values['unrouted_nets']} signal nets without wires, "
                    f"design_is_routed {values['design_is_routed']}")


# Open items

def pending_rows(path, key=PENDING_KEY):
    rows, wrong = {}, []
    if not path.is_file():
        return rows, wrong
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith(key + ":"):
            continue
        item = words[0][len(key) + 1:]
        reason = words[1].strip() if len(words) > 1 else ""
        if item not in ITEMS:
            wrong.append(f"{words[0]} names no item of this check")
        elif len(reason.split()) < 3:
            wrong.append(f"{words[0]} needs its reason in three words or more")
        else:
            rows[item] = reason
    return rows, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--logs", type=Path, default=LOGS, help=f"the flow's logs (default {LOGS})")
    parser.add_argument("--reports", type=Path, default=REPORTS, help=f"the flow's reports (default {REPORTS})")
    parser.add_argument("--pending", type=Path, default=PENDING, help=f"open items (default {PENDING})")
    parser.add_argument("--key", default=PENDING_KEY, help=f"the rows' key before the item (default {PENDING_KEY})")
    args = parser.parse_args()

    checks = {
        "drc": lambda: route_drc(args.logs, args.reports),
        "setup": lambda: setup_slack(args.logs, args.reports),
        "hold": lambda: hold_slack(args.logs, args.reports),
        "placement": lambda: placement(args.reports),
        "supply": lambda: supply(args.reports),
        "unrouted": lambda: unrouted(args.reports),
    }
    rows, wrong = pending_rows(args.pending, args.key)
    failed, opened = 0, 0
    for item, check in checks.items():
        try:
            passed, detail = check()
        except (Failure, OSError) as error:
            passed, detail = False, str(error)
        if item in rows and passed:
            status = "FAIL"
            detail += f"; remove the pending row {args.key}:{item}"
        elif item in rows:
            status = "OPEN"
            detail += f" [open: {rows[item]}]"
        else:
            status = "PASS" if passed else "FAIL"
        failed += status == "FAIL"
        opened += status == "OPEN"
        print(f"{item:12} {status}  {detail}")

    try:
        print(f"{'overflow':12} info  {global_overflow(args.logs)}")
    except (Failure, OSError) as error:
        print(f"{'overflow':12} FAIL  {error}")
        failed += 1
    for text in wrong:
        print(f"{'pending':12} FAIL  {text}")
        failed += 1

    verdict = "FAIL" if failed else "PASS"
    print(f"flow check: {verdict}, {failed} failures, {opened} of {len(checks)} items open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
