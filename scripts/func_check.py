#!/usr/bin/env python3
"""Release 2.1's change check: changed instances against the fix list, and the core clock tree."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import traceback
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_check import DefError, is_physical, microns, read_def, short_name, tokens_of  # noqa: E402

EXACT_KINDS = ("added", "removed")
PATTERN_KINDS = ("repair", "antenna")
BOUND = re.compile(r"^(at most|exactly) (\d+)$")
UNLISTED = "not in the fix list"

# clock tree stages by cell name
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
BUFFER = re.compile(r"^(buf|clkbuf|bufbuf|clkdlybuf4s\d+|lpflow_clkbufkapwr)_\d+$")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")


class FixList:
    def __init__(self, path):
        self.path = path
        self.exact = {}
        self.patterns = []


def read_fix_list(path):
    fix = FixList(path)
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind in EXACT_KINDS:
                if len(fields) != 4 or not all(fields) or fields[2] == "-":
                    raise DefError("%s:%d: an %s row takes instance, cell and reason: %s" % (path, number, kind, line))
                key = (kind, fields[1])
                if key in fix.exact:
                    raise DefError("%s:%d: %s %s is listed twice" % (path, number, kind, fields[1]))
                fix.exact[key] = {"cell": fields[2], "reason": fields[3], "line": number, "found": False}
            elif kind in PATTERN_KINDS:
                bound = BOUND.match(fields[3]) if len(fields) == 5 else None
                if not bound or not all(fields):
                    raise DefError("%s:%d: a %s row takes name pattern, cell or '-', 'at most N' or "
                                   "'exactly N', and reason: %s" % (path, number, kind, line))
                fix.patterns.append({"kind": kind, "pattern": fields[1], "cell": fields[2],
                                     "exact": bound.group(1) == "exactly", "count": int(bound.group(2)),
                                     "reason": fields[4], "line": number, "found": []})
            else:
                raise DefError("%s:%d: unknown kind %r" % (path, number, kind))
    return fix


def read_nets(path):
    """Connections of every net in the NETS section as (instance, pin) lists, with the routing skipped."""
    nets = {}
    number = 0
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        count = None
        for line in handle:
            number += 1
            if line.startswith("NETS"):
                header = re.match(r"NETS\s+(\d+)\s*;", line)
                if header:
                    count = int(header.group(1))
                    break
        if count is None:
            raise DefError("%s: no NETS section" % path)

        name = None
        connecting = False
        closed = False
        for line in handle:
            number += 1
            stripped = line.lstrip()
            if not stripped or stripped.startswith("#"):
                continue
            tokens = None
            if name is None:
                if stripped.startswith("END"):
                    if not re.fullmatch(r"END\s+NETS\s*", stripped):
                        raise DefError("%s:%d: unparsed line in NETS: %s" % (path, number, stripped.strip()))
                    closed = True
                    break
                tokens = tokens_of(line, path, number)
                if len(tokens) < 2 or tokens[0] != "-":
                    raise DefError("%s:%d: unparsed line in NETS: %s" % (path, number, stripped.strip()))
                name = tokens[1]
                if name in nets:
                    raise DefError("%s:%d: net %s appears twice" % (path, number, name))
                pins = []
                connecting = True
                tokens = tokens[2:]
            elif connecting and stripped.startswith("("):
                tokens = tokens_of(line, path, number)
            else:
                connecting = False

            if tokens is not None:
                index = 0
                while index < len(tokens) and tokens[index] == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise DefError("%s:%d: unparsed connection of net %s" % (path, number, name))
                    pins.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                if index < len(tokens):
                    if tokens[index] not in ("+", ";"):
                        raise DefError("%s:%d: unparsed connection of net %s at %r"
                                       % (path, number, name, tokens[index]))
                    connecting = False
            if stripped.rstrip().endswith(";"):
                nets[name] = pins
                name = None
        if not closed:
            raise DefError("%s: NETS section is not closed" % path)
    if len(nets) != count:
        raise DefError("%s: NETS says %d entries, %d were read" % (path, count, len(nets)))
    return nets


def place(design, component):
    if component is None:
        return ("", "", "")
    return (microns(design, component["x"]), microns(design, component["y"]), component["orient"] or "-")


# changed instances

def instance_changes(start, final):
    changes = []
    physical = Counter()
    for name, before in start.components.items():
        after = final.components.get(name)
        if after is None:
            if is_physical(before["master"]):
                physical["removed"] += 1
            else:
                changes.append(("removed", name, before, None))
            continue
        if is_physical(before["master"]) and is_physical(after["master"]):
            if after != before:
                physical["changed"] += 1
            continue
        if after["master"] != before["master"]:
            changes.append(("resized", name, before, after))
        elif (after["x"], after["y"]) != (before["x"], before["y"]):
            changes.append(("moved", name, before, after))
        elif after["orient"] != before["orient"]:
            changes.append(("turned", name, before, after))
        elif after["status"] != before["status"]:
            changes.append(("status", name, before, after))
    for name, after in final.components.items():
        if name not in start.components:
            if is_physical(after["master"]):
                physical["added"] += 1
            else:
                changes.append(("added", name, None, after))
    return changes, physical


def match_fix(changes, fix, start, final):
    findings = []
    reasons = {}
    for change, name, before, after in changes:
        if change in EXACT_KINDS:
            master = (after if change == "added" else before)["master"]
            row = fix.exact.get((change, name))
            if row is not None:
                row["found"] = True
                if row["cell"] != master:
                    findings.append("%s %s is %s, the fix list (line %d) says %s"
                                    % (change, name, master, row["line"], row["cell"]))
                reasons[name] = row["reason"]
                continue
            if change == "added":
                pattern = next((row for row in fix.patterns if fnmatch.fnmatchcase(name, row["pattern"])
                                and (row["cell"] == "-" or fnmatch.fnmatchcase(master, row["cell"]))), None)
                if pattern is not None:
                    pattern["found"].append(name)
                    reasons[name] = pattern["reason"]
                    continue
            findings.append("%s %s %s, %s" % (change, name, master, UNLISTED))
        elif change == "resized":
            findings.append("resized %s from %s to %s, %s" % (name, before["master"], after["master"], UNLISTED))
        elif change == "moved":
            findings.append("moved %s %s from (%s %s) to (%s %s), %s" % (
                name, before["master"], microns(start, before["x"]), microns(start, before["y"]),
                microns(final, after["x"]), microns(final, after["y"]), UNLISTED))
        elif change == "turned":
            findings.append("turned %s %s from %s to %s, %s" % (
                name, before["master"], before["orient"], after["orient"], UNLISTED))
        else:
            findings.append("placement status of %s %s changed from %s to %s, %s" % (
                name, before["master"], before["status"], after["status"], UNLISTED))

    for (kind, name), row in sorted(fix.exact.items(), key=lambda item: item[1]["line"]):
        if not row["found"]:
            findings.append("fix list line %d (%s %s %s) does not occur" % (row["line"], kind, name, row["cell"]))
    for row in fix.patterns:
        found = len(row["found"])
        if found > row["count"] or (row["exact"] and found != row["count"]):
            findings.append("fix list line %d (%s %s): %d added, %s %d allowed" % (
                row["line"], row["kind"], row["pattern"], found, "exactly" if row["exact"] else "at most",
                row["count"]))
    return findings, reasons


def net_changes(start_nets, final_nets):
    changed = sum(1 for name, pins in start_nets.items()
                  if name in final_nets and set(final_nets[name]) != set(pins))
    removed = sum(1 for name in start_nets if name not in final_nets)
    added = sum(1 for name in final_nets if name not in start_nets)
    return changed, added, removed


def check_changes(arguments):
    fix = read_fix_list(arguments.fix)
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    start_nets = read_nets(arguments.start)
    final_nets = read_nets(arguments.final)

    changes, physical = instance_changes(start, final)
    findings, reasons = match_fix(changes, fix, start, final)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "change", "cell before", "cell after", "x before", "y before",
                         "orientation before", "x after", "y after", "orientation after", "reason"])
        for change, name, before, after in sorted(changes, key=lambda item: item[1]):
            writer.writerow([name, change, before["master"] if before else "", after["master"] if after else ""]
                            + list(place(start, before)) + list(place(final, after))
                            + [reasons.get(name, UNLISTED)])

    kinds = Counter(change[0] for change in changes)
    print("changes: %d and %d components read from %s and %s" % (
        len(start.components), len(final.components), start.path, final.path))
    print("changes: fix list %s, %d exact rows, %d pattern rows" % (fix.path, len(fix.exact), len(fix.patterns)))
    for finding in findings:
        print("  " + finding)
    print("changes: %s" % ", ".join("%s %d" % (kind, kinds[kind])
                                    for kind in ("added", "removed", "resized", "moved", "turned", "status")))
    for row in fix.patterns:
        print("changes: %s %s: %d added (%s %d)" % (row["kind"], row["pattern"], len(row["found"]),
                                                    "exactly" if row["exact"] else "at most", row["count"]))
    print("changes: fill, tap and decap cells not compared: %d removed, %d added, %d changed" % (
        physical["removed"], physical["added"], physical["changed"]))
    print("changes: nets with other pins %d, new nets %d, removed nets %d (information)"
          % net_changes(start_nets, final_nets))
    print("changes: %d rows written to %s" % (len(changes), arguments.out))
    print("changes: %s" % ("FAIL, %d %s" % (len(findings), "finding" if len(findings) == 1 else "findings")
                           if findings else "PASS"))
    return 1 if findings else 0


# clock tree

def stage_output(master, pin):
    name = short_name(master)
    if pin == "A" and INVERTER.match(name):
        return "Y"
    if pin == "A" and BUFFER.match(name):
        return "X"
    if pin == "CLK" and CLOCK_GATE.match(name):
        return "GCLK"
    return None


def clock_tree(design, nets, port):
    pin_nets = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_nets[pin] = net
    root = pin_nets.get(("PIN", port))
    if root is None:
        raise DefError("%s: no net on port %s" % (design.path, port))

    cells = {}
    connections = {}
    sinks = set()
    pending = [(root, ("PIN", port))]
    while pending:
        net, driver = pending.pop()
        if net in connections:
            raise DefError("%s: the %s tree reaches net %s twice" % (design.path, port, net))
        loads = sorted(pin for pin in nets[net] if pin != driver)
        connections[net] = (driver, tuple(loads))
        for instance, pin in loads:
            if instance == "PIN":
                sinks.add((instance, pin))
                continue
            component = design.components.get(instance)
            if component is None:
                raise DefError("%s: net %s names instance %s, which is not a component" % (design.path, net, instance))
            output = stage_output(component["master"], pin)
            if output is None:
                sinks.add((instance, pin))
                continue
            cells[instance] = (component["master"], component["x"], component["y"], component["orient"])
            # the tree's dummy loads leave their outputs open
            following = pin_nets.get((instance, output))
            if following is not None:
                pending.append((following, (instance, output)))
    if not cells:
        raise DefError("%s: port %s drives no buffer, inverter or clock gate" % (design.path, port))
    return cells, connections, sinks


def sink_kind(design, sink):
    instance, pin = sink
    if instance == "PIN":
        return "ports"
    master = short_name(design.components[instance]["master"])
    if pin == "CLK":
        return "flop CLK pins"
    if pin in ("clk0", "clk1"):
        return "SRAM clock pins"
    if pin in ("GATE", "GATE_N") and master.startswith("dl"):
        return "latch GATE pins"
    return "other pins"


def pin_text(pin):
    return "port %s" % pin[1] if pin[0] == "PIN" else "%s/%s" % pin


def check_clock(arguments):
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    start_cells, start_connections, start_sinks = clock_tree(start, read_nets(arguments.start), arguments.clock)
    final_cells, final_connections, final_sinks = clock_tree(final, read_nets(arguments.final), arguments.clock)
    findings = []

    for name in sorted(set(start_cells) | set(final_cells)):
        before, after = start_cells.get(name), final_cells.get(name)
        if after is None:
            findings.append("tree cell %s %s is no longer in the tree" % (name, before[0]))
        elif before is None:
            findings.append("tree cell %s %s is new in the tree" % (name, after[0]))
        elif before != after:
            findings.append("tree cell %s: %s at (%s %s) %s became %s at (%s %s) %s" % (
                name, before[0], microns(start, before[1]), microns(start, before[2]), before[3],
                after[0], microns(final, after[1]), microns(final, after[2]), after[3]))

    for net in sorted(set(start_connections) | set(final_connections)):
        before, after = start_connections.get(net), final_connections.get(net)
        if after is None:
            findings.append("tree net %s is no longer in the tree" % net)
            continue
        if before is None:
            findings.append("tree net %s is new, driven by %s" % (net, pin_text(after[0])))
            continue
        if before[0] != after[0]:
            findings.append("tree net %s: driver %s became %s" % (net, pin_text(before[0]), pin_text(after[0])))
        for load in sorted(set(before[1]) - set(after[1])):
            findings.append("tree net %s lost load %s" % (net, pin_text(load)))
        for load in sorted(set(after[1]) - set(before[1])):
            findings.append("tree net %s gained load %s" % (net, pin_text(load)))

    for sink in sorted(start_sinks - final_sinks):
        findings.append("sink %s is no longer on the tree" % pin_text(sink))
    for sink in sorted(final_sinks - start_sinks):
        findings.append("sink %s is new on the tree" % pin_text(sink))

    print("clock: %s tree of %s and %s" % (arguments.clock, start.path, final.path))
    for finding in findings:
        print("  " + finding)
    for label, design, cells, connections, sinks in (("start", start, start_cells, start_connections, start_sinks),
                                                     ("final", final, final_cells, final_connections, final_sinks)):
        kinds = Counter(sink_kind(design, sink) for sink in sinks)
        print("clock: %s: %d tree cells, %d tree nets, %d sinks (%s)" % (
            label, len(cells), len(connections), len(sinks),
            ", ".join("%s %d" % (kind, count) for kind, count in sorted(kinds.items()))))
    print("clock: %s" % ("FAIL, %d %s" % (len(findings), "difference" if len(findings) == 1 else "differences")
                         if findings else "PASS"))
    return 1 if findings else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    changes = commands.add_parser("changes", help="changed instances against the fix list")
    changes.add_argument("--start", required=True)
    changes.add_argument("--final", required=True)
    changes.add_argument("--fix", required=True)
    changes.add_argument("--out", required=True)
    clock = commands.add_parser("clock", help="clock tree cells, places, connections and sinks unchanged")
    clock.add_argument("--start", required=True)
    clock.add_argument("--final", required=True)
    clock.add_argument("--clock", default="clk")
    arguments = parser.parse_args()
    command = {"changes": check_changes, "clock": check_clock}[arguments.command]
    try:
        return command(arguments)
    except (DefError, OSError) as error:
        print("%s: ERROR: %s" % (arguments.command, error), file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("%s: ERROR: the check stopped" % arguments.command, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
