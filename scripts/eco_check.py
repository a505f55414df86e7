#!/usr/bin/env python3
"""The ECO's own checks on DEF files: banned cells, macros and pins, changed instances."""

import argparse
import csv
import re
import sys
from collections import Counter, OrderedDict

TOKEN = re.compile(r"(?:\\.|[^\s;()\\])+|[;()]")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LOCKED = ("FIXED", "FIRM")
COMPONENT_ARGUMENTS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "GENERATE": 2}
PIN_KEYWORDS = {
    "NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
    "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
    "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
    "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PORT", "LAYER", "POLYGON", "VIA",
    "PLACED", "FIXED", "COVER",
}

LIBRARY_PREFIX = re.compile(r"^sky130_\w+?__")
PHYSICAL = re.compile(r"^(fill|decap|lpflow_decapkapwr|tapvpwrvgnd)_\d+$")
BLOCK_MASTER = re.compile(r"^sky130_sram_")

NEXT_DRIVE = "banned cell, next drive"
REPLACED = "banned cell, replaced"
REMOVED_BANNED = "banned cell, removed"
REPLACEMENT = "banned cell, replacement"
RESIZED = "resized by repair"
RESIZED_BANNED = "resized to a banned cell"
REMOVED = "removed by repair"
UNKNOWN = "added"

# reasons for added instances by name prefix: the ECO names its replacement
# cells eco_replace_<original>_<n>, the rest are the router's own prefixes
ADDED_PREFIXES = [
    ("eco_replace_", REPLACEMENT),
    ("hold", "added by hold repair"),
    ("rebuffer", "added by setup repair"),
    ("split", "added by setup repair"),
    ("gate_clone", "added by setup repair"),
    ("clone", "added by setup repair"),
    ("wire", "added by repair"),
    ("max_length", "added by repair"),
    ("max_cap", "added by repair"),
    ("max_fanout", "added by repair"),
    ("fanout", "added by repair"),
    ("load_slew", "added by repair"),
    ("remap", "added by repair"),
    ("place", "added by repair"),
    ("input", "added by repair"),
    ("output", "added by repair"),
    ("port_buffer_", "added by repair"),
    ("clkbuf", "added by clock tree repair"),
    ("clkload", "added by clock tree repair"),
    ("clock_", "added by clock tree repair"),
    ("ANTENNA", "added by antenna repair"),
]


class DefError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = OrderedDict()
        self.pins = OrderedDict()


def tokens_of(line, path, number):
    found = line.split()
    delimiters = line.count(";") + line.count("(") + line.count(")")
    if "\\" not in line and delimiters == found.count(";") + found.count("(") + found.count(")"):
        return found
    found = TOKEN.findall(line)
    if "".join(found) != "".join(line.split()):
        raise DefError("%s:%d: unparsed characters in %r" % (path, number, line.strip()))
    return found


def read_entries(handle, path, number, section, quick=None):
    """Yield (line number, tokens) of each entry, or (line number, (name, value)) from quick."""
    entry = []
    start = None
    for line in handle:
        number[0] += 1
        if not entry:
            if quick:
                match = quick(line)
                if match:
                    yield number[0], match
                    continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END") and re.fullmatch(r"END\s+%s" % section, stripped):
                return
        found = tokens_of(line, path, number[0])
        if not found:
            continue
        if not entry:
            if found[0] != "-":
                raise DefError("%s:%d: unparsed line in %s: %s" % (path, number[0], section, line.strip()))
            start = number[0]
        entry.extend(found)
        if entry[-1] == ";":
            if ";" in entry[:-1]:
                raise DefError("%s:%d: unparsed entry in %s" % (path, start, section))
            yield start, entry
            entry = []
    raise DefError("%s: %s section is not closed" % (path, section))


def quick_component(line):
    """Parse the usual one-line component, or return None for the full parser."""
    parts = line.split()
    if len(parts) == 14 and parts[3] == "+" and parts[4] == "SOURCE" and parts[6] == "+":
        del parts[3:6]
    if (len(parts) != 11 or parts[0] != "-" or parts[3] != "+" or parts[4] not in PLACEMENTS
            or parts[5] != "(" or parts[8] != ")" or parts[9] not in ORIENTATIONS or parts[10] != ";"):
        return None
    name, master = parts[1], parts[2]
    if any(char in name or char in master for char in ";()"):
        return None
    try:
        x, y = int(parts[6]), int(parts[7])
    except ValueError:
        return None
    return name, {"master": master, "status": parts[4], "x": x, "y": y, "orient": parts[9]}


def parse_component(tokens, path, line):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError("%s:%d: unparsed component" % (path, line))
    name, master = tokens[1], tokens[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    position = 3

    def take(count):
        nonlocal position
        fields = tokens[position:position + count]
        if len(fields) < count or "+" in fields or ";" in fields:
            raise DefError("%s:%d: unparsed component %s: %s is short of arguments" % (path, line, name, keyword))
        position += count
        return fields

    while tokens[position] != ";":
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise DefError("%s:%d: unparsed component %s at %r" % (path, line, name, tokens[position]))
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLACEMENTS:
            fields = take(5)
            if (fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS
                    or not re.fullmatch(r"-?\d+", fields[1]) or not re.fullmatch(r"-?\d+", fields[2])):
                raise DefError("%s:%d: unparsed placement of %s" % (path, line, name))
            component.update(status=keyword, x=int(fields[1]), y=int(fields[2]), orient=fields[4])
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword in COMPONENT_ARGUMENTS:
            take(COMPONENT_ARGUMENTS[keyword])
        elif keyword == "HALO":
            if tokens[position] == "SOFT":
                position += 1
            take(4)
        elif keyword == "ROUTEHALO":
            take(3)
        elif keyword == "PROPERTY":
            take(2)
            while tokens[position] not in ("+", ";"):
                take(2)
        else:
            raise DefError("%s:%d: unparsed component %s: unknown keyword %s" % (path, line, name, keyword))
    return name, component


def parse_pin(tokens, path, line):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("%s:%d: unparsed pin" % (path, line))
    for index, token in enumerate(tokens):
        if token == "+" and (index + 1 >= len(tokens) or tokens[index + 1] not in PIN_KEYWORDS):
            raise DefError("%s:%d: unparsed pin %s: unknown keyword %s"
                           % (path, line, tokens[1], tokens[index + 1] if index + 1 < len(tokens) else "at end"))
    return tokens[1], tuple(tokens[2:-1])


def read_def(path):
    design = Design(path)
    counts = {}
    number = [0]
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            number[0] += 1
            header = re.match(r"\s*(COMPONENTS|PINS)\s+(\d+)\s*;", line)
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if units:
                design.dbu = int(units.group(1))
            elif header:
                section = header.group(1)
                if section in counts:
                    raise DefError("%s:%d: second %s section" % (path, number[0], section))
                counts[section] = int(header.group(2))
                target = design.components if section == "COMPONENTS" else design.pins
                parse = parse_component if section == "COMPONENTS" else parse_pin
                quick = quick_component if section == "COMPONENTS" else None
                for start, entry in read_entries(handle, path, number, section, quick):
                    name, value = entry if isinstance(entry, tuple) else parse(entry, path, start)
                    if name in target:
                        raise DefError("%s:%d: %s %s appears twice" % (path, start, section.lower(), name))
                    target[name] = value
                if len(target) != counts[section]:
                    raise DefError("%s: %s says %d entries, %d were read"
                                   % (path, section, counts[section], len(target)))
                if len(counts) == 2:
                    break
    for section in ("COMPONENTS", "PINS"):
        if section not in counts:
            raise DefError("%s: no %s section" % (path, section))
    if not design.components:
        raise DefError("%s: no components" % path)
    if design.dbu is None:
        raise DefError("%s: no UNITS DISTANCE MICRONS" % path)
    return design


def read_banned(path):
    banned = set()
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not re.fullmatch(r"[A-Za-z0-9_]+", line):
                raise DefError("%s:%d: not a cell name: %s" % (path, number, line))
            banned.add(line)
    if not banned:
        raise DefError("%s: no banned cells" % path)
    return banned


def short_name(master):
    return LIBRARY_PREFIX.sub("", master)


def family(master):
    return re.sub(r"_\d+$", "", short_name(master))


def is_physical(master):
    return bool(LIBRARY_PREFIX.match(master)) and bool(PHYSICAL.match(short_name(master)))


def block_masters(lef_files):
    masters = set()
    for path in lef_files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise DefError("cannot read %s: %s" % (path, error.strerror))
        found = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if not found:
            raise DefError("%s: no MACRO found" % path)
        masters.update(name for name, body in found if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M))
    return masters


def microns(design, value):
    return "%.3f" % (value / design.dbu) if value is not None else "-"


# subcommands

def check_banned(arguments):
    design = read_def(arguments.def_file)
    banned = read_banned(arguments.banned)
    found = [(name, component["master"]) for name, component in design.components.items()
             if component["master"] in banned]
    print("banned: %d components read from %s, %d banned cells listed" % (
        len(design.components), design.path, len(banned)))
    if not found:
        print("banned: PASS, no instance of a banned cell")
        return 0
    for name, master in found[:arguments.max_list]:
        print("  %s %s" % (name, master))
    if len(found) > arguments.max_list:
        print("  (%d more not listed)" % (len(found) - arguments.max_list))
    for master, count in sorted(Counter(master for _, master in found).items()):
        print("  %-40s %6d" % (master, count))
    print("banned: FAIL, %d instances of %d banned cells" % (len(found), len({master for _, master in found})))
    return 1


def pin_changes(name, before, after):
    def parts(tokens):
        text = " ".join(tokens)
        return [part.strip() for part in re.split(r"\+ PORT\b", text)]

    old, new = parts(before), parts(after)
    changes = []
    for index in range(max(len(old), len(new))):
        first = old[index] if index < len(old) else "nothing"
        second = new[index] if index < len(new) else "nothing"
        if first != second:
            where = "pin %s" % name if index == 0 else "pin %s port %d" % (name, index)
            changes.append("%s: %s became %s" % (where, first, second))
    return changes


def check_macros(arguments):
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    masters = block_masters(arguments.lef or [])
    faults = []

    def blocks(design):
        return OrderedDict((name, component) for name, component in design.components.items()
                           if BLOCK_MASTER.match(component["master"]) or component["master"] in masters)

    before, after = blocks(start), blocks(final)
    if not before:
        raise DefError("%s: no macro instances found" % start.path)
    for name, component in before.items():
        moved = after.get(name)
        if moved is None:
            faults.append("macro %s is missing from %s" % (name, final.path))
            continue
        if moved["master"] != component["master"]:
            faults.append("macro %s: %s became %s" % (name, component["master"], moved["master"]))
        if (moved["x"], moved["y"], moved["orient"]) != (component["x"], component["y"], component["orient"]):
            faults.append("macro %s: (%s %s) %s moved to (%s %s) %s" % (
                name, microns(start, component["x"]), microns(start, component["y"]), component["orient"],
                microns(final, moved["x"]), microns(final, moved["y"]), moved["orient"]))
        for design, entry in ((start, component), (final, moved)):
            if entry["status"] not in LOCKED:
                faults.append("macro %s is %s in %s" % (name, entry["status"], design.path))
    for name in after:
        if name not in before:
            faults.append("macro %s is new in %s" % (name, final.path))

    if not start.pins:
        raise DefError("%s: no pins found" % start.path)
    for name, entry in start.pins.items():
        if name in arguments.except_pins:
            continue
        if name not in final.pins:
            faults.append("pin %s is missing from %s" % (name, final.path))
        elif final.pins[name] != entry:
            faults.extend(pin_changes(name, entry, final.pins[name]))
    for name in final.pins:
        if name not in start.pins and name not in arguments.except_pins:
            faults.append("pin %s is new in %s" % (name, final.path))

    print("macros: %d macros and %d pins compared between %s and %s%s" % (
        len(before), len([name for name in start.pins if name not in arguments.except_pins]), start.path, final.path,
        "; left out: " + ", ".join(arguments.except_pins) if arguments.except_pins else ""))
    for fault in faults:
        print("  " + fault)
    print("macros: %s" % ("FAIL, %d faults" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


def added_reason(name):
    for prefix, reason in ADDED_PREFIXES:
        rest = name[len(prefix):]
        if name.startswith(prefix) and (prefix.endswith("_") or rest[:1].isdigit() or rest[:1] == "_"):
            return reason
    return UNKNOWN


def list_changes(arguments):
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    banned = read_banned(arguments.banned)
    rows = []
    physical = Counter()
    unknown = Counter()
    moved = 0

    for name, component in start.components.items():
        before = component["master"]
        other = final.components.get(name)
        if other is None:
            if is_physical(before):
                physical["removed " + short_name(before)] += 1
            else:
                rows.append((name, before, "", REMOVED_BANNED if before in banned else REMOVED))
            continue
        after = other["master"]
        if after != before:
            if is_physical(before) and is_physical(after):
                physical["changed %s to %s" % (short_name(before), short_name(after))] += 1
                continue
            if after in banned:
                reason = RESIZED_BANNED
            elif before in banned:
                reason = NEXT_DRIVE if family(before) == family(after) else REPLACED
            else:
                reason = RESIZED
            rows.append((name, before, after, reason))
        elif (other["x"], other["y"], other["orient"]) != (component["x"], component["y"], component["orient"]):
            if not is_physical(before):
                moved += 1

    for name, component in final.components.items():
        if name in start.components:
            continue
        after = component["master"]
        if is_physical(after):
            physical["added " + short_name(after)] += 1
            continue
        reason = added_reason(name)
        if reason == UNKNOWN:
            unknown[re.sub(r"\d.*$", "", name) or name] += 1
        rows.append((name, "", after, reason))

    reasons = Counter(row[3] for row in rows)
    summary = [
        "start %s, %d components" % (start.path, len(start.components)),
        "final %s, %d components" % (final.path, len(final.components)),
        "added %d, removed %d, cell changed %d" % (
            sum(1 for row in rows if not row[1]), sum(1 for row in rows if not row[2]),
            sum(1 for row in rows if row[1] and row[2])),
    ]
    summary += ["%s: %d" % (reason, count) for reason, count in sorted(reasons.items())]
    summary.append("moved with the same cell, not listed: %d" % moved)
    summary.append("fill, tap and decap cells are counted here and not listed:")
    summary += ["  %s: %d" % (change, count) for change, count in sorted(physical.items())] or ["  none"]
    if unknown:
        summary.append("added with a name prefix of no known step (reason '%s'):" % UNKNOWN)
        summary += ["  %s: %d" % (prefix, count) for prefix, count in sorted(unknown.items())]
    left = sum(1 for component in final.components.values() if component["master"] in banned)
    summary.append("banned instances in the final design: %d" % left)

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell before", "cell after", "reason"])
        writer.writerows(rows)
        for line in summary:
            handle.write("# %s\n" % line)
    print("changes: %d rows written to %s" % (len(rows), arguments.out))
    for line in summary:
        print("  " + line)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    banned = commands.add_parser("banned", help="fail on any instance of a banned cell")
    banned.add_argument("--def", dest="def_file", required=True)
    banned.add_argument("--banned", required=True)
    banned.add_argument("--max-list", type=int, default=40)
    macros = commands.add_parser("macros", help="fail when a macro or a pin has changed")
    macros.add_argument("--start", required=True)
    macros.add_argument("--final", required=True)
    macros.add_argument("--lef", action="append", help="LEF whose CLASS BLOCK macros also count")
    macros.add_argument("--except-pins", action="append", default=[],
                        help="a pin left out of the comparison, such as a supply whose feed points follow the grid")
    changes = commands.add_parser("changes", help="write the changed instances as CSV")
    changes.add_argument("--start", required=True)
    changes.add_argument("--final", required=True)
    changes.add_argument("--banned", required=True)
    changes.add_argument("--out", required=True)
    arguments = parser.parse_args()
    command = {"banned": check_banned, "macros": check_macros, "changes": list_changes}[arguments.command]
    try:
        return command(arguments)
    except DefError as error:
        print("%s: FAIL: %s" % (arguments.command, error), file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
