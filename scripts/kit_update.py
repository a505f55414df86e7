#!/usr/bin/env python3
"""Write the late kit update of sky130_fd_sc_hd from the installed kit."""

import argparse
import os
import re
import shutil
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC = os.path.join(ROOT, "doc", "specification.rst")
SECTION = "Late kit update"

LIBRARY = "sky130_fd_sc_hd"
PREFIX = LIBRARY + "__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULE_CORNER = "tt_025C_1v80"
RC_CORNERS = ["max", "nom", "min"]
SCALED_LAYERS = ["met1", "met2", "met3"]
CAP_SCALE = 1.1

DELAY_PREFIXES = ("dlygate", "dlymetal")
BANNED_FAMILIES = ("a2bb2oi", "o2bb2ai")
REQUIRED_BUFFERS = ("buf", "inv", "clkbuf", "clkinv")

DELAY = "delay cell"
FAMILY = "banned family"
BUFFER = "smallest buffer"
INVERTER = "smallest inverter"
REASONS = [DELAY, FAMILY, BUFFER, INVERTER]


class KitError(Exception):
    pass


def read_text(path):
    try:
        with open(path, newline="") as handle:
            return handle.read()
    except OSError as error:
        raise KitError("cannot read %s: %s" % (path, error.strerror))


# liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|(?<!\w)(\w+)\s*\(([^)]*)\)\s*\{|\{|\}', re.S)
PIN_ATTRIBUTE = re.compile(
    r'(?<!\w)(direction|function|three_state|level_shifter_data_pin)\s*:\s*("[^"]*"|[^;\s]+)\s*;')


def group_name(arguments):
    return arguments.strip().strip('"').strip()


def pin_attributes(text, body_start, body_end, children):
    own = []
    position = body_start
    for start, end in children:
        own.append(text[position:start])
        position = end
    own.append(text[position:body_end])
    attributes = {}
    for match in PIN_ATTRIBUTE.finditer("".join(own)):
        attributes[match.group(1)] = match.group(2).strip('"').strip()
    return attributes


def parse_liberty(path):
    text = read_text(path)
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith('"'):
            continue
        if token == "}":
            if not stack:
                raise KitError("%s: unbalanced '}' at offset %d" % (path, match.start()))
            kind, name, header, body, children, data = stack.pop()
            if stack:
                stack[-1][4].append((header, match.end()))
            if kind == "pin" and stack and stack[-1][0] in ("cell", "bus"):
                owner = stack[-1] if stack[-1][0] == "cell" else stack[-2]
                owner[5][name] = pin_attributes(text, body, match.start(), children)
            elif kind == "cell" and len(stack) == 1:
                if name in cells:
                    raise KitError("%s: cell %s appears twice" % (path, name))
                cells[name] = {"body": body, "end": match.end(), "pins": data}
            continue
        kind = match.group(1) or ""
        name = group_name(match.group(2) or "")
        stack.append([kind, name, match.start(), match.end(), [], {}])
    if stack:
        raise KitError("%s: %d groups left open at the end" % (path, len(stack)))
    if not cells:
        raise KitError("%s: no cell groups found" % path)
    return text, cells


def strip_parentheses(expression):
    expression = re.sub(r"\s+", "", expression)
    while expression.startswith("(") and expression.endswith(")"):
        depth = 0
        for index, char in enumerate(expression):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if depth == 0 and index < len(expression) - 1:
                return expression
        expression = expression[1:-1]
    return expression


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def buffer_kind(pins):
    """Return 'buffer', 'inverter' or None from the cell's pin functions."""
    outputs = {name: attributes for name, attributes in pins.items()
               if attributes.get("direction") == "output" and "function" in attributes}
    if len(outputs) != 1:
        return None
    output = next(iter(outputs.values()))
    inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
    enables = pin_names(output.get("three_state", ""))
    data = [name for name in inputs if name not in enables]
    shifted = [name for name in data if pins[name].get("level_shifter_data_pin") == "true"]
    if shifted:
        data = shifted
    if len(data) != 1:
        return None
    function = strip_parentheses(output["function"])
    if function == data[0]:
        return "buffer"
    if function in ("!" + data[0], "~" + data[0], data[0] + "'", "!(%s)" % data[0]):
        return "inverter"
    return None


def family_and_drive(short):
    match = re.fullmatch(r"(.+)_(\d+)", short)
    if not match:
        return short, None
    return match.group(1), int(match.group(2))


def banned_cells(path, cells):
    """Apply the ban rule to one Liberty and return {short name: (family, reason)}."""
    families = {}
    for name, cell in cells.items():
        if not name.startswith(PREFIX):
            raise KitError("%s: cell %s is not of %s" % (path, name, LIBRARY))
        short = name[len(PREFIX):]
        family, drive = family_and_drive(short)
        families.setdefault(family, []).append((drive, short, buffer_kind(cell["pins"])))

    banned = {}
    for family, members in sorted(families.items()):
        if family.startswith(DELAY_PREFIXES):
            for _, short, _ in members:
                banned[short] = (family, DELAY)
        elif family in BANNED_FAMILIES:
            for _, short, _ in members:
                banned[short] = (family, FAMILY)
        else:
            kinds = {kind for _, _, kind in members}
            if len(kinds) != 1 or None in kinds:
                continue
            if any(drive is None for drive, _, _ in members):
                raise KitError("%s: buffer family %s has a cell without a drive suffix" % (path, family))
            drive, short, kind = min(members)
            banned[short] = (family, BUFFER if kind == "buffer" else INVERTER)

    missing = [prefix for prefix in DELAY_PREFIXES if not any(f.startswith(prefix) for f in families)]
    missing += [family for family in BANNED_FAMILIES if family not in families]
    missing += [family for family in REQUIRED_BUFFERS if family not in families]
    if missing:
        raise KitError("%s: no cell of the named families %s" % (path, ", ".join(missing)))
    unread = [family for family in REQUIRED_BUFFERS
              if not any(f == family for f, _ in banned.values())]
    if unread:
        raise KitError("%s: families %s are not read as buffers or inverters" % (path, ", ".join(unread)))
    return banned


def mark_dont_use(text, cells, banned):
    pieces = []
    position = 0
    for short in sorted(banned, key=lambda short: cells[PREFIX + short]["body"]):
        cell = cells[PREFIX + short]
        body = cell["body"]
        if re.search(r"(?<!\w)dont_use\s*:", text[body:cell["end"]]):
            raise KitError("cell %s already has a dont_use attribute" % short)
        line_end = text.index("\n", body) + 1
        indent = re.match(r"[ \t]*", text[line_end:]).group(0)
        pieces.append(text[position:line_end])
        pieces.append("%sdont_use : true ;\n" % indent)
        position = line_end
    pieces.append(text[position:])
    return "".join(pieces)


def check_marked(path, text, original, banned):
    marked = re.findall(r'(?m)^[ \t]*cell \(\s*"?%s(\w+)"?\s*\)\s*\{\n[ \t]*dont_use : true ;$' % PREFIX, text)
    lines = re.findall(r"(?m)^[ \t]*dont_use : true ;\n", text)
    if sorted(marked) != sorted(banned) or len(lines) != len(banned):
        raise KitError("%s: the copy marks %d cells dont_use, expected %d" % (path, len(lines), len(banned)))
    if re.sub(r"(?m)^[ \t]*dont_use : true ;\n", "", text) != original:
        raise KitError("%s: the copy differs from the kit outside the dont_use lines" % path)


# specification table

def read_spec_table(path):
    text = read_text(path)
    lines = text.splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise KitError("%s: no section '%s'" % (path, SECTION))
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"([-=])\1{2,}", lines[index + 1].strip()):
            end = index
            break

    tables = []
    for line in lines[start:end]:
        row = re.match(r"\s*\* - (.*)$", line)
        field = re.match(r"\s+- (.*)$", line)
        if line.strip().startswith(".. list-table::"):
            tables.append([])
        elif row and tables:
            tables[-1].append([row.group(1)])
        elif field and tables and tables[-1]:
            tables[-1][-1].append(field.group(1))
        elif line.strip() and line.startswith("       ") and tables and tables[-1]:
            tables[-1][-1][-1] += " " + line.strip()
    found = [rows for rows in tables if rows and rows[0] == ["cell", "family", "reason"]]
    if len(found) != 1:
        raise KitError("%s: section '%s' has %d tables with the header cell, family, reason, expected 1"
                       % (path, SECTION, len(found)))
    rows = found[0]
    table = {}
    for row in rows[1:]:
        cells = [field.strip().strip("`") for field in row]
        if len(cells) != 3:
            raise KitError("%s: table row %s does not have three fields" % (path, row))
        if cells[0] in table:
            raise KitError("%s: cell %s is listed twice" % (path, cells[0]))
        table[cells[0]] = (cells[1], cells[2])
    if not table:
        raise KitError("%s: the banned-cell table is empty" % path)
    return table


def compare_with_spec(banned, table):
    problems = []
    for short in sorted(set(banned) | set(table)):
        if short not in table:
            problems.append("%s (%s, %s) is banned by rule but missing from the table" % ((short,) + banned[short]))
        elif short not in banned:
            problems.append("%s is in the table but not banned by rule" % short)
        elif banned[short] != table[short]:
            problems.append("%s: rule gives %s, table gives %s" % (short, banned[short], table[short]))
    return problems


# extraction rules

def routing_layers(tech_lef):
    text = read_text(tech_lef)
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if not width:
                raise KitError("%s: routing layer %s has no WIDTH" % (tech_lef, match.group(1)))
            layers.append((match.group(1), float(width.group(1))))
    if not layers:
        raise KitError("%s: no routing layers found" % tech_lef)
    return layers


def format_number(value):
    return "%.6g" % value


def scale_rules(path, layers):
    """Scale capacitance columns of met1 to met3 wires; return new text and counts."""
    # the rules number routing layers from 1 in tech LEF order: li1 is Metal 1
    # and met1 to met3 are Metal 2 to 4, checked below against the widths
    text = read_text(path)
    scaled_numbers = {index + 1 for index, (name, _) in enumerate(layers) if name in SCALED_LAYERS}
    if len(scaled_numbers) != len(SCALED_LAYERS):
        raise KitError("tech LEF lacks one of %s" % ", ".join(SCALED_LAYERS))

    output = []
    table = None
    counts = Counter()
    widths = {}
    resistances = {}
    rows = []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        stripped = line.strip()
        fields = stripped.split()
        header = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", stripped)
        width = re.fullmatch(r"WIDTH Table (\d+) entries:\s*([\d.\s]*)", stripped)
        instance = re.fullmatch(r"Metal (\d+) ((?:RESOVER|OVER|UNDER|DIAGUNDER) \d+(?: UNDER \d+)?)", stripped)
        dist = re.fullmatch(r"DIST count (\d+) width ([\d.]+)", stripped)
        if table is None and header:
            section = (int(header.group(1)), header.group(2))
        elif table is None and width:
            if len(width.group(2).split()) != int(width.group(1)):
                raise KitError("%s:%d: width table entry count" % (path, number))
            for value in width.group(2).split():
                widths.setdefault(section[0], float(value))
        elif table is None and instance:
            metal = int(instance.group(1))
            kind = instance.group(2).split()[0]
            table = {"metal": metal, "kind": kind, "name": stripped, "count": None}
        elif table is not None and dist:
            table["count"] = int(dist.group(1))
            rows = []
        elif table is not None and stripped == "END DIST":
            if table["count"] is None or len(rows) != table["count"]:
                raise KitError("%s:%d: %s has %d rows, its header says %s"
                               % (path, number, table["name"], len(rows), table["count"]))
            if table["kind"] != "RESOVER" and rows:
                check_columns(path, table["name"], rows)
                resistance = resistances.setdefault(table["metal"], rows[0][3])
                if rows[0][3] != resistance:
                    raise KitError("%s:%d: %s has another resistance than the other tables of Metal %d"
                                   % (path, number, table["name"], table["metal"]))
            counts["tables"] += 1
            table = None
        elif table is not None and table["count"] is not None and len(fields) == 4:
            try:
                values = [float(field) for field in fields]
            except ValueError:
                raise KitError("%s:%d: unparsed line: %s" % (path, number, stripped))
            rows.append(values)
            if table["kind"] != "RESOVER" and table["metal"] in scaled_numbers:
                # columns: distance to the neighbour, coupling to it, fringe to
                # ground (diagonal coupling in DIAGUNDER), resistance
                fields[1] = format_number(values[1] * CAP_SCALE)
                fields[2] = format_number(values[2] * CAP_SCALE)
                ending = line[len(line.rstrip("\r\n")):]
                line = " ".join(fields) + ending
                counts["rows scaled"] += 1
            else:
                counts["rows kept"] += 1
        elif stripped and not re.fullmatch(
                r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d\s.]+|(END )?DensityModel \d+",
                stripped):
            raise KitError("%s:%d: unparsed line: %s" % (path, number, stripped))
        output.append(line)
    if table is not None:
        raise KitError("%s: table %s is not closed" % (path, table["name"]))

    for metal, width in sorted(widths.items()):
        if metal > len(layers) or abs(layers[metal - 1][1] - width) > 1e-6:
            raise KitError("%s: Metal %d has width %g, the tech LEF's layer %d differs"
                           % (path, metal, width, metal))
    if set(widths) != set(range(1, len(layers) + 1)):
        raise KitError("%s: metals %s do not match the %d routing layers"
                       % (path, sorted(widths), len(layers)))
    if counts["rows scaled"] == 0:
        raise KitError("%s: no capacitance rows found for %s" % (path, ", ".join(SCALED_LAYERS)))
    return "".join(output), counts


def check_columns(path, name, rows):
    distances = [row[0] for row in rows]
    resistances = {row[3] for row in rows}
    if distances != sorted(distances):
        raise KitError("%s: %s: first column is not an increasing distance" % (path, name))
    if len(resistances) != 1:
        raise KitError("%s: %s: fourth column is not one resistance per table" % (path, name))
    if any(row[1] < 0 or row[2] < 0 for row in rows):
        raise KitError("%s: %s: negative capacitance" % (path, name))


# layer rc

def scale_layer_rc(path):
    text = read_text(path)
    found = []

    def scale(match):
        found.append(match.group(1))
        value = float(match.group(3)) * CAP_SCALE
        return match.group(2) + ("%.6E" % value)

    pattern = re.compile(r"(?m)^(?=set_layer_rc\s+-layer\s+(%s)\s)(.*?-capacitance\s+)([-+\d.eE]+)"
                         % "|".join(SCALED_LAYERS))
    result = pattern.sub(scale, text)
    if sorted(found) != sorted(SCALED_LAYERS):
        raise KitError("%s: expected one -capacitance for each of %s, found %s"
                       % (path, ", ".join(SCALED_LAYERS), ", ".join(found) or "none"))
    return result


# output

def write_kit(out, files):
    os.makedirs(out, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".kit_update.", dir=out)
    try:
        for name, content in files.items():
            target = os.path.join(staging, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w", newline="") as handle:
                handle.write(content)
        # replace file by file, so a reader never sees a half-written file
        for name in files:
            target = os.path.join(out, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.replace(os.path.join(staging, name), target)
    finally:
        shutil.rmtree(staging, ignore_errors=True)


def run(arguments):
    kit = os.path.join(arguments.kit_root, "sky130A")
    lib_dir = os.path.join(kit, "libs.ref", LIBRARY, "lib")
    tech_lef = os.path.join(kit, "libs.ref", LIBRARY, "techlef", LIBRARY + "__nom.tlef")
    rules_dir = os.path.join(kit, "libs.tech", "openlane")
    layer_rc = os.path.join(arguments.flow_home, "platforms", "sky130hd", "setRC.tcl")

    # banned cells by rule, the same at every corner
    libraries = {}
    for corner in CORNERS:
        path = os.path.join(lib_dir, "%s__%s.lib" % (LIBRARY, corner))
        text, cells = parse_liberty(path)
        libraries[corner] = (path, text, cells, banned_cells(path, cells))
    rule = libraries[RULE_CORNER][3]
    for path, _, _, other in libraries.values():
        if other != rule:
            raise KitError("%s gives other banned cells than %s: %s" % (
                path, RULE_CORNER, ", ".join(sorted(set(other) ^ set(rule)))))

    table = read_spec_table(arguments.spec)
    problems = compare_with_spec(rule, table)
    if problems:
        raise KitError("banned cells differ from the specification's table:\n  " + "\n  ".join(problems))

    files = {}
    reasons = Counter(reason for _, reason in rule.values())
    banned_lines = ["# banned cells of the late kit update, by rule from %s" % os.path.basename(
        libraries[RULE_CORNER][0]), "# the rule and its table are in the specification, section %s" % SECTION]
    banned_lines += [PREFIX + short for short in sorted(rule)]
    files["banned.txt"] = "\n".join(banned_lines) + "\n"

    # liberty with dont_use marks
    for path, text, cells, _ in libraries.values():
        marked = mark_dont_use(text, cells, rule)
        check_marked(path, marked, text, rule)
        files[os.path.join("lib", os.path.basename(path))] = marked

    # extraction rules and layer rc
    layers = routing_layers(tech_lef)
    rule_counts = {}
    for corner in RC_CORNERS:
        name = "rules.openrcx.sky130A.%s.calibre" % corner
        files[os.path.join("rcx", name)], rule_counts[name] = scale_rules(os.path.join(rules_dir, name), layers)
    files["setRC.tcl"] = scale_layer_rc(layer_rc)

    summary = ["late kit update from %s" % arguments.kit_root, ""]
    summary.append("banned cells: %d" % len(rule))
    summary += ["  %-18s %d" % (reason, reasons[reason]) for reason in REASONS]
    summary.append("")
    numbers = [str(index + 1) for index, (name, _) in enumerate(layers) if name in SCALED_LAYERS]
    summary.append("capacitance times %g on %s (Metal %s of the extraction rules)"
                   % (CAP_SCALE, ", ".join(SCALED_LAYERS), ", ".join(numbers)))
    for name, counts in rule_counts.items():
        summary.append("  %s: %d tables, %d rows scaled, %d rows kept"
                       % (name, counts["tables"], counts["rows scaled"], counts["rows kept"]))
    summary.append("")
    summary.append("files:")
    summary += ["  %s" % name for name in sorted(files)] + ["  kit.txt"]
    files["kit.txt"] = "\n".join(summary) + "\n"
    write_kit(arguments.out, files)
    return files["kit.txt"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "kit"))
    parser.add_argument("--kit-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--spec", default=SPEC)
    arguments = parser.parse_args()
    if not arguments.kit_root:
        parser.error("no --kit-root and PDK_ROOT is not set")
    if not arguments.flow_home:
        parser.error("no --flow-home and FLOW_HOME is not set")
    try:
        summary = run(arguments)
    except KitError as error:
        print("kit update: FAIL: %s" % error, file=sys.stderr)
        return 1
    sys.stdout.write(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
