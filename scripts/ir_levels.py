#!/usr/bin/env python3
"""Usage, from the project's root, after a whole sign-off run of each level:

    python3 scripts/ir_levels.py
    python3 scripts/ir_levels.py --partition-report build/signoff/act_tracker/report.json --top-report build/signoff/act_top/report.json
"""

import argparse
import csv
import os
import re
import sys

from signoff_report import load_report

LIMIT_PCT = 3.0
PARTITIONS = ["u_tracker_se", "u_tracker_ne", "u_tracker_sw", "u_tracker_nw"]
ITEM = re.compile(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (.+)")


def fail(message):
    print(f"ir_levels: FAIL: {message}")
    sys.exit(1)


def drops(path, design):
    """Worst drop of each supply net from the ir check of one level's report."""
    report = load_report(path, fail)
    if report.get("top") != design:
        fail(f"{path} is a report of {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check of {design} did not judge ({check.get('status')}): "
             + "; ".join(item.get("text", "") for item in check.get("items", [])))
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            fail(f"unparsed ir item {name!r} in {path}")
        found = ITEM.fullmatch(item.get("text", ""))
        if not found:
            fail(f"unparsed ir item text in {path}: {item.get('text')!r}")
        percent, limit, millivolts, place = found.groups()
        rails[name.split("/", 1)[1]] = {"pct": float(percent), "limit": float(limit), "mv": float(millivolts), "place": place}
    if not rails:
        fail(f"the ir check in {path} names no supply net")

    # the item texts are rounded, so the supply comes from the unrounded worst figures
    figures = check.get("figures", {})
    try:
        percent = float(figures["ir_drop_pct"]["value"])
        millivolts = float(figures["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no ir_drop_pct and ir_drop_mv figures")
    if percent <= 0:
        fail(f"{design}: a worst drop of {percent} % gives no supply voltage")
    for rail in rails.values():
        rail["supply_mv"] = 100.0 * millivolts / percent
    return rails


def partition_drop(folder, rail, supply_mv, ground):
    """Worst drop at the partition instances' supply pins, from the top's node voltages."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        return None, f"no node voltages {path}"
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unparsed header in {path}: {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {row}")
            if row[0] not in PARTITIONS:
                continue
            try:
                volts = float(row[5])
            except ValueError:
                fail(f"unparsed voltage in {path}: {row}")
            millivolts = 1000.0 * volts if ground else supply_mv - 1000.0 * volts
            if worst is None or millivolts > worst[0]:
                worst = (millivolts, row[0], row[3], row[4])
    if worst is None:
        return None, f"{path} has no pin of a partition instance"
    return worst, None


def main():
    parser = argparse.ArgumentParser(description="static drop of the partition and the top added up")
    parser.add_argument("--partition-report", default="build/signoff/act_tracker/report.json")
    parser.add_argument("--top-report", default="build/signoff/act_top/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    options = parser.parse_args()

    partition = drops(options.partition_report, "act_tracker")
    top = drops(options.top_report, "act_top")
    missing = sorted(set(partition) - set(top))
    if missing:
        fail(f"the top's ir check has no {', '.join(missing)}")

    problems = []
    for rail in sorted(partition):
        inner = partition[rail]
        outer = top[rail]
        ground = rail.upper().startswith(("VSS", "GND"))
        worst, reason = partition_drop(os.path.dirname(options.top_report), rail, outer["supply_mv"], ground)
        if worst is None:
            # the top's worst anywhere stands in for its drop at the partitions, which can only overstate the sum
            outer_pct = outer["pct"]
            where = f"the top's worst anywhere, {outer['mv']:.2f} mV at {outer['place']}, so the sum is conservative ({reason})"
        else:
            outer_pct = 100.0 * worst[0] / outer["supply_mv"]
            where = f"{worst[0]:.2f} mV at {worst[1]} ({worst[2]}, {worst[3]})"
        total = inner["pct"] + outer_pct
        print(f"{rail}: partition {inner['pct']:.3f} % ({inner['mv']:.2f} mV at {inner['place']}), "
              f"top {outer_pct:.3f} % at the partition ({where}), "
              f"sum {total:.3f} % (at most {options.limit:.1f})")
        if total > options.limit:
            problems.append(f"{rail} drops {total:.3f} % over both levels")

    if problems:
        fail("; ".join(problems))
    print(f"ir_levels: PASS: {len(partition)} supply nets")


if __name__ == "__main__":
    main()
