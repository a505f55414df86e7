#!/usr/bin/env python3
"""Hold a placed DEF of genoa_lre to its floorplan, pin and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETUP = os.path.join(ROOT, "flow", "genoa_lre", "setup.tcl")
CHECKS = ["die", "utilisation", "macros", "pin_sides", "keepouts", "ports", "layers", "scan"]

SETTINGS = [
    "build_dir", "tech_lef", "cell_lef", "sram_lefs", "site_width", "row_height",
    "die_width", "die_height", "core_utilisation", "core_aspect", "macro_row_south", "macro_row_north",
    "edge_channel", "macro_gap", "side_channel_min", "macro_top_grid", "macro_top_offset",
    "macro_top_tolerance", "macro_halo", "pins_corner", "pins_west", "pins_north",
    "pins_east", "pins_scan_control", "pin_layer_side", "pin_layers_top", "corner_pin_offset",
    "signal_layers", "top_signal_layer", "power_net", "ground_net", "scan_enable_port",
]
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
OPPOSITE = {"N": "S", "S": "N", "E": "W", "W": "E"}


def read_settings(path):
    env = dict(os.environ)
    for name in ("PDK_ROOT", "FLOW_HOME"):
        env.setdefault(name, "")
    script = "source {%s}\n" % path
    script += "foreach name {%s} { puts \"$name\\t[list {*}[set $name]]\" }\n" % " ".join(SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit("settings: %s" % result.stderr.strip())
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def number(settings, name):
    return float(settings[name][0])


def clean(name):
    return name.replace("\\", "")


# LEF

def read_lef(path, macros):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
            pin_body = pin.group(2)
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "rect": tuple(float(v) for v in rect.groups()) if rect else None,
            }
        macros[name] = {
            "width": float(size.group(1)) if size else 0.0,
            "height": float(size.group(2)) if size else 0.0,
            "class": kind.group(1).strip() if kind else "",
            "pins": pins,
        }


# DEF

def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale))
    design["rows"] = rows

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        fields = item.lstrip("- ").split()
        if len(fields) < 2:
            continue
        entry = {"master": fields[1], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if place:
            entry["status"] = place.group(1)
            entry["x"] = int(place.group(2)) / scale
            entry["y"] = int(place.group(3)) / scale
            entry["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        if halo:
            entry["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[clean(fields[0])] = entry
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        fields = item.lstrip("- ").split()
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (int(v) for v in port.groups()[1:])
            ports.append((layer, (x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale))
        pins[clean(fields[0])] = {
            "net": clean(net.group(1)) if net else clean(fields[0]),
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(set)
    for item in statements(section(text, "NETS")):
        head = item.lstrip("- ")
        name = clean(head.split()[0])
        connections = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = [(inst, pin) for inst, pin in connections if not re.match(r"^-?\d+$", inst)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", head):
            routed_layers[name].add(layer)
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    blockages = []
    for item in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" not in item:
            continue
        soft = "+ SOFT" in item
        partial = re.search(r"\+ PARTIAL ([\d.]+)", item)
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            box = tuple(int(v) / scale for v in rect.groups())
            blockages.append({"box": box, "soft": soft, "partial": float(partial.group(1)) if partial else None})
    design["blockages"] = blockages
    return design


def core_box(design, row_height):
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


# geometry of macros

def oriented_box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(rect, macro, orient):
    x1, y1, x2, y2 = rect
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    distance = {"W": cx, "E": macro["width"] - cx, "S": cy, "N": macro["height"] - cy}
    side = min(distance, key=distance.get)
    if orient in ("FS", "S"):
        side = {"N": "S", "S": "N"}.get(side, side)
    if orient in ("FN", "S"):
        side = {"E": "W", "W": "E"}.get(side, side)
    return side


def pin_y_in_die(rect, macro, component):
    cy = (rect[1] + rect[3]) / 2
    if component["orient"] in ("FS", "S"):
        cy = macro["height"] - cy
    return component["y"] + cy


def match_row(components, patterns):
    found = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        matches = [name for name, entry in components.items()
                   if regex.match(name) and entry["master"].startswith("sky130_sram_")]
        found.append((pattern, matches))
    return found


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, ok, text):
        print("%-12s %s  %s" % (check, "pass" if ok else "FAIL", text))
        if not ok:
            self.failures += 1


# checks

def check_die(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    ratio = (x2 - x1) / (y2 - y1)
    target = number(settings, "core_aspect")
    width = number(settings, "die_width")
    height = number(settings, "die_height")
    fixed = abs(x2 - x1 - width) < 0.005 and abs(y2 - y1 - height) < 0.005 and x1 == 0 and y1 == 0
    report.result("die", fixed and abs(ratio - target) <= 0.01 * target,
                  "%.2f x %.2f um, aspect %.4f (outline fixed at %.2f x %.2f, aspect %.2f within 1%%)"
                  % (x2 - x1, y2 - y1, ratio, width, height, target))


def check_utilisation(design, settings, lefs, report):
    core = core_box(design, number(settings, "row_height"))
    if core is None:
        report.result("utilisation", False, "no rows in the DEF")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    missing = set()
    for entry in design["components"].values():
        master = lefs.get(entry["master"])
        if master is None:
            missing.add(entry["master"])
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] != "CORE SPACER" and "decap" not in entry["master"]:
            cells += area
    if missing:
        report.result("utilisation", False, "masters not in the LEFs: %s" % " ".join(sorted(missing)[:5]))
        return
    share = 100.0 * (cells + macros) / core_area
    target = 100.0 * number(settings, "core_utilisation")
    report.result("utilisation", abs(share - target) <= 1.0,
                  "%.2f%% (cells %.0f um2 with taps, macros %.0f um2, core %.0f um2; target %.0f%% within 1 point)"
                  % (share, cells, macros, core_area, target))


def row_layout(design, settings):
    return {row: match_row(design["components"], settings["macro_row_" + row]) for row in ("south", "north")}


def check_macros(design, settings, lefs, report):
    core = core_box(design, number(settings, "row_height"))
    if core is None:
        report.result("macros", False, "no rows in the DEF")
        return
    components = design["components"]
    site, row_height = number(settings, "site_width"), number(settings, "row_height")
    grid, offset = number(settings, "macro_top_grid"), number(settings, "macro_top_offset")
    tolerance = number(settings, "macro_top_tolerance")
    edge, gap, side = number(settings, "edge_channel"), number(settings, "macro_gap"), number(settings, "side_channel_min")
    expected_orient = {"south": "N", "north": "FS"}
    placed = set()
    for row, entries in row_layout(design, settings).items():
        boxes = []
        for pattern, matches in entries:
            if len(matches) != 1:
                report.result("macros", False, "%s row: pattern %s matches %d macros" % (row, pattern, len(matches)))
                continue
            name = matches[0]
            placed.add(name)
            component = components[name]
            macro = lefs.get(component["master"])
            if macro is None or component["x"] is None:
                report.result("macros", False, "%s: not placed or no LEF" % name)
                continue
            box = oriented_box(component, macro)
            boxes.append((name, box))
            problems = []
            if component["status"] != "FIXED":
                problems.append("status %s" % component["status"])
            if component["orient"] != expected_orient[row]:
                problems.append("orientation %s, wanted %s" % (component["orient"], expected_orient[row]))
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                problems.append("outside the core")
            steps_x = (box[0] - core[0]) / site
            steps_y = (box[1] - core[1]) / row_height
            if abs(steps_x - round(steps_x)) > 1e-3 or abs(steps_y - round(steps_y)) > 1e-3:
                problems.append("off the placement grid")
            rest = math.fmod(box[3], grid)
            if abs(rest - offset) > tolerance + 1e-6:
                problems.append("top edge %.3f is %.3f above a multiple of %.1f" % (box[3], rest, grid))
            if row == "south" and box[1] - core[1] < edge - 1e-6:
                problems.append("edge channel %.1f under %.1f" % (box[1] - core[1], edge))
            if row == "north" and core[3] - box[3] < edge - 1e-6:
                problems.append("edge channel %.1f under %.1f" % (core[3] - box[3], edge))
            middle = (core[1] + core[3]) / 2
            if (row == "south") != (box[3] < middle):
                problems.append("not in the %s half" % row)
            report.result("macros", not problems, "%-5s %-48s %-2s (%.2f, %.2f) %s"
                          % (row, name, component["orient"], box[0], box[1], "; ".join(problems)))
        ordered = [box for _, box in boxes]
        for left, right in zip(ordered, ordered[1:]):
            if right[0] - left[2] < gap - 1e-6:
                report.result("macros", False, "%s row: %.2f um between macros, under %.1f" % (row, right[0] - left[2], gap))
        if ordered:
            west, east = ordered[0][0] - core[0], core[2] - ordered[-1][2]
            report.result("macros", min(west, east) >= side - 1e-6,
                          "%s row: side channels %.2f and %.2f um (at least %.1f), in data-flow order" % (row, west, east, side))
    others = [name for name, entry in components.items()
              if entry["master"].startswith("sky130_sram_") and name not in placed]
    report.result("macros", not others, "macros outside the rows: %s" % (" ".join(others) or "none"))


def used_pins(design):
    used = defaultdict(set)
    for connections in design["nets"].values():
        for inst, pin in connections:
            used[inst].add(pin)
    return used


def check_pin_sides(design, settings, lefs, report):
    components = design["components"]
    used = used_pins(design)
    band = {"south": "N", "north": "S"}
    for row, entries in row_layout(design, settings).items():
        for pattern, matches in entries:
            for name in matches:
                component = components[name]
                macro = lefs.get(component["master"])
                if macro is None or component["orient"] is None:
                    report.result("pin_sides", False, "%s: not placed or no LEF" % name)
                    continue
                sides = defaultdict(list)
                problems = []
                box = oriented_box(component, macro)
                centre_y = (box[1] + box[3]) / 2
                for pin in sorted(used[name]):
                    info = macro["pins"].get(pin)
                    if info is None or info["rect"] is None or info["use"] in ("POWER", "GROUND"):
                        continue
                    side = pin_side(info["rect"], macro, component["orient"])
                    base = re.sub(r"\[\d+\]$", "", pin)
                    sides[(base, side)].append(pin)
                    if base == "dout1" and side != band[row]:
                        problems.append("%s faces %s, not the band" % (pin, side))
                    if base in ("din0", "dout0", "wmask0") and side != OPPOSITE[band[row]]:
                        problems.append("%s faces %s, not the core edge" % (pin, side))
                    if base == "clk0":
                        outer = pin_y_in_die(info["rect"], macro, component) < centre_y
                        if outer != (row == "south"):
                            problems.append("clk0 is not at the outer corner")
                summary = " ".join("%s:%s=%d" % (base, side, len(pins)) for (base, side), pins in sorted(sides.items()))
                report.result("pin_sides", not problems, "%-48s %s %s%s" % (name, component["orient"], summary,
                              ("  " + "; ".join(problems)) if problems else ""))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(design, settings, lefs, report):
    components = design["components"]
    halo = number(settings, "macro_halo")
    layout = row_layout(design, settings)
    row_height = number(settings, "row_height")
    for row, entries in layout.items():
        boxes = []
        for pattern, matches in entries:
            for name in matches:
                component = components[name]
                macro = lefs.get(component["master"])
                if macro is None or component["x"] is None:
                    continue
                box = oriented_box(component, macro)
                boxes.append(box)
                ok = component["halo"] is not None and min(component["halo"]) >= halo - 1e-6
                kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                intruders = [r for r in design["rows"] if overlaps((r[0], r[1], r[2], r[1] + row_height), kept)]
                report.result("keepouts", ok and not intruders, "%-48s halo %s, %d rows inside it"
                              % (name, component["halo"], len(intruders)))
        for left, right in zip(boxes, boxes[1:]):
            channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            covered = [b for b in design["blockages"] if b["soft"] and overlaps(b["box"], channel)]
            report.result("keepouts", bool(covered), "%s row: channel x %.1f to %.1f, %d soft blockages"
                          % (row, channel[0], channel[2], len(covered)))


def port_names(settings, key, design):
    names = []
    for base in settings[key]:
        bits = []
        for name in design["pins"]:
            if name == base:
                bits.append((-1, name))
            else:
                match = re.match(r"^(.*)\[(\d+)\]$", name)
                if match and match.group(1) == base:
                    bits.append((int(match.group(2)), name))
        names.extend(name for _, name in sorted(bits))
        if not bits:
            names.append(base)
    return names


def check_ports(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    core = core_box(design, number(settings, "row_height")) or design["die"]
    edges = {}
    for name in port_names(settings, "pins_corner", design):
        edges[name] = "corner"
    for key, edge in (("pins_west", "west"), ("pins_north", "north"), ("pins_east", "east"),
                      ("pins_scan_control", "south")):
        for name in port_names(settings, key, design):
            edges[name] = edge
    for name in design["pins"]:
        if re.match(r"^scan_(in|out)\[\d+\]$", name):
            edges[name] = "south"
    corner_reach = number(settings, "edge_channel") + number(settings, "corner_pin_offset")
    misplaced = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edges.get(name)
        if edge is None:
            misplaced.append("%s has no edge in the settings" % name)
            continue
        if not pin["ports"]:
            misplaced.append("%s is not placed" % name)
            continue
        layer, x, y = pin["ports"][0]
        distance = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        nearest = min(distance, key=distance.get)
        wanted = "west" if edge == "corner" else edge
        if nearest != wanted:
            misplaced.append("%s is on the %s edge, wanted %s" % (name, nearest, edge))
        if edge == "corner" and y - core[1] > corner_reach:
            misplaced.append("%s stands %.1f um up the west edge" % (name, y - core[1]))
        if layer not in SIGNAL_LAYERS:
            misplaced.append("%s is on %s" % (name, layer))
        counts[edge] += 1
    missing = [name for name in edges if name not in design["pins"]]
    report.result("ports", not misplaced and not missing, "%s%s%s" % (
        ", ".join("%s %d" % item for item in sorted(counts.items())),
        ("; " + "; ".join(misplaced[:10])) if misplaced else "",
        ("; missing " + " ".join(missing[:10])) if missing else ""))


def check_layers(design, settings, report):
    top = settings["top_signal_layer"][0]
    span = settings["signal_layers"][0].split("-")
    problems = []
    if top != "met4" or span[-1] != "met4":
        problems.append("signal layers %s, top %s" % (settings["signal_layers"][0], top))
    supplies = {settings["power_net"][0], settings["ground_net"][0]}
    for net, layers in design["routed_layers"].items():
        above = layers - set(SIGNAL_LAYERS)
        if net not in supplies and above:
            problems.append("%s routed on %s" % (net, " ".join(sorted(above))))
    report.result("layers", not problems, "signals on %s%s" % (
        settings["signal_layers"][0], ("; " + "; ".join(problems[:10])) if problems else ""))


def check_scan(design, lefs, chain_file, report):
    if not os.path.exists(chain_file):
        report.result("scan", False, "no chain file %s" % chain_file)
        return
    chains = {}
    with open(chain_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                chains[int(fields[0])] = fields[1:]
    scan_inputs = [name for name in design["pins"] if re.match(r"^scan_in\[\d+\]$", name)]
    report.result("scan", len(chains) == 8 and len(scan_inputs) == 8,
                  "%d chains in the file, %d scan inputs" % (len(chains), len(scan_inputs)))
    lengths = [len(members) for members in chains.values()]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.result("scan", spread <= 0.02, "lengths %d to %d (%.2f%% apart, at most 2%%)"
                      % (min(lengths), max(lengths), 100 * spread))

    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER":
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = lefs.get(components.get(inst, {}).get("master", ""), {})
            if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)

    # the cell or port behind a net, through buffers and pairs of inverters.
    # clkdlybuf4s cells are followed too, because the kit update replaced the
    # dlygate hold pads with them
    def source(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                break
            master = components[driver[0]]["master"]
            if re.search(r"__((clk)?inv|bufinv)_", master):
                inverted = not inverted
            elif not re.search(r"__(buf|clkbuf|clkdlybuf4s|dlygate|dlymetal)", master):
                break
            net = pin_net.get((driver[0], "A"))
        return None if inverted else driver

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if "dlclkp" in master:
                net = pin_net.get((source, "CLK"))
            elif re.search(r"__(clk)?(buf|inv|dlygate|dlymetal)", master):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    members = [name for chain in chains.values() for name in chain]
    unknown = [name for name in members if name not in components]
    report.result("scan", not unknown, "%d flops in chains%s" % (
        len(members), ("; not in the DEF: " + " ".join(unknown[:5])) if unknown else ""))
    flop_master = re.compile(r"^sky130_fd_sc_hd__(df|edf|sdf|sedf)[a-z]*_\d+$")
    scan_master = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
    flops = {name: entry["master"] for name, entry in components.items() if flop_master.search(entry["master"])}

    # a spare flop is left out while its outputs are open; once used it must be in a chain
    def unused_spare(name):
        outputs = [pin for pin, info in lefs.get(flops[name], {}).get("pins", {}).items()
                   if info["direction"] == "OUTPUT"]
        return (name.startswith("spare_") and bool(outputs)
                and all(len(design["nets"].get(pin_net.get((name, pin)), [])) <= 1 for pin in outputs))

    spares = {name for name in flops if unused_spare(name)}
    scan_flops = [name for name, master in flops.items() if scan_master.search(master) and name not in spares]
    missing = set(scan_flops) - set(members)
    report.result("scan", not missing, "%d scan flops in the DEF, %d outside every chain%s"
                  % (len(scan_flops), len(missing), ("; " + " ".join(sorted(missing)[:5])) if missing else ""))
    plain = sorted(name for name, master in flops.items() if not scan_master.search(master) and name not in spares)
    report.result("scan", not plain, "%d flops of any master, %d unused spares left out, %d not scan flops%s"
                  % (len(flops), len(spares), len(plain),
                     ("; " + " ".join("%s (%s)" % (name, flops[name]) for name in plain[:5])) if plain else ""))

    ends = []
    for index, chain in sorted(chains.items()):
        if not chain or chain[0] not in components or chain[-1] not in components:
            ends.append("chain %d is empty or unknown" % index)
            continue
        if source(pin_net.get((chain[0], "SCD"))) != ("PIN", "scan_in[%d]" % index):
            ends.append("chain %d does not start at scan_in[%d]" % (index, index))
        if source(design["pins"].get("scan_out[%d]" % index, {}).get("net")) != (chain[-1], "Q"):
            ends.append("chain %d does not end at scan_out[%d]" % (index, index))
    report.result("scan", not ends, "every chain runs from its scan_in to its scan_out%s" % (
        ("; " + "; ".join(ends[:5])) if ends else ""))

    changes = 0
    bad = []
    for index, chain in sorted(chains.items()):
        for previous, flop in zip(chain, chain[1:]):
            if previous not in components or flop not in components:
                continue
            before, after = domain(previous), domain(flop)
            if before is None or after is None:
                bad.append("no clock port found for %s or %s" % (previous, flop))
                continue
            feed = source(pin_net.get((flop, "SCD")))
            if before == after:
                if feed != (previous, "Q"):
                    bad.append("chain %d: %s does not follow %s" % (index, flop, previous))
                continue
            changes += 1
            latch = feed[0] if feed else None
            ok = (latch is not None and latch in components and "dlxtn" in components[latch]["master"]
                  and source(pin_net.get((latch, "D"))) == (previous, "Q"))
            if not ok:
                bad.append("chain %d: %s (%s) to %s (%s) without a lockup latch" % (index, previous, before, flop, after))
    report.result("scan", not bad, "%d domain changes, each behind a lockup latch%s" % (
        changes, ("; " + "; ".join(bad[:5])) if bad else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: the build's place.def)")
    parser.add_argument("--settings", default=SETUP, help="flow settings")
    parser.add_argument("--chains", help="scan chain file (default: the build's scan_chains.txt)")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks to run: %s" % ",".join(CHECKS))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    build_dir = settings["build_dir"][0]
    def_file = args.def_file or os.path.join(build_dir, "place.def")
    chain_file = args.chains or os.path.join(build_dir, "scan_chains.txt")
    chosen = [name.strip() for name in args.only.split(",") if name.strip()]
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        raise SystemExit("unknown checks: %s" % " ".join(unknown))

    lefs = {}
    for path in [settings["tech_lef"][0], settings["cell_lef"][0]] + settings["sram_lefs"]:
        if not os.path.exists(path):
            raise SystemExit("no LEF %s" % path)
        read_lef(path, lefs)
    if not os.path.exists(def_file):
        raise SystemExit("no DEF %s" % def_file)
    design = read_def(def_file)
    print("floorplan check of %s" % def_file)

    report = Report()
    for name in chosen:
        if name == "die":
            check_die(design, settings, report)
        elif name == "utilisation":
            check_utilisation(design, settings, lefs, report)
        elif name == "macros":
            check_macros(design, settings, lefs, report)
        elif name == "pin_sides":
            check_pin_sides(design, settings, lefs, report)
        elif name == "keepouts":
            check_keepouts(design, settings, lefs, report)
        elif name == "ports":
            check_ports(design, settings, report)
        elif name == "layers":
            check_layers(design, settings, report)
        elif name == "scan":
            check_scan(design, lefs, chain_file, report)
    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
