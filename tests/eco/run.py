#!/usr/bin/env python3
"""Run the ECO checks on the frozen DEF and on copies of it made here."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "eco_check.py")
WORK = os.path.join(ROOT, "build", "tests", "eco")
PREFIX = "sky130_fd_sc_hd__"
NEXT_DRIVE = {"buf_1": "buf_2", "inv_1": "inv_2", "clkbuf_1": "clkbuf_2", "clkinv_1": "clkinv_2",
              "bufinv_8": "bufinv_16", "bufbuf_8": "bufbuf_16"}
REPLACEMENTS = {"a2bb2oi": ["nor2_1", "a21oi_1"], "o2bb2ai": ["nand2_1", "o21ai_1"],
                "dlygate": ["clkdlybuf4s50_2", "clkdlybuf4s50_2"]}
COMPONENT = re.compile(r"(\s*-\s+)(\S+)(\s+)(\S+)(\s.*)$", re.S)


def run(name, arguments, expect_fail, message):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    print("== %s: exit %d" % (name, result.returncode))
    sys.stdout.write(output)
    passed = result.returncode == (1 if expect_fail else 0) and message in output
    print("== %s: %s" % (name, "PASS" if passed else "FAIL"))
    return passed


def read_head(path):
    """Lines of the DEF up to END PINS, which is all that the checks read."""
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("END PINS"):
                return lines
    sys.exit("eco test: %s has no END PINS" % path)


def write_def(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)
        handle.write("END DESIGN\n")


def eco_copy(lines, banned):
    """Swap or replace every banned instance as the ECO would, add two cells."""
    output = []
    expected = Counter()
    inside = False
    count = None
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            count = len(output)
        elif line.startswith("END COMPONENTS"):
            inside = False
            output.append("    - hold900001 %sbuf_2 + PLACED ( 10120 10880 ) N ;\n" % PREFIX)
            output.append("    - eco_spare_1 %sbuf_2 + PLACED ( 10120 13600 ) FS ;\n" % PREFIX)
            expected["added by hold repair"] += 1
            expected["added"] += 1
        match = COMPONENT.match(line) if inside else None
        if match and match.group(4) in banned:
            short = match.group(4)[len(PREFIX):]
            if short in NEXT_DRIVE:
                output.append(match.expand(r"\1\2\3") + PREFIX + NEXT_DRIVE[short] + match.group(5))
                expected["banned cell, next drive"] += 1
                continue
            family = next((key for key in REPLACEMENTS if short.startswith(key)), None)
            if family is None:
                sys.exit("eco test: no replacement for %s" % short)
            for index, cell in enumerate(REPLACEMENTS[family], 1):
                output.append(match.expand(r"\1eco_replace_\2_%d\3" % index) + PREFIX + cell + match.group(5))
                expected["banned cell, replacement"] += 1
            expected["banned cell, removed"] += 1
            continue
        output.append(line)
    components = 0
    inside = False
    for line in output:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            components += 1
    output[count] = "COMPONENTS %d ;\n" % components
    return output, expected


def changed_line(lines, pattern, change):
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            copy = list(lines)
            copy[index] = change(line)
            if copy[index] == line:
                sys.exit("eco test: no change made to %s" % line.strip())
            return copy
    sys.exit("eco test: nothing matches %s" % pattern)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file",
                        default=os.path.join(ROOT, "build", "genoa_lre", "layout", "final.def"))
    parser.add_argument("--banned", default=os.path.join(ROOT, "build", "kit", "banned.txt"))
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.banned):
        if not os.path.isfile(path):
            sys.exit("eco test: FAIL: %s is missing" % path)
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    with open(arguments.banned) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    frozen = arguments.def_file
    results = []

    # banned cells in the start DEF
    results.append(run("banned, start DEF", ["banned", "--def", frozen, "--banned", arguments.banned],
                       expect_fail=True, message="banned: FAIL"))

    # copies of the start DEF
    head = read_head(frozen)
    eco, expected = eco_copy(head, banned)
    eco_def = os.path.join(WORK, "eco.def")
    write_def(eco_def, eco)
    moved_def = os.path.join(WORK, "macro_moved.def")
    write_def(moved_def, changed_line(
        head, r"\ssky130_sram_\w+\s.*\+ FIXED \(",
        lambda line: re.sub(r"\+ FIXED \( (\d+)", lambda m: "+ FIXED ( %d" % (int(m.group(1)) + 460), line)))
    pin_def = os.path.join(WORK, "pin_moved.def")
    pins = head.index(next(line for line in head if re.match(r"\s*- .*\+ USE SIGNAL", line)))
    pin_moved = changed_line(head[pins:], r"^\s*\+ (FIXED|PLACED) \( \d+ \d+ \)",
                             lambda line: re.sub(r"\( (\d+) ", lambda m: "( %d " % (int(m.group(1)) - 280), line))
    write_def(pin_def, head[:pins] + pin_moved)
    broken_def = os.path.join(WORK, "unparsed.def")
    write_def(broken_def, changed_line(head, r"^\s*- \S+ sky130_fd_sc_hd__\S+ .*;\s*$",
                                       lambda line: re.sub(r";\s*$", "+ PLACED ( 10 20 N ;\n", line)))

    results.append(run("banned, ECO copy", ["banned", "--def", eco_def, "--banned", arguments.banned],
                       expect_fail=False, message="banned: PASS"))
    results.append(run("macros, ECO copy", ["macros", "--start", frozen, "--final", eco_def],
                       expect_fail=False, message="macros: PASS"))
    results.append(run("macros, one macro moved", ["macros", "--start", frozen, "--final", moved_def],
                       expect_fail=True, message="moved to"))
    results.append(run("macros, one pin moved", ["macros", "--start", frozen, "--final", pin_def],
                       expect_fail=True, message="became"))

    changes = os.path.join(WORK, "changes.csv")
    passed = run("changes, ECO copy", ["changes", "--start", frozen, "--final", eco_def,
                                       "--banned", arguments.banned, "--out", changes],
                 expect_fail=False, message="rows written")
    if passed:
        with open(changes, newline="") as handle:
            rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
        found = Counter(row[3] for row in rows[1:])
        if found != expected:
            print("changes: reasons %s, expected %s" % (dict(found), dict(expected)))
            passed = False
    results.append(passed)
    results.append(run("changes, unparsed DEF", ["changes", "--start", frozen, "--final", broken_def,
                                                 "--banned", arguments.banned, "--out",
                                                 os.path.join(WORK, "unparsed.csv")],
                       expect_fail=True, message="unparsed component"))

    print("eco test: %d of %d passed" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
