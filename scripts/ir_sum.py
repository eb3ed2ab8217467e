#!/usr/bin/env python3
"""Sum of the levels' static IR drop"""

import argparse
import json
import math
import sys

BUDGET_PCT = 3.0


def fail(message):
    print(f"FAIL ir_sum: {message}")
    sys.exit(1)


def figure(report, name, path, status):
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure {name} (its ir check: {status})")
    return float(value)


def level_drop(path, level):
    print(f"ir_sum: reading {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        fail(f"{path} is not a sign-off report")
    if report.get("top") != level:
        fail(f"{path} is the report of {report.get('top')}, not {level}")
    ir_check = report["checks"].get("ir")
    if not isinstance(ir_check, dict):
        fail(f"{path} has no ir check, so its drop was not measured")
    status = ir_check.get("status", "unknown")

    # Take the drop in percent, and in millivolts to confirm the unit
    # Both figures are the level's worst rail, so together they give the supply, which must lie between
    # 0.5 and 1.0 V. A figure in another unit would fall far outside.
    percent = figure(report, "ir_drop_pct", path, status)
    millivolts = figure(report, "ir_drop_mv", path, status)
    if percent <= 0 or millivolts <= 0:
        fail(f"{path} gives {percent} % and {millivolts} mV, and no measured rail drops nothing")
    supply = millivolts / percent / 10
    if not 0.5 <= supply <= 1.0:
        fail(f"{path} gives {percent} % and {millivolts} mV, which imply a {supply:.3f} V supply")
    return percent, millivolts, supply, status


def main():
    parser = argparse.ArgumentParser(description="Sum the lane's and the top's static IR drop")
    parser.add_argument("--lane", default="build/signoff/tumaco_lane/report.json")
    parser.add_argument("--top", default="build/signoff/tumaco_lin/report.json")
    arguments = parser.parse_args()

    lane = level_drop(arguments.lane, "tumaco_lane")
    top = level_drop(arguments.top, "tumaco_lin")
    if abs(lane[2] - top[2]) > 0.01 * top[2]:
        fail(f"the levels imply different supplies, {lane[2]:.3f} V and {top[2]:.3f} V")
    print(f"ir_sum: lane {lane[0]:.3f} % ({lane[1]:.2f} mV), its ir check {lane[3]}")
    print(f"ir_sum: top {top[0]:.3f} % ({top[1]:.2f} mV), its ir check {top[3]}")

    # Add the lane's drop to the top's at the lane's supply pins
    # Each figure is its level's worst rail, so the sum bounds either rail at a lane cell.
    total = lane[0] + top[0]
    verdict = "PASS" if total <= BUDGET_PCT else "FAIL"
    print(f"{verdict} ir_sum: {total:.3f} % ({lane[1] + top[1]:.2f} mV) against the budget of {BUDGET_PCT} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
