#!/usr/bin/env python3
# Combined static IR drop per rail

import argparse
import json
import re
import sys

LIMIT_PCT = 2.4
RAILS = ("VDD", "VSS")


def read_drops(path, level):
    print(f"ir_combined: reading the {level}'s sign-off report {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_combined: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        sys.exit(f"ir_combined: {path} has no ir check; run signoff with --only ir or a whole run")
    # An open check failed and stands on the pending list, so it measured too
    if check.get("status") not in ("pass", "fail", "open"):
        sys.exit(f"ir_combined: the {level}'s ir check has status {check.get('status')}, so it measured nothing")

    # Take each rail's drop from its item, drop/RAIL, whose text begins with the figure in percent
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            sys.exit(f"ir_combined: the {level}'s ir check has no item drop/{rail} "
                     f"(its items: {', '.join(sorted(str(name) for name in items)) or 'none'})")
        match = re.match(r"\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) %", str(item.get("text", "")))
        if not match:
            sys.exit(f"ir_combined: cannot read the drop from the {level}'s item drop/{rail}: {item.get('text')!r}")
        drops[rail] = float(match.group(1))
    for rail in RAILS:
        print(f"ir_combined: {level} {rail} {drops[rail]:.3f}% (ir check {check['status']})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top and the partition, added per rail")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    arguments = parser.parse_args()

    top = read_drops(arguments.top, "top")
    partition = read_drops(arguments.partition, "partition")

    print(f"\n{'rail':<6} {'top':>8} {'partition':>10} {'sum':>8} {'limit':>7}")
    failures = 0
    for rail in RAILS:
        total = top[rail] + partition[rail]
        state = "" if total <= LIMIT_PCT else "  FAIL"
        print(f"{rail:<6} {top[rail]:>7.3f}% {partition[rail]:>9.3f}% {total:>7.3f}% {LIMIT_PCT:>6.1f}%{state}")
        failures += total > LIMIT_PCT
    if failures:
        print(f"ir_combined: FAIL, {failures} of {len(RAILS)} rails over {LIMIT_PCT:g}% at the virus load")
        sys.exit(1)
    print(f"ir_combined: PASS, every rail within {LIMIT_PCT:g}% at the virus load")


if __name__ == "__main__":
    main()
