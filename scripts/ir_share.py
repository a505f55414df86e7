#!/usr/bin/env python3
"""Static drop of each rail, from a sign-off report, against the share of the chip's grid."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("the report has no ir check")
    if check.get("status") != "pass":
        raise ValueError(f"the ir check's status is {check.get('status')}")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"unread drop of {match.group(1)}: {item.get('text')!r}")
        found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"no drop for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the ir check")
    parser.add_argument("--share", type=float, required=True, help="largest drop of each rail, in percent")
    args = parser.parse_args()
    try:
        found = drops(args.report)
    except (OSError, ValueError) as error:
        print(f"ir share: FAIL: {error}")
        return 1
    over = False
    for rail in RAILS:
        state = "over" if found[rail] > args.share else "within"
        over |= found[rail] > args.share
        print(f"ir share: {rail} {found[rail]:.5f} % {state} {args.share} %")
    print(f"ir share: {'FAIL' if over else 'PASS'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
