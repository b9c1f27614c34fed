#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of the lane and top added per rail
# ============================================================================

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

if len(sys.argv) != 3:
    sys.exit("usage: ir_sum.py LANE_REPORT.json TOP_REPORT.json")


def drops(level, name, path):
    """Worst static drop of each rail, in percent, from one signoff report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"MISS {level}: {path} cannot be read: {error}")
        return None
    if report.get("name") != name:
        print(f"MISS {level}: {path} is the report of {report.get('name')}, not {name}")
        return None
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        print(f"MISS {level}: {path} holds no ir check that ran")
        return None
    print(f"{level}: {path}, run {report.get('verdict', 'without a verdict')}, ir {check['status']}")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not figure:
            print(f"MISS {level}: unparsed ir item {item.get('name')}: {item.get('text')}")
            return None
        found[match.group(1)] = float(figure.group(1))
    for rail in RAILS:
        if rail not in found:
            print(f"MISS {level}: no drop figure for {rail}")
            return None
    return found


lane = drops("lane", "txeq_lane", sys.argv[1])
top = drops("top", "txeq_top", sys.argv[2])
if lane is None or top is None:
    print("IRSUM FAIL: a report or a figure is missing")
    sys.exit(1)

# ---- Sum ----
misses = 0
print(f"{'rail':<6}{'lane %':>10}{'top %':>10}{'sum %':>10}{'limit %':>10}")
for rail in RAILS:
    total = lane[rail] + top[rail]
    print(f"{rail:<6}{lane[rail]:>10.3f}{top[rail]:>10.3f}{total:>10.3f}{LIMIT_PCT:>10.1f}")
    if total > LIMIT_PCT:
        print(f"MISS {rail}: {total:.3f}% above {LIMIT_PCT:.1f}%")
        misses += 1

if misses:
    print(f"IRSUM FAIL: {misses} of {len(RAILS)} rails over")
    sys.exit(1)
print("IRSUM PASS")
