#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, against the chip's limit."""
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    # An open check ran and failed on items that the pending list names.
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{path}: the ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop reported for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT_JSON")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    arguments = parser.parse_args()

    levels = {}
    try:
        for entry in arguments.report:
            level, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"--report {entry} is not LEVEL=PATH")
            levels[level] = rail_drops(path)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL ir sum: no verdict, {error}")
        return 1

    failed = False
    for rail in RAILS:
        parts = " + ".join(f"{level} {drops[rail]:.3f}" for level, drops in levels.items())
        total = sum(drops[rail] for drops in levels.values())
        verdict = "pass" if total <= arguments.limit else "FAIL"
        failed |= total > arguments.limit
        print(f"{rail}: {parts} = {total:.3f} % (at most {arguments.limit}) {verdict}")
    print("FAIL ir sum: a rail is over its limit" if failed else "ir sum: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
