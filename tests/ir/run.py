#!/usr/bin/env python3
"""The IR share check on good and bad sign-off reports; every bad one must fail."""

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "ir_share.py")


def report(items, status="pass"):
    return {"checks": {"ir": {"status": status, "items": [{"name": n, "status": "pass", "text": t} for n, t in items]}}}


GOOD = [("drop/VDD", "0.37 % (at most 2), 6.6 mV at x"), ("drop/VSS", "0.385 % (at most 2), 6.9 mV at x")]
CASES = [
    ("within", report(GOOD), 0),
    ("VSS over", report([GOOD[0], ("drop/VSS", "0.39039 % (at most 2), 7.03 mV at x")]), 1),
    ("VSS missing", report(GOOD[:1]), 1),
    ("unread text", report([GOOD[0], ("drop/VSS", "n/a")]), 1),
    ("failed check", report(GOOD, status="fail"), 1),
    ("no ir check", {"checks": {}}, 1),
    ("no file", None, 1),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, content, expected in CASES:
            path = os.path.join(work, name.replace(" ", "_") + ".json")
            if content is not None:
                with open(path, "w") as handle:
                    json.dump(content, handle)
            result = subprocess.run([sys.executable, SCRIPT, "--report", path, "--share", "0.39"],
                                    capture_output=True, text=True)
            ok = result.returncode == expected
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}, expected {expected}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
