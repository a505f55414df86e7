#!/usr/bin/env python3
"""The clock aim check on reports that meet its aims and on reports that don't."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "clock_aim.py")
WORK = os.path.join(ROOT, "build", "tests", "clock")

GOOD = ("insertion delay 3.850 ns at u_core.q_reg/CLK (limit 4.0)\n"
        "earliest sink   3.400 ns at u_core.p_reg/CLK\n"
        "skew            0.450 ns (limit 0.7)\n")
CASES = [
    ("within the aims", GOOD, 0),
    ("late tree", GOOD.replace("3.850", "3.950"), 1),
    ("wide skew", GOOD.replace("0.450", "0.750"), 1),
    ("no skew line", GOOD.replace("skew            0.450 ns (limit 0.7)\n", ""), 1),
    ("empty report", "", 1),
]


def main():
    os.makedirs(WORK, exist_ok=True)
    failures = 0
    for index, (name, text, expected) in enumerate(CASES):
        path = os.path.join(WORK, "case_%d.rpt" % index)
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, CHECK, "--report", path, "--latency", "3.9", "--skew", "0.7"],
                                capture_output=True, text=True)
        ok = result.returncode == expected
        failures += not ok
        print("clock test: %-16s exit %d, wanted %d  %s" % (name, result.returncode, expected, "ok" if ok else "WRONG"))
    missing = subprocess.run([sys.executable, CHECK, "--report", os.path.join(WORK, "none.rpt"),
                              "--latency", "3.9", "--skew", "0.7"], capture_output=True, text=True)
    failures += missing.returncode != 1
    print("clock test: %-16s exit %d, wanted 1" % ("missing report", missing.returncode))
    print("clock test: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
