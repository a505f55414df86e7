#!/usr/bin/env python3
"""Run release 2.1's change check on release 2.0's DEF and on copies of it made here."""

import argparse
import csv
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "func_check.py")
WORK = os.path.join(ROOT, "build", "tests", "func")
PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"^\s*- \S+ sky130_\w+?__(fill|decap|lpflow_decapkapwr|tapvpwrvgnd)_\d+ ")
COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+) ((?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( )"
                       r"(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$", re.S)

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import func_check  # noqa: E402


class Copy:
    """Components, pins and net connections of a DEF, without physical cells or routing."""

    def __init__(self, head, nets):
        self.head = head
        self.nets = nets

    def clone(self):
        return Copy(list(self.head), [[name, list(lines)] for name, lines in self.nets])

    def component(self, name):
        for index, line in enumerate(self.head):
            match = COMPONENT.match(line)
            if match and match.group(2) == name:
                return index, match
        sys.exit("func test: no component %s" % name)

    def edit(self, name, master=None, dx=0, orient=None):
        index, match = self.component(name)
        line = "%s%s %s %s%d %s%s%s%s" % (
            match.group(1), name, master or match.group(3), match.group(4), int(match.group(5)) + dx,
            match.group(6), match.group(7), orient or match.group(8), match.group(9))
        if line == self.head[index]:
            sys.exit("func test: no change made to %s" % name)
        self.head[index] = line

    def remove(self, name):
        index, _ = self.component(name)
        del self.head[index]

    def add(self, name, cell, x, y):
        end = next(index for index, line in enumerate(self.head) if line.startswith("END COMPONENTS"))
        self.head.insert(end, "    - %s %s + PLACED ( %d %d ) N ;\n" % (name, cell, x, y))

    def move_pin(self, pin, source, target):
        text = "( %s %s )" % pin
        found = 0
        for name, lines in self.nets:
            if name == source:
                changed = [line.replace(" " + text, "") for line in lines]
                found += changed != lines
                lines[:] = [line for line in changed if line.strip()]
            elif name == target:
                lines[0] = re.sub(r"( \+| ;|$)", lambda end: " " + text + end.group(1), lines[0], count=1)
                found += 1
        if found != 2:
            sys.exit("func test: cannot move %s from %s to %s" % (text, source, target))

    def write(self, path):
        inside = False
        count = 0
        for line in self.head:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                count += 1
        with open(path, "w") as handle:
            for line in self.head:
                handle.write("COMPONENTS %d ;\n" % count if line.startswith("COMPONENTS") else line)
            handle.write("NETS %d ;\n" % len(self.nets))
            for _, lines in self.nets:
                text = "\n".join(lines)
                handle.write(text + ("\n" if text.endswith(";") else " ;\n"))
            handle.write("END NETS\nEND DESIGN\n")
        return path


def read_copy(path):
    head = []
    nets = []
    with open(path) as handle:
        for line in handle:
            if not PHYSICAL.match(line):
                head.append(line)
            if line.startswith("END PINS"):
                break
        else:
            sys.exit("func test: %s has no END PINS" % path)
        for line in handle:
            if line.startswith("NETS"):
                break
        else:
            sys.exit("func test: %s has no NETS" % path)
        connecting = False
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END NETS"):
                return Copy(head, nets)
            if stripped.startswith("- "):
                nets.append([stripped.split()[1], [line.rstrip()]])
                connecting = not stripped.endswith(";")
            elif connecting and stripped.startswith("("):
                nets[-1][1].append(line.rstrip())
                connecting = not stripped.endswith(";")
            else:
                connecting = False
    sys.exit("func test: %s has no END NETS" % path)


def read_fix(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                rows.append(line.rstrip("\n").split("\t"))
    return rows


def write_fix(path, rows):
    with open(path, "w") as handle:
        handle.write("# fix list of the change check's test\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return path


def bound_of(row):
    kind, count = row[3].rsplit(" ", 1)
    return kind == "exactly", int(count)


def pattern_count(row):
    """Cells that the fixed copy adds for a pattern row."""
    exact, count = bound_of(row)
    return count if exact else min(count, 2)


def fix_copy(start, rows, extra_repair=0):
    """Apply the fix list to a copy: a replaced flop keeps its connections and place."""
    copy = start.clone()
    removed = [row[1] for row in rows if row[0] == "removed"]
    places = {}
    for name in removed:
        _, match = copy.component(name)
        places[name.split("$")[0]] = (int(match.group(5)), int(match.group(6)))
        copy.remove(name)
    default = places[removed[0].split("$")[0]]
    renames = {}
    changed = len(removed)
    for row in rows:
        if row[0] == "added":
            stem = row[1].split("$")[0]
            x, y = places.get(stem, default)
            copy.add(row[1], row[2], x, y)
            old = next((name for name in removed if name.split("$")[0] == stem), None)
            if old:
                renames["( %s " % old] = "( %s " % row[1]
            changed += 1
        elif row[0] in ("repair", "antenna"):
            count = bound_of(row)[1] + extra_repair if extra_repair and row[0] == "repair" else pattern_count(row)
            for index in range(1, count + 1):
                cell = row[2] if row[2] != "-" else PREFIX + "buf_8"
                copy.add(row[1].replace("*", "_test_%d" % index), cell, default[0], default[1] + 2720 * index)
            changed += count
    for net in copy.nets:
        for old, new in renames.items():
            net[1] = [line.replace(old, new) for line in net[1]]
    return copy, changed


def run(case):
    name, arguments, expect, message = case
    began = time.monotonic()
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True, timeout=300)
    lines = (result.stdout + result.stderr).splitlines()
    passed = result.returncode == expect and message in result.stdout + result.stderr
    report = ["== %s: exit %d in %.1f s" % (name, result.returncode, time.monotonic() - began)] + lines[:12]
    if len(lines) > 12:
        report.append("  (%d more lines)" % (len(lines) - 12))
    report.append("== %s: %s" % (name, "ok" if passed else "WRONG, wanted exit %d and %r" % (expect, message)))
    return passed, report


def tree_targets(design_path, clock):
    """A buffer inside the tree and a sink pin with a second leaf net to move it to."""
    design = func_check.read_def(design_path)
    nets = func_check.read_nets(design_path)
    cells, connections, sinks = func_check.clock_tree(design, nets, clock)
    leaves = [(net, [load for load in loads if load in sinks and load[1] == "CLK"])
              for net, (driver, loads) in sorted(connections.items()) if driver[0] in cells]
    leaves = [(net, loads) for net, loads in leaves if loads]
    if len(leaves) < 2:
        sys.exit("func test: the %s tree has fewer than two leaf nets with flops" % clock)
    buffer = next((name for name, cell in sorted(cells.items()) if "clkbuf" in cell[0]), None)
    return buffer, leaves[0][1][0], leaves[0][0], leaves[1][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file",
                        default=os.path.join(ROOT, "build", "genoa_lre_compact", "layout", "final.def"))
    parser.add_argument("--fix", default=os.path.join(ROOT, "eco", "func", "fix.tsv"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.fix):
        if not os.path.isfile(path):
            sys.exit("func test: FAIL: %s is missing" % path)
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    frozen = arguments.def_file
    fix = arguments.fix
    rows = read_fix(fix)
    cases = []

    def work(name):
        return os.path.join(WORK, name)

    # copies of the start DEF
    start = read_copy(frozen)
    start_def = start.write(work("start.def"))
    fixed, expected_rows = fix_copy(start, rows)
    fixed_def = fixed.write(work("fix.def"))
    bounds = write_fix(work("bounds.tsv"), [row[:3] + ["at most %d" % bound_of(row)[1]] + row[4:]
                                            for row in rows if row[0] not in ("added", "removed")])

    # changed instances
    def changes(name, final, fix_list, expect, message, first=start_def, out=None):
        out = out or work(re.sub(r"\W+", "_", name) + ".csv")
        cases.append((name, ["changes", "--start", first, "--final", final, "--fix", fix_list, "--out", out],
                      expect, message))

    changes("changes, start against its copy, bounds alone", start_def, bounds, 0, "changes: PASS", first=frozen)
    changes("changes, start against itself, the fix list", start_def, fix, 1, "does not occur")
    listed = work("fix_copy.csv")
    changes("changes, fix applied", fixed_def, fix, 0, "changes: PASS", out=listed)

    victim = next(match.group(2) for match in map(COMPONENT.match, fixed.head)
                  if match and match.group(2).startswith("u_ransac."))
    moved = fixed.clone()
    moved.edit(victim, dx=460)
    changes("changes, one unlisted cell moved", moved.write(work("moved.def")), fix, 1, "moved %s" % victim)
    turned = fixed.clone()
    orient = turned.component(victim)[1].group(8)
    turned.edit(victim, orient="FS" if orient != "FS" else "N")
    changes("changes, one unlisted cell turned", turned.write(work("turned.def")), fix, 1, "turned %s" % victim)
    resized = fixed.clone()
    master = resized.component(victim)[1].group(3)
    resized.edit(victim, master=re.sub(r"_(\d+)$", lambda size: "_%d" % (2 * int(size.group(1))), master))
    changes("changes, one unlisted cell re-mastered", resized.write(work("resized.def")), fix, 1,
            "resized %s" % victim)

    patterns = [row for row in rows if row[0] in ("repair", "antenna")]
    added_row = next(row for row in rows if row[0] == "added"
                     and not any(fnmatch.fnmatchcase(row[1], pattern[1]) for pattern in patterns))
    removed_row = next(row for row in rows if row[0] == "removed")
    changes("changes, an added row missing from the fix list", fixed_def,
            write_fix(work("no_added.tsv"), [row for row in rows if row is not added_row]), 1,
            "added %s %s, not in the fix list" % (added_row[1], added_row[2]))
    changes("changes, a removed row missing from the fix list", fixed_def,
            write_fix(work("no_removed.tsv"), [row for row in rows if row is not removed_row]), 1,
            "removed %s %s, not in the fix list" % (removed_row[1], removed_row[2]))
    other = PREFIX + ("buf_2" if added_row[2] == PREFIX + "conb_1" else "conb_1")
    changes("changes, an added cell of another cell than listed", fixed_def,
            write_fix(work("other_cell.tsv"), [row[:2] + [other] + row[3:] if row is added_row else row
                                               for row in rows]),
            1, "added %s is %s, the fix list" % (added_row[1], added_row[2]))

    repair_row = next(row for row in rows if row[0] == "repair")
    over, _ = fix_copy(start, rows, extra_repair=1)
    changes("changes, repair cells one over each bound", over.write(work("over.def")), fix, 1,
            "%s): %d added," % (repair_row[1], bound_of(repair_row)[1] + 1))
    wanted = pattern_count(repair_row) + 1
    changes("changes, an exact bound that is not met", fixed_def,
            write_fix(work("exactly.tsv"), [row[:3] + ["exactly %d" % wanted] + row[4:] if row is repair_row
                                            else row for row in rows]),
            1, "added, exactly %d allowed" % wanted)
    stray = fixed.clone()
    stray.add(repair_row[1].replace("*", "_stray"), PREFIX + "sdfrtp_1", 10120, 10880)
    changes("changes, a repair name on a cell that its row does not allow", stray.write(work("stray.def")), fix, 1,
            "_stray %ssdfrtp_1, not in the fix list" % PREFIX)

    unknown = [["replaced"] + rows[0][1:]] + rows[1:]
    changes("changes, an unknown kind in the fix list", fixed_def, write_fix(work("unknown.tsv"), unknown), 2,
            "unknown kind")
    changes("changes, final DEF missing", work("none.def"), fix, 2, "cannot read")
    broken = fixed.clone()
    broken.nets[0][1][0] = broken.nets[0][1][0].replace(" )", "", 1)
    changes("changes, unparsed net", broken.write(work("unparsed.def")), fix, 2, "unparsed connection")

    # clock tree
    def clock(name, final, expect, message, first=start_def, tree="clk"):
        cases.append((name, ["clock", "--start", first, "--final", final, "--clock", tree], expect, message))

    clock("clock, start against its copy", start_def, 0, "clock: PASS", first=frozen)
    clock("clock, fix applied", fixed_def, 0, "clock: PASS")
    buffer, sink, source, target = tree_targets(start_def, "clk")
    shifted = start.clone()
    shifted.edit(buffer, dx=460)
    clock("clock, a clk tree buffer moved", shifted.write(work("clk_buffer.def")), 1, "tree cell %s" % buffer)
    leaf = start.clone()
    leaf.move_pin(sink, source, target)
    clock("clock, a clk sink on another leaf net", leaf.write(work("clk_leaf.def")), 1,
          "tree net %s gained load %s/%s" % (target, sink[0], sink[1]))
    _, bus_sink, bus_source, bus_target = tree_targets(start_def, "hclk")
    bus_leaf = start.clone()
    bus_leaf.move_pin(bus_sink, bus_source, bus_target)
    bus_def = bus_leaf.write(work("hclk_leaf.def"))
    clock("clock, an hclk sink on another leaf net, clk tree", bus_def, 0, "clock: PASS")
    clock("clock, an hclk sink on another leaf net, hclk tree", bus_def, 1, "tree net %s gained load" % bus_target,
          tree="hclk")
    clock("clock, no such clock port", start_def, 2, "no net on port", tree="no_clock")

    # run, then read the fixed copy's list
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(run, cases))
    results = []
    for (name, _, _, _), (passed, report) in zip(cases, outcomes):
        print("\n".join(report))
        if passed and name == "changes, fix applied":
            with open(listed, newline="") as handle:
                found = list(csv.DictReader(handle))
            unlisted = [row["instance"] for row in found if row["reason"] == func_check.UNLISTED]
            if len(found) != expected_rows or unlisted:
                print("== %s: WRONG, %d rows for %d changes, unlisted %s" % (name, len(found), expected_rows, unlisted))
                passed = False
        results.append(passed)

    print("func test: %d of %d passed" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
