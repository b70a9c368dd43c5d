#!/usr/bin/env python3
"""Static drop of the block per rail: the lane's and the top's sign-off drops added, held to the 3% that the
specification gives the two levels together."""
import json
import re
import sys

LIMIT_PCT = 3.0


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise SystemExit(f"ir_total: FAIL, {path} has no passed ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
        elif found:
            raise SystemExit(f"ir_total: FAIL, unreadable item in {path}: {item}")
    if not drops:
        raise SystemExit(f"ir_total: FAIL, no rail drop in {path}")
    return drops


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: ir_total.py LANE_REPORT TOP_REPORT")
    lane = rail_drops(sys.argv[1])
    top = rail_drops(sys.argv[2])
    if set(lane) != set(top):
        raise SystemExit(f"ir_total: FAIL, rails differ: lane {sorted(lane)}, top {sorted(top)}")
    failed = False
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print(f"ir {rail}: lane {lane[rail]:.3f} % + top {top[rail]:.3f} % = {total:.3f} % ({verdict}, at most {LIMIT_PCT})")
    print("ir_total: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
