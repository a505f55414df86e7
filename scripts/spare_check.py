#!/usr/bin/env python3
"""The spare cells' own checks on DEF files: count, distance, ties, flops, changes and the spare list."""

import argparse
import csv
import math
import os
import re
import statistics
import sys
from collections import Counter, OrderedDict, defaultdict

from eco_check import DefError, read_banned, read_def, short_name, tokens_of

PREFIX = "sky130_fd_sc_hd__"
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd",
                       "lef", "sky130_fd_sc_hd.lef")
TIE_MASTER = PREFIX + "conb_1"

SPARE_NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9_]+?)_(\d+)$")
TIE_NAME = re.compile(r"^spare_g(\d{3})_(tie|flop_tie)$")
TIES = ("tie", "flop_tie")
PHYSICAL = re.compile(r"^(fill|decap)_\d+$")
TAP = "tapvpwrvgnd_1"
FLOP = re.compile(r"^(df|edf|sdf|sedf)[a-z]*_\d+$")
SCAN_FLOP = re.compile(r"^(sdf|sedf)[a-z]*_\d+$")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkinv|clkinvlp|buf|inv)_\d+$")
INVERTER = re.compile(r"^(clkinv|clkinvlp|inv)_\d+$")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")
CLOCK_PORT = "clk"
ROTATED = ("E", "W", "FE", "FW")


def clean(name):
    return name.replace("\\", "")


def listed(faults, limit):
    for fault in faults[:limit]:
        print("  " + fault)
    if len(faults) > limit:
        print("  (%d more not listed)" % (len(faults) - limit))


def verdict(command, faults, what="faults"):
    print("%s: %s" % (command, "FAIL, %d %s" % (len(faults), what) if faults else "PASS"))
    return 1 if faults else 0


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise DefError("cannot read %s: %s" % (path, error.strerror))
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[name] = {"width": float(size.group(1)) if size else None,
                             "height": float(size.group(2)) if size else None, "pins": pins}
            found += 1
        if not found:
            raise DefError("%s: no MACRO found" % path)
    return masters


def cell_view(lefs, master):
    view = lefs.get(master)
    if view is None or view["width"] is None:
        raise DefError("cell %s is not in the LEF files (or has no SIZE)" % master)
    return view


def signal_pins(lefs, master, direction):
    return [pin for pin, (pin_direction, use) in cell_view(lefs, master)["pins"].items()
            if pin_direction == direction and use not in ("POWER", "GROUND")]


# nets

def read_nets(path):
    """Connections of each net, as (instance, pin), with PIN for a port of the block."""
    nets = OrderedDict()
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        number = 0
        declared = None
        for line in handle:
            number += 1
            header = line.startswith("NETS") and re.match(r"NETS\s+(\d+)\s*;", line)
            if header:
                declared = int(header.group(1))
                break
        if declared is None:
            raise DefError("%s: no NETS section" % path)

        name = None
        routing = False
        pending = []
        start = number
        for line in handle:
            number += 1
            stripped = line.strip()
            if name is None:
                if not stripped or stripped.startswith("#"):
                    continue
                if re.fullmatch(r"END\s+NETS", stripped):
                    break
                if not stripped.startswith("- "):
                    raise DefError("%s:%d: unparsed line in NETS: %s" % (path, number, stripped))
                tokens = tokens_of(line, path, number)
                if len(tokens) < 2 or tokens[1] in (";", "(", ")", "+"):
                    raise DefError("%s:%d: net without a name" % (path, number))
                name = tokens[1]
                if name in nets:
                    raise DefError("%s:%d: net %s appears twice" % (path, number, name))
                nets[name] = []
                routing = False
                pending = []
                start = number
                tokens = tokens[2:]
            elif routing:
                # routing is skipped, only its lines' shape and the end of the entry are checked
                if not stripped.startswith(("+", "NEW", "(")) and stripped:
                    raise DefError("%s:%d: unparsed line in net %s: %s" % (path, number, name, stripped))
                if stripped.endswith(";"):
                    name = None
                continue
            else:
                tokens = tokens_of(line, path, number)

            for token in tokens:
                if routing:
                    if token == ";":
                        name = None
                    continue
                if pending or token == "(":
                    pending.append(token)
                    if token == ")":
                        inside = [part for part in pending[1:-1] if part not in ("+", "SYNTHESIZED")]
                        if len(inside) != 2:
                            raise DefError("%s:%d: unparsed connection %s in net %s"
                                           % (path, start, " ".join(pending), name))
                        nets[name].append((inside[0], inside[1]))
                        pending = []
                elif token == "+":
                    routing = True
                elif token == ";":
                    name = None
                    break
                else:
                    raise DefError("%s:%d: unparsed token %s in net %s" % (path, number, token, name))
        else:
            raise DefError("%s: NETS section is not closed" % path)
    if name is not None:
        raise DefError("%s:%d: net %s is not closed" % (path, start, name))
    if len(nets) != declared:
        raise DefError("%s: NETS says %d entries, %d were read" % (path, declared, len(nets)))
    if not nets:
        raise DefError("%s: no nets" % path)
    return nets


def pin_nets(nets):
    found = {}
    for net, connections in nets.items():
        for connection in connections:
            found[connection] = net
    return found


def port_direction(design, port):
    tokens = design.pins.get(port, ())
    for index, token in enumerate(tokens[:-1]):
        if token == "DIRECTION":
            return tokens[index + 1]
    return None


def driver_of(design, lefs, nets, net):
    """The (instance, pin) driving a net, PIN for an input port, None when undriven."""
    drivers = []
    for instance, pin in nets.get(net, ()):
        if instance == "PIN":
            if port_direction(design, pin) in ("INPUT", "INOUT"):
                drivers.append((instance, pin))
            continue
        component = design.components.get(instance)
        if component is None:
            raise DefError("net %s reaches instance %s, which is not a component" % (net, instance))
        view = lefs.get(component["master"])
        if view and view["pins"].get(pin, ("", ""))[0] in ("OUTPUT", "INOUT"):
            drivers.append((instance, pin))
    if len(drivers) > 1:
        raise DefError("net %s has %d drivers: %s" % (net, len(drivers), " ".join("%s/%s" % d for d in drivers)))
    return drivers[0] if drivers else None


# spares

class Spares:
    def __init__(self, design):
        self.groups = defaultdict(lambda: {"tie": None, "flop_tie": None, "cells": []})
        self.faults = []
        for name, component in design.components.items():
            if not name.startswith("spare_"):
                continue
            tie = TIE_NAME.match(name)
            spare = SPARE_NAME.match(name)
            if tie:
                self.groups[tie.group(1)][tie.group(2)] = name
            elif spare:
                group, cell, index = spare.groups()
                self.groups[group]["cells"].append((name, cell, int(index)))
                if short_name(component["master"]) != cell or not component["master"].startswith(PREFIX):
                    self.faults.append("%s is named for %s but is %s" % (name, cell, component["master"]))
            else:
                self.faults.append("%s is named like a spare but not as spare_g<NNN>_<cell>_<k>, spare_g<NNN>_tie "
                                   "or spare_g<NNN>_flop_tie" % name)
        self.groups = OrderedDict(sorted(self.groups.items()))

    def require(self, path):
        if not self.groups:
            raise DefError("%s: no spare groups (no instance named spare_g<NNN>_...)" % path)

    def cells(self):
        return [(group, name, cell) for group, entry in self.groups.items() for name, cell, _ in entry["cells"]]

    def members(self, group, flops=True):
        entry = self.groups[group]
        ties = [entry[kind] for kind in (TIES if flops else ("tie",)) if entry[kind]]
        return ties + [name for name, cell, _ in entry["cells"] if flops or not FLOP.match(cell)]

    def span(self):
        return "g%s to g%s" % (next(iter(self.groups)), next(reversed(self.groups)))


def read_mix(path):
    mix = OrderedDict()
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2 or not re.fullmatch(r"[a-z0-9_]+_\d+", fields[0]) or not re.fullmatch(r"[1-9]\d*", fields[1]):
                raise DefError("%s:%d: not 'cell count': %s" % (path, number, line.strip()))
            if fields[0] in mix:
                raise DefError("%s:%d: %s listed twice" % (path, number, fields[0]))
            mix[fields[0]] = int(fields[1])
    if not mix:
        raise DefError("%s: no cells" % path)
    return mix


def box_of(component, view, dbu):
    width, height = view["width"], view["height"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return x, y, x + width, y + height


def centre(component, view, dbu):
    left, bottom, right, top = box_of(component, view, dbu)
    return (left + right) / 2, (bottom + top) / 2


# the flop pair and its tie cell stand beside a clock leaf, away from the
# group, so they are left out of its location
def group_locations(design, lefs, spares):
    locations = OrderedDict()
    for group in spares.groups:
        boxes = []
        for name in spares.members(group, flops=False):
            component = design.components[name]
            if component["x"] is None:
                raise DefError("spare %s is not placed" % name)
            boxes.append(box_of(component, cell_view(lefs, component["master"]), design.dbu))
        if not boxes:
            raise DefError("group g%s has no cell other than its flops" % group)
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        locations[group] = ((left + right) / 2, (bottom + top) / 2)
    return locations


def read_chains(path):
    members = {}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not fields[0].isdigit():
                raise DefError("%s:%d: not 'index member ...'" % (path, number))
            for member in fields[1:]:
                members[member] = int(fields[0])
    if not members:
        raise DefError("%s: no chain members" % path)
    return members


# subcommands

def check_count(arguments):
    design = read_def(arguments.def_file)
    mix = read_mix(arguments.mix)
    banned = read_banned(arguments.banned)
    spares = Spares(design)
    spares.require(design.path)
    faults = list(spares.faults)

    for cell in mix:
        if PREFIX + cell in banned:
            faults.append("the mix names %s, a banned cell" % cell)
    totals = Counter()
    ties = Counter()
    for group, entry in spares.groups.items():
        for kind in TIES:
            if entry[kind] is None:
                faults.append("group g%s has no tie cell spare_g%s_%s" % (group, group, kind))
                continue
            ties[kind] += 1
            master = design.components[entry[kind]]["master"]
            if master != TIE_MASTER:
                faults.append("%s is %s, not %s" % (entry[kind], master, TIE_MASTER))
        found = Counter(cell for _, cell, _ in entry["cells"])
        totals.update(found)
        for cell in sorted(set(mix) | set(found)):
            if found[cell] != mix.get(cell, 0):
                faults.append("group g%s holds %d %s, the mix %d" % (group, found[cell], cell, mix.get(cell, 0)))
        for name, cell, index in entry["cells"]:
            if index >= mix.get(cell, 0):
                faults.append("%s: index %d beyond the mix's %d %s" % (name, index, mix.get(cell, 0), cell))
    for group, name, cell in spares.cells():
        master = design.components[name]["master"]
        if master in banned:
            faults.append("%s is of the banned cell %s" % (name, master))

    groups = len(spares.groups)
    print("count: %d groups (%s) in %s, %d spares and %d tie cells" % (
        groups, spares.span(), design.path, sum(totals.values()), sum(ties.values())))
    print("  %-18s %9s %7s" % ("cell", "per group", "total"))
    for cell in list(mix) + sorted(set(totals) - set(mix)):
        print("  %-18s %9s %7d" % (cell, mix.get(cell, "-"), totals[cell]))
    print("  %-18s %9d %7d" % ("all spares", sum(mix.values()), sum(totals.values())))
    print("  %-18s %9d %7d" % ("conb_1 (tie)", 1, ties["tie"]))
    print("  %-18s %9d %7d" % ("conb_1 (flop tie)", 1, ties["flop_tie"]))
    listed(faults, arguments.max_list)
    return verdict("count", faults)


def check_distance(arguments):
    design = read_def(arguments.def_file)
    lefs = read_lefs(arguments.lef)
    spares = Spares(design)
    spares.require(design.path)
    if spares.faults:
        listed(spares.faults, arguments.max_list)
        return verdict("distance", spares.faults)
    locations = list(group_locations(design, lefs, spares).items())

    cells = []
    for name, component in design.components.items():
        master = component["master"]
        if not master.startswith(PREFIX) or name.startswith("spare_"):
            continue
        cell = short_name(master)
        if PHYSICAL.match(cell) or cell == TAP:
            continue
        if component["x"] is None:
            raise DefError("logic cell %s is not placed" % name)
        cells.append((name, centre(component, cell_view(lefs, master), design.dbu)))
    if not cells:
        raise DefError("%s: no logic cells" % design.path)

    # groups by squares of the limit's size: a group k squares away is at least (k - 1) squares off
    size = max(arguments.max, 1.0)
    squares = defaultdict(list)
    for group, (gx, gy) in locations:
        squares[(int(gx // size), int(gy // size))].append((gx, gy, group))
    reach = max(max(abs(i), abs(j)) for i, j in squares) + 2

    beyond = []
    worst = (-1.0, None, None, None)
    for name, (x, y) in cells:
        column, row = int(x // size), int(y // size)
        best = (math.inf, None)
        for ring in range(reach + max(abs(column), abs(row))):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for gx, gy, group in squares.get((i, j), ()):
                        best = min(best, (math.hypot(x - gx, y - gy), group))
            if best[0] <= ring * size:
                break
        distance, group = best
        if distance > worst[0]:
            worst = (distance, name, (x, y), group)
        if distance > arguments.max:
            beyond.append((distance, name, group))

    distance, name, (x, y), group = worst
    print("distance: %d logic cells and %d spare groups in %s" % (len(cells), len(locations), design.path))
    print("  largest distance %.1f um, from %s at (%.1f, %.1f) to group g%s at (%.1f, %.1f)" % (
        distance, name, x, y, group, *dict(locations)[group]))
    print("  cells beyond %.0f um: %d" % (arguments.max, len(beyond)))
    beyond.sort(reverse=True)
    listed(["%s %.1f um from group g%s" % (name, distance, group) for distance, name, group in beyond],
           arguments.max_list)
    return verdict("distance", beyond, "cells beyond the limit")


def check_ties(arguments):
    design = read_def(arguments.def_file)
    lefs = read_lefs(arguments.lef)
    nets = read_nets(arguments.def_file)
    net_of = pin_nets(nets)
    spares = Spares(design)
    spares.require(design.path)
    faults = list(spares.faults)
    tied = Counter()
    outputs = Counter()
    clocks = 0

    for group, entry in spares.groups.items():
        tie_nets = {kind: ("spare_g%s_%s_lo" % (group, kind), "spare_g%s_%s_hi" % (group, kind)) for kind in TIES}
        allowed = {}
        for kind in TIES:
            tie = entry[kind]
            if tie is None:
                faults.append("group g%s has no tie cell spare_g%s_%s" % (group, group, kind))
                continue
            for pin, net in zip(("LO", "HI"), tie_nets[kind]):
                actual = net_of.get((tie, pin))
                if actual != net:
                    faults.append("%s %s is on %s, not %s" % (tie, pin, actual or "no net", net))
                allowed[(tie, pin)] = net

        for name, cell, _ in entry["cells"]:
            master = design.components[name]["master"]
            flop = FLOP.match(short_name(master))
            low, high = tie_nets["flop_tie" if flop else "tie"]
            for pin in signal_pins(lefs, master, "INPUT"):
                if flop and pin == "CLK":
                    clocks += 1
                    continue
                wanted = high if flop and pin == "RESET_B" else low
                allowed[(name, pin)] = wanted
                actual = net_of.get((name, pin))
                if actual != wanted:
                    faults.append("%s %s is on %s, not %s" % (name, pin, actual or "no net", wanted))
                else:
                    tied[("flop " if flop else "logic ") + ("high" if wanted == high else "low")] += 1
            for pin in signal_pins(lefs, master, "OUTPUT"):
                net = net_of.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    others = [connection for connection in nets[net] if connection != (name, pin)]
                    faults.append("%s %s drives net %s with %d other pins (%s %s)" % (
                        name, pin, net, len(others), *others[0]))
                    outputs["connected"] += 1
                else:
                    outputs["open"] += 1

        for net in [net for kind in TIES for net in tie_nets[kind]]:
            if net not in nets:
                faults.append("group g%s has no net %s" % (group, net))
                continue
            for connection in nets[net]:
                if allowed.get(connection) != net:
                    faults.append("net %s reaches %s %s, which is not one of its tie's pins" % (net, *connection))

    print("ties: %d groups, %d spares in %s" % (len(spares.groups), len(spares.cells()), design.path))
    print("  logic inputs tied: %d low, %d high; flop inputs tied: %d low, %d high" % (
        tied["logic low"], tied["logic high"], tied["flop low"], tied["flop high"]))
    print("  outputs open: %d of %d; flop clock pins left to the flop check: %d" % (
        outputs["open"], sum(outputs.values()), clocks))
    listed(faults, arguments.max_list)
    return verdict("ties", faults)


def check_flops(arguments):
    design = read_def(arguments.def_file)
    lefs = read_lefs(arguments.lef)
    nets = read_nets(arguments.def_file)
    net_of = pin_nets(nets)
    chains = read_chains(arguments.chains)
    spares = Spares(design)
    spares.require(design.path)
    faults = list(spares.faults)

    flops = [(group, name) for group, name, cell in spares.cells() if FLOP.match(cell)]
    if not flops:
        raise DefError("%s: no spare flops" % design.path)

    def master_of(instance):
        return short_name(design.components[instance]["master"])

    drivers = {}
    buffer_loads = {}

    def driver(net):
        if net not in drivers:
            drivers[net] = driver_of(design, lefs, nets, net)
        return drivers[net]

    def loads(net):
        if net not in buffer_loads:
            buffer_loads[net] = [
                instance for instance, pin in nets[net]
                if instance != "PIN" and CLOCK_BUFFER.match(master_of(instance))
                and cell_view(lefs, design.components[instance]["master"])["pins"].get(pin, ("",))[0] == "INPUT"]
        return buffer_loads[net]

    positions = {}

    def position(instance):
        if instance not in positions:
            component = design.components[instance]
            if component["x"] is None:
                raise DefError("%s is not placed" % instance)
            positions[instance] = centre(component, cell_view(lefs, component["master"]), design.dbu)
        return positions[instance]

    clock_nets = Counter()
    depths = Counter()
    stubs = []
    for group, name in flops:
        cell = master_of(name)
        if not SCAN_FLOP.match(cell):
            faults.append("%s is %s, not a scan flop" % (name, cell))
        if clean(name) in chains:
            faults.append("%s is in scan chain %d" % (name, chains[clean(name)]))

        net = net_of.get((name, "CLK"))
        if net is None:
            faults.append("%s CLK is on no net" % name)
            continue
        if loads(net):
            faults.append("%s CLK is on %s, which feeds clock buffer %s, not a leaf net" % (name, net, loads(net)[0]))
        others = [(instance, pin) for instance, pin in nets[net]
                  if instance != "PIN" and not instance.startswith("spare_")]
        if not any(pin == "CLK" and FLOP.match(master_of(instance)) for instance, pin in others):
            faults.append("%s CLK is on %s, which clocks no flop but spares, not a leaf net" % (name, net))
        clock_nets[net] += 1
        cells = [instance for instance, _ in others if design.components[instance]["master"].startswith(PREFIX)]
        if cells:
            point = position(name)
            nearest = min(cells, key=lambda instance: math.dist(point, position(instance)))
            stubs.append((math.dist(point, position(nearest)), nearest, name, net))

        stages = 0
        inversions = 0
        trace = net
        for _ in range(64):
            source = driver(trace)
            if source is None:
                faults.append("%s CLK: net %s has no driver" % (name, trace))
                break
            instance, pin = source
            if instance == "PIN":
                if pin != CLOCK_PORT:
                    faults.append("%s CLK reaches port %s, not %s" % (name, pin, CLOCK_PORT))
                elif inversions % 2:
                    faults.append("%s CLK reaches %s through %d inverters, an odd number" % (name, pin, inversions))
                else:
                    depths[stages] += 1
                break
            cell = master_of(instance)
            if CLOCK_GATE.match(cell):
                faults.append("%s CLK is behind clock gate %s (%s)" % (name, instance, cell))
                break
            if not CLOCK_BUFFER.match(cell):
                faults.append("%s CLK net %s is driven by %s (%s), not a clock buffer" % (name, trace, instance, cell))
                break
            stages += 1
            inversions += 1 if INVERTER.match(cell) else 0
            trace = net_of.get((instance, "A"))
            if trace is None:
                faults.append("%s CLK: buffer %s has no input net" % (name, instance))
                break
        else:
            faults.append("%s CLK: no port within 64 stages" % name)

    print("flops: %d spare flops in %d groups of %s, %d chain members in %s" % (
        len(flops), len({group for group, _ in flops}), design.path, len(chains), arguments.chains))
    print("  spare flops in a chain: %d" % sum(1 for _, name in flops if clean(name) in chains))
    print("  clock pins on %d nets; stages back to port %s: %s" % (
        len(clock_nets), CLOCK_PORT, ", ".join("%d for %d flops" % item for item in sorted(depths.items())) or "none"))
    sharing = Counter(clock_nets.values())
    print("  spare flops to a clock net: %s" % ", ".join(
        "%d on %d nets" % (count, nets_with) for count, nets_with in sorted(sharing.items())))
    if stubs:
        distance, nearest, name, net = max(stubs)
        print("  spare flop to the nearest cell of its clock net other than a spare, centre to centre:"
              " median %.1f um, largest %.1f um (%s on %s, to %s)" % (
                  statistics.median(stub[0] for stub in stubs), distance, name, net, nearest))
    listed(faults, arguments.max_list)
    return verdict("flops", faults)


def list_changes(arguments):
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    rows = []
    faults = 0
    physical = Counter()

    def is_physical(master):
        return master.startswith(PREFIX) and bool(PHYSICAL.match(short_name(master)))

    for name, component in start.components.items():
        before = component["master"]
        other = final.components.get(name)
        if is_physical(before):
            if other is None:
                physical["removed " + short_name(before)] += 1
            elif other["master"] != before or (other["x"], other["y"]) != (component["x"], component["y"]):
                physical["changed " + short_name(before)] += 1
            continue
        if other is None:
            rows.append((name, before, "", "removed"))
            faults += 1
            continue
        reasons = []
        if other["master"] != before:
            reasons.append("resized" if re.sub(r"_\d+$", "", other["master"]) == re.sub(r"_\d+$", "", before)
                           else "cell changed")
        if (other["x"], other["y"]) != (component["x"], component["y"]):
            reasons.append("moved")
        if other["orient"] != component["orient"]:
            reasons.append("turned")
        if reasons:
            rows.append((name, before, other["master"], ", ".join(reasons)))
            faults += 1

    for name, component in final.components.items():
        if name in start.components:
            continue
        after = component["master"]
        if is_physical(after):
            physical["added " + short_name(after)] += 1
        elif TIE_NAME.match(name):
            rows.append((name, "", after, "spare tie cell added"))
        elif name.startswith("spare_"):
            rows.append((name, "", after, "spare cell added"))
        else:
            rows.append((name, "", after, "added, not a spare"))
            faults += 1

    reasons = Counter(row[3] for row in rows)
    summary = [
        "start %s, %d components" % (start.path, len(start.components)),
        "final %s, %d components" % (final.path, len(final.components)),
    ]
    summary += ["%s: %d" % (reason, count) for reason, count in sorted(reasons.items())] or ["no changed instance"]
    summary.append("fill and decap cells, redone with the fill, are counted here and not listed:")
    summary += ["  %s: %d" % (change, count) for change, count in sorted(physical.items())] or ["  none"]

    try:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell before", "cell after", "reason"])
            writer.writerows(rows)
            for line in summary:
                handle.write("# %s\n" % line)
    except OSError as error:
        raise DefError("cannot write %s: %s" % (arguments.out, error.strerror))
    print("changes: %d rows written to %s" % (len(rows), arguments.out))
    for line in summary:
        print("  " + line)
    listed(["%s %s -> %s: %s" % (name, before or "-", after or "-", reason) for name, before, after, reason in rows
            if not reason.startswith("spare")], arguments.max_list)
    print("changes: %s" % ("FAIL, %d instances other than added spares changed" % faults if faults else "PASS"))
    return 1 if faults else 0


def list_spares(arguments):
    design = read_def(arguments.def_file)
    spares = Spares(design)
    spares.require(design.path)
    if spares.faults:
        listed(spares.faults, arguments.max_list)
        return verdict("list", spares.faults)
    rows = []
    for group in spares.groups:
        for name in spares.members(group):
            component = design.components[name]
            if component["x"] is None:
                raise DefError("spare %s is not placed" % name)
            rows.append((name, component["master"], "%.3f" % (component["x"] / design.dbu),
                         "%.3f" % (component["y"] / design.dbu), "g" + group))
    try:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "x um", "y um", "group"])
            writer.writerows(rows)
    except OSError as error:
        raise DefError("cannot write %s: %s" % (arguments.out, error.strerror))
    print("list: %d spares and tie cells of %d groups written to %s" % (len(rows), len(spares.groups), arguments.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, text, lef=False):
        sub = commands.add_parser(name, help=text)
        if name != "changes":
            sub.add_argument("--def", dest="def_file", required=True)
        if lef:
            sub.add_argument("--lef", action="append", help="cell LEF (default: the kit's %s)" % KIT_LEF)
        sub.add_argument("--max-list", type=int, default=40)
        return sub

    count = command("count", "every group holds the mix and its two tie cells, no banned cell")
    count.add_argument("--mix", required=True)
    count.add_argument("--banned", required=True)
    distance = command("distance", "every logic cell lies near a spare group", lef=True)
    distance.add_argument("--max", type=float, default=150.0, help="limit in um (default 150)")
    command("ties", "spare inputs on their group's tie nets, outputs open", lef=True)
    flops = command("flops", "spare flops outside the chains, clocked from leaves of the core tree", lef=True)
    flops.add_argument("--chains", required=True)
    changes = command("changes", "only spares added against the start layout; write the changed instances")
    changes.add_argument("--start", required=True)
    changes.add_argument("--final", required=True)
    changes.add_argument("--out", required=True)
    spare_list = command("list", "write the spare list")
    spare_list.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if getattr(arguments, "lef", False) is None:
        arguments.lef = [KIT_LEF]
    run = {"count": check_count, "distance": check_distance, "ties": check_ties, "flops": check_flops,
           "changes": list_changes, "list": list_spares}[arguments.command]
    try:
        return run(arguments)
    except DefError as error:
        print("%s: FAIL: %s" % (arguments.command, error), file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
