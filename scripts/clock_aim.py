#!/usr/bin/env python3
"""Hold the project's clock report to an insertion delay and a skew aim."""

import argparse
import re
import sys

LATENCY = re.compile(r"^insertion delay\s+(\d+\.\d+) ns at (\S+)")
SKEW = re.compile(r"^skew\s+(\d+\.\d+) ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of scripts/clock_report.tcl")
    parser.add_argument("--latency", type=float, required=True, help="insertion delay aim in ns")
    parser.add_argument("--skew", type=float, required=True, help="skew aim in ns")
    arguments = parser.parse_args()

    latency = skew = None
    try:
        with open(arguments.report) as handle:
            for line in handle:
                match = LATENCY.match(line)
                if match:
                    latency, pin = float(match.group(1)), match.group(2)
                match = SKEW.match(line)
                if match:
                    skew = float(match.group(1))
    except OSError as error:
        print("clock aim: FAIL: %s" % error)
        return 1
    if latency is None or skew is None:
        print("clock aim: FAIL: %s holds no insertion delay or no skew line" % arguments.report)
        return 1

    faults = []
    if latency > arguments.latency:
        faults.append("insertion delay %.3f ns is over %.2f ns" % (latency, arguments.latency))
    if skew > arguments.skew:
        faults.append("skew %.3f ns is over %.2f ns" % (skew, arguments.skew))
    print("clock aim: insertion delay %.3f ns at %s (aim %.2f), skew %.3f ns (aim %.2f)"
          % (latency, pin, arguments.latency, skew, arguments.skew))
    if faults:
        print("clock aim: FAIL: %s" % "; ".join(faults))
        return 1
    print("clock aim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
