#!/usr/bin/env python3
"""Run the spare-cell checks, the scan check and the fingerprint on copies of the placed DEF with spare groups added."""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
from collections import OrderedDict
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPARE_CHECK = os.path.join(ROOT, "scripts", "spare_check.py")
FLOORPLAN_CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
FINGERPRINT = os.path.join(ROOT, "scripts", "fingerprint.py")
MIX = os.path.join(ROOT, "eco", "spares", "mix.txt")
WORK = os.path.join(ROOT, "build", "tests", "spares")
PREFIX = "sky130_fd_sc_hd__"
DBU = 1000

# the lattice pitch leaves every point within 127 um of a group, and the
# group layout below moves a group's centre by a few um at most
PITCH = 180.0
SLOT = 12.0
ROW_HEIGHT = 2.72
PER_ROW = 6
THREADS = 4

PINS = {
    "inv_2": (["A"], ["Y"]), "inv_4": (["A"], ["Y"]), "buf_4": (["A"], ["X"]),
    "nand2_2": (["A", "B"], ["Y"]), "nor2_2": (["A", "B"], ["Y"]), "and2_2": (["A", "B"], ["X"]),
    "or2_2": (["A", "B"], ["X"]), "xor2_2": (["A", "B"], ["X"]), "mux2_2": (["A0", "A1", "S"], ["X"]),
    "a21oi_2": (["A1", "A2", "B1"], ["Y"]), "o21ai_2": (["A1", "A2", "B1"], ["Y"]),
    "a22oi_2": (["A1", "A2", "B1", "B2"], ["Y"]), "clkdlybuf4s50_2": (["A"], ["X"]), "diode_2": (["DIODE"], []),
    "sdfrtp_1": (["CLK", "D", "RESET_B", "SCD", "SCE"], ["Q"]),
}
NOT_LOGIC = re.compile(r"^%s(fill_\d+|decap_\d+|tapvpwrvgnd_1)$" % PREFIX)
FLOP_LINE = re.compile(r" %s(df|edf|sdf|sedf)[a-z]*_\d+ " % PREFIX)


def fail(message):
    sys.exit("spares test: FAIL: %s" % message)


class Layout:
    """A DEF as its lines, with components and nets by name; SPECIALNETS is left out."""

    def __init__(self, path=None):
        if path is None:
            return
        self.head, self.components, self.middle, self.nets, self.tail = [], OrderedDict(), [], OrderedDict(), []
        part = self.head
        entry = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if part is self.head and re.match(r"COMPONENTS \d+ ;", stripped):
                    part = self.components
                elif part is self.components:
                    if stripped == "END COMPONENTS":
                        part = self.middle
                    elif stripped:
                        self.components[stripped.split()[1]] = line
                    continue
                elif part is self.middle and re.match(r"SPECIALNETS \d+ ;", stripped):
                    part = "special"
                elif part == "special":
                    if stripped == "END SPECIALNETS":
                        part = self.middle
                    continue
                elif part is self.middle and re.match(r"NETS \d+ ;", stripped):
                    part = self.nets
                    continue
                elif part is self.nets:
                    if entry is None and stripped == "END NETS":
                        part = self.tail
                    elif entry is None and stripped:
                        entry = stripped.split()[1]
                        self.nets[entry] = [line]
                        entry = None if stripped.endswith(";") else entry
                    elif entry is not None:
                        self.nets[entry].append(line)
                        entry = None if stripped.endswith(";") else entry
                    continue
                if part in (self.head, self.middle, self.tail):
                    part.append(line)
        if part is not self.tail or not self.components or not self.nets:
            fail("%s: COMPONENTS or NETS not found" % path)

    def copy(self):
        other = Layout()
        other.head, other.middle, other.tail = self.head, self.middle, self.tail
        other.components = OrderedDict(self.components)
        other.nets = OrderedDict((name, list(lines)) for name, lines in self.nets.items())
        return other

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.head)
            handle.write("COMPONENTS %d ;\n" % len(self.components))
            handle.writelines(self.components.values())
            handle.write("END COMPONENTS\n")
            handle.writelines(self.middle)
            handle.write("NETS %d ;\n" % len(self.nets))
            for lines in self.nets.values():
                handle.writelines(lines)
            handle.write("END NETS\n")
            handle.writelines(self.tail)
        return path

    def place(self, name, master, x, y, orient="N"):
        self.components[name] = "    - %s %s + PLACED ( %d %d ) %s ;\n" % (name, master, round(x * DBU), round(y * DBU), orient)

    def net_of(self, instance, pin):
        text = "( %s %s )" % (instance, pin)
        for name, lines in self.nets.items():
            if any(text in line for line in lines):
                return name
        return None

    def disconnect(self, instance, pin):
        name = self.net_of(instance, pin)
        if name is None:
            fail("%s %s is on no net" % (instance, pin))
        pattern = re.compile(r" ?\( %s %s \)" % (re.escape(instance), re.escape(pin)))
        self.nets[name] = [pattern.sub("", line) for line in self.nets[name]]
        return name

    def connect(self, instance, pin, net):
        if self.net_of(instance, pin):
            self.disconnect(instance, pin)
        if net not in self.nets:
            self.nets[net] = ["    - %s + USE SIGNAL ;\n" % net]
        first = self.nets[net][0]
        self.nets[net][0] = first.replace("    - %s " % net, "    - %s ( %s %s ) " % (net, instance, pin), 1)

    def remove(self, name):
        del self.components[name]
        for net, lines in list(self.nets.items()):
            if any("( %s " % name in line for line in lines):
                lines = [re.sub(r" ?\( %s \S+ \)" % re.escape(name), "", line) for line in lines]
                if "(" not in "".join(lines):
                    del self.nets[net]
                else:
                    self.nets[net] = lines


def read_mix():
    mix = []
    with open(MIX) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                if fields[0] not in PINS:
                    fail("no pins known for %s of the mix" % fields[0])
                mix.extend([fields[0]] * int(fields[1]))
    return mix


def position(line):
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    return int(place.group(1)) / DBU, int(place.group(2)) / DBU


def add_spares(layout):
    """Spare groups on a lattice over every logic cell, each with its flop pair beside a sink of clk."""
    points = []
    for line in layout.components.values():
        fields = line.split()
        if fields[2].startswith(PREFIX) and not NOT_LOGIC.match(fields[2]):
            points.append(position(line))
    left, right = min(x for x, _ in points) - 10, max(x for x, _ in points) + 10
    bottom, top = min(y for _, y in points) - 10, max(y for _, y in points) + 10
    columns = int((right - left) // PITCH) + 2
    rows = int((top - bottom) // PITCH) + 2

    # the placed DEF clocks its flops from the port net, so its sinks stand
    # for the free-running leaves
    clock = layout.nets["clk"]
    sinks = [position(layout.components[name]) for line in clock for name in re.findall(r"\( (\S+) CLK \)", line)
             if FLOP_LINE.search(layout.components[name])]
    if not sinks:
        fail("no flop on net clk")

    mix = read_mix()
    groups = OrderedDict()
    for row in range(rows):
        for column in range(columns):
            group = "%03d" % len(groups)
            centre_x, centre_y = left + column * PITCH, bottom + row * PITCH
            groups[group] = (centre_x, centre_y)
            prefix = "spare_g%s_" % group
            cells = [("tie", "conb_1")]
            flops = [("flop_tie", "conb_1")]
            seen = {}
            for cell in mix:
                seen[cell] = seen.get(cell, -1) + 1
                (flops if cell.startswith("sdf") else cells).append(("%s_%d" % (cell, seen[cell]), cell))
            tie_pins = {net: [] for net in ("tie_lo", "tie_hi", "flop_tie_lo", "flop_tie_hi")}

            lines = (len(cells) + PER_ROW - 1) // PER_ROW
            for index, (suffix, cell) in enumerate(cells):
                line = index // PER_ROW
                x = centre_x - PER_ROW * SLOT / 2 + (index % PER_ROW) * SLOT
                y = centre_y - lines * ROW_HEIGHT / 2 + line * ROW_HEIGHT
                layout.place(prefix + suffix, PREFIX + cell, x, y, "FS" if line % 2 else "N")

            # the pair goes to the sink nearest the middle of the lattice square,
            # about 127 um from the group, far enough to fail the distance check
            # if it were counted in the group's place
            sink_x, sink_y = min(sinks, key=lambda sink: math.hypot(sink[0] - centre_x - PITCH / 2,
                                                                     sink[1] - centre_y - PITCH / 2))
            for index, (suffix, cell) in enumerate(flops):
                layout.place(prefix + suffix, PREFIX + cell, sink_x + index * SLOT, sink_y + ROW_HEIGHT, "FS")

            for suffix, cell in cells + flops:
                name = prefix + suffix
                if cell == "conb_1":
                    tie_pins[suffix + "_lo"].append("( %s LO )" % name)
                    tie_pins[suffix + "_hi"].append("( %s HI )" % name)
                    continue
                inputs, outputs = PINS[cell]
                tie = "flop_tie" if cell.startswith("sdf") else "tie"
                for pin in inputs:
                    if pin == "CLK":
                        clock[0] = clock[0].rstrip("\n") + " ( %s CLK )\n" % name
                    else:
                        tie_pins[tie + ("_hi" if pin == "RESET_B" else "_lo")].append("( %s %s )" % (name, pin))
                # outputs stay out of every net, but those of the first group are each alone on a net
                if group == "000":
                    for pin in outputs:
                        layout.nets["%s_%s" % (name, pin)] = ["    - %s_%s ( %s %s ) + USE SIGNAL ;\n" % (
                            name, pin, name, pin)]
            for net, pins in tie_pins.items():
                layout.nets[prefix + net] = ["    - %s%s %s + USE SIGNAL ;\n" % (prefix, net, " ".join(pins))]
    return groups, points


class Cases:
    """Checks run four at a time, reported in the order they were added."""

    def __init__(self):
        self.pending = []
        self.results = []

    def add(self, name, command, expect_fail, message, after=None):
        self.pending.append((name, command, expect_fail, message, after))

    def run(self):
        def execute(case):
            return subprocess.run(case[1], capture_output=True, text=True, timeout=600, cwd=ROOT)

        with ThreadPoolExecutor(THREADS) as pool:
            outcomes = list(pool.map(execute, self.pending))
        for (name, _, expect_fail, message, after), result in zip(self.pending, outcomes):
            output = result.stdout + result.stderr
            print("== %s: exit %d" % (name, result.returncode))
            sys.stdout.write(output)
            passed = result.returncode == (1 if expect_fail else 0) and message in output
            if passed and after:
                passed = after()
            print("== %s: %s" % (name, "PASS" if passed else "FAIL"))
            self.results.append(passed)
        self.pending = []


def spare_check(*arguments):
    return [sys.executable, SPARE_CHECK] + list(arguments)


def make_gds(path, change=None):
    """A small layout: two cells with base layers, two via cells and routing in the top cell."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001

    def layer(number, datatype):
        return layout.layer(number, datatype)

    cell = layout.create_cell("sky130_fd_sc_hd__nand2_2")
    cell.shapes(layer(64, 20)).insert(db.Box(-190, 1305, 2490, 2910))
    cell.shapes(layer(65, 20)).insert(db.Box(135, 235, 2165, 1015))
    poly = db.Box(525, 105, 855, 2465) if change == "base" else db.Box(525, 105, 825, 2465)
    cell.shapes(layer(66, 20)).insert(poly)
    cell.shapes(layer(67, 20)).insert(db.Polygon([db.Point(0, 0), db.Point(2300, 0), db.Point(2300, 170),
                                                   db.Point(0, 170)]))
    cell.shapes(layer(68, 20)).insert(db.Box(0, -240, 2300, 240))
    cell.shapes(layer(67, 5)).insert(db.Text("Y", db.Trans(1200, 1200)))
    other = layout.create_cell("sky130_fd_sc_hd__inv_2")
    other.shapes(layer(65, 20)).insert(db.Box(135, 235, 1245, 1015))
    other.shapes(layer(66, 20)).insert(db.Path([db.Point(525, 105), db.Point(525, 2465)], 150))
    via = layout.create_cell("VIA_M1M2_PR")
    via.shapes(layer(68, 20)).insert(db.Box(-160, -130, 160, 130))
    via.shapes(layer(68, 44)).insert(db.Box(-75, -75, 75, 75))
    via.shapes(layer(69, 20)).insert(db.Box(-130, -160, 130, 160))
    contact = layout.create_cell("VIA_L1M1_PR")
    contact.shapes(layer(67, 20)).insert(db.Box(-85, -85, 85, 85))
    contact.shapes(layer(67, 44)).insert(db.Box(-85, -85, 85, 85))
    contact.shapes(layer(68, 20)).insert(db.Box(-145, -115, 145, 115))

    top = layout.create_cell("genoa_lre")
    moved = 460 if change == "instance" else 0
    for index in range(4):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 4600 + (moved if index == 2 else 0), 10880)))
        top.insert(db.CellInstArray(other.cell_index(), db.Trans(db.Trans.M0, index * 4600 + 2300, 16320)))
        via_x = index * 4600 + 1000 + (460 if change == "metal" and index == 1 else 0)
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(via_x, 12000)))
        top.insert(db.CellInstArray(contact.cell_index(), db.Trans(index * 4600 + 1000, 12000)))
    top.shapes(layer(69, 20)).insert(db.Box(870, 11840, 15000 + (920 if change == "metal" else 0), 12160))
    top.shapes(layer(70, 20)).insert(db.Box(0, 0, 300, 20000))
    top.shapes(layer(72, 20)).insert(db.Box(0, 18000, 20000, 19600))
    fill = 460 if change == "metal" else 0
    top.shapes(layer(36, 28)).insert(db.Box(2000 + fill, 5000, 2500 + fill, 5500))
    top.shapes(layer(41, 28)).insert(db.Box(5000, 5000, 5500 + fill, 5500))
    top.shapes(layer(51, 28)).insert(db.Box(9000, 5000 + fill, 9500, 5500 + fill))
    top.shapes(layer(59, 28)).insert(db.Box(12000, 5000, 14000 + (1600 if change == "met5fill" else 0), 7000))
    top.shapes(layer(72, 5)).insert(db.Text("VPWR", db.Trans(100, 18800)))
    layout.write(path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file",
                        default=os.path.join(ROOT, "build", "genoa_lre", "layout", "place.def"))
    parser.add_argument("--chains", help="scan chain file (default: scan_chains.txt beside the DEF)")
    parser.add_argument("--banned", default=os.path.join(ROOT, "build", "kit", "banned.txt"))
    arguments = parser.parse_args()
    chains = arguments.chains or os.path.join(os.path.dirname(arguments.def_file), "scan_chains.txt")
    for path in (arguments.def_file, chains, arguments.banned, MIX):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    placed = arguments.def_file
    cases = Cases()

    def work(name):
        return os.path.join(WORK, name)

    def count(path):
        return spare_check("count", "--def", path, "--mix", MIX, "--banned", arguments.banned)

    def flops(path, chain_file=chains):
        return spare_check("flops", "--def", path, "--chains", chain_file)

    def scan(path):
        return [sys.executable, FLOORPLAN_CHECK, "--only", "scan", "--def", path, "--chains", chains]

    # the placed design has no spares
    cases.add("count, no spares", count(placed), True, "no spare groups")

    # good copy
    good = Layout(placed)
    groups, points = add_spares(good)
    good_def = good.write(work("good.def"))
    print("spares test: %d groups of %d cells added on a %.0f um lattice" % (
        len(groups), len(read_mix()) + 2, PITCH))
    cases.add("count, good copy", count(good_def), False, "count: PASS")
    cases.add("distance, good copy", spare_check("distance", "--def", good_def), False, "distance: PASS")
    cases.add("ties, good copy", spare_check("ties", "--def", good_def), False, "ties: PASS")
    cases.add("flops, good copy", flops(good_def), False, "flops: PASS")
    spare_list = work("spares.csv")

    def list_rows():
        with open(spare_list, newline="") as handle:
            rows = list(csv.reader(handle))
        expected = len(groups) * (len(read_mix()) + 2)
        if rows[0] != ["instance", "cell", "x um", "y um", "group"] or len(rows) - 1 != expected:
            print("list: %d rows, expected %d" % (len(rows) - 1, expected))
            return False
        return True

    cases.add("list, good copy", spare_check("list", "--def", good_def, "--out", spare_list), False, "written",
              after=list_rows)
    cases.add("changes, good copy", spare_check("changes", "--start", placed, "--final", good_def,
                                                "--out", work("changes.csv")), False, "changes: PASS")
    cases.add("scan, good copy", scan(good_def), False, "0 failed")

    # count: a cell missing, a banned cell
    copy = good.copy()
    copy.remove("spare_g005_xor2_2_0")
    cases.add("count, a cell missing", count(copy.write(work("cell_missing.def"))),
              True, "group g005 holds 0 xor2_2")
    copy = good.copy()
    line = copy.components.pop("spare_g006_inv_2_0")
    copy.components["spare_g006_inv_1_0"] = line.replace("spare_g006_inv_2_0 %sinv_2" % PREFIX,
                                                         "spare_g006_inv_1_0 %sinv_1" % PREFIX)
    for net, lines in copy.nets.items():
        copy.nets[net] = [text.replace("( spare_g006_inv_2_0 ", "( spare_g006_inv_1_0 ") for text in lines]
    cases.add("count, a banned cell", count(copy.write(work("banned_cell.def"))),
              True, "spare_g006_inv_1_0 is of the banned cell %sinv_1" % PREFIX)
    copy = good.copy()
    copy.remove("spare_g012_flop_tie")
    cases.add("count, a flop tie cell missing", count(copy.write(work("flop_tie_missing.def"))),
              True, "group g012 has no tie cell spare_g012_flop_tie")

    # distance: the group with the most logic cells close to it removed
    left, bottom = groups["000"]
    columns = sum(1 for x, y in groups.values() if y == bottom)
    close = {}
    for x, y in points:
        column, row = round((x - left) / PITCH), round((y - bottom) / PITCH)
        if abs(x - left - column * PITCH) < 25 and abs(y - bottom - row * PITCH) < 25:
            group = "%03d" % (row * columns + column)
            close[group] = close.get(group, 0) + 1
    if not close:
        fail("no logic cell lies near a group")
    nearest = max(close, key=close.get)
    copy = good.copy()
    for name in [name for name in copy.components if name.startswith("spare_g%s_" % nearest)]:
        copy.remove(name)
    cases.add("distance, group g%s removed" % nearest,
              spare_check("distance", "--def", copy.write(work("group_removed.def"))), True, "distance: FAIL")

    # ties: an input left open, an output connected, a broken net line
    copy = good.copy()
    copy.disconnect("spare_g007_nand2_2_0", "B")
    cases.add("ties, an input untied", spare_check("ties", "--def", copy.write(work("input_open.def"))),
              True, "spare_g007_nand2_2_0 B is on no net")
    copy = good.copy()
    signal = next(name for name, lines in copy.nets.items()
                  if not name.startswith(("spare_", "clk")) and lines[0].count("(") >= 2)
    copy.connect("spare_g008_buf_4_0", "X", signal)
    cases.add("ties, an output connected", spare_check("ties", "--def", copy.write(work("output.def"))),
              True, "spare_g008_buf_4_0 X drives net %s" % signal)
    copy = good.copy()
    copy.connect("spare_g013_sdfrtp_1_0", "D", "spare_g013_tie_lo")
    cases.add("ties, a flop on the logic tie", spare_check("ties", "--def", copy.write(work("flop_logic_tie.def"))),
              True, "spare_g013_sdfrtp_1_0 D is on spare_g013_tie_lo, not spare_g013_flop_tie_lo")
    copy = good.copy()
    copy.connect("spare_g014_sdfrtp_1_1", "RESET_B", "spare_g014_flop_tie_lo")
    cases.add("ties, a flop reset held low", spare_check("ties", "--def", copy.write(work("reset_low.def"))),
              True, "spare_g014_sdfrtp_1_1 RESET_B is on spare_g014_flop_tie_lo, not spare_g014_flop_tie_hi")
    copy = good.copy()
    copy.nets["spare_g009_tie_lo"][0] = copy.nets["spare_g009_tie_lo"][0].replace("( spare_g009_tie LO )",
                                                                                  "( spare_g009_tie LO")
    cases.add("ties, unparsed net", spare_check("ties", "--def", copy.write(work("unparsed.def"))),
              True, "unparsed")

    # flops: in a chain, gated, another clock
    chained = work("chains_with_spare.txt")
    with open(chains) as source, open(chained, "w") as target:
        for index, line in enumerate(source):
            target.write(line.rstrip("\n") + (" spare_g009_sdfrtp_1_0\n" if index == 0 else "\n"))
    cases.add("flops, a spare in a chain", flops(good_def, chained), True, "spare_g009_sdfrtp_1_0 is in scan chain")
    gate = next(name for name, line in good.components.items() if re.search(r"__sdlclkp_\d+ ", line))
    gated = good.net_of(gate, "GCLK")
    if gated is None:
        fail("clock gate %s drives no net" % gate)
    copy = good.copy()
    copy.connect("spare_g010_sdfrtp_1_1", "CLK", gated)
    cases.add("flops, a gated clock", flops(copy.write(work("gated_clock.def"))),
              True, "spare_g010_sdfrtp_1_1 CLK is behind clock gate %s" % gate)
    foreign = good.net_of("PIN", "pix_clk")
    if foreign is None:
        fail("no net on port pix_clk")
    copy = good.copy()
    copy.connect("spare_g011_sdfrtp_1_0", "CLK", foreign)
    cases.add("flops, another clock", flops(copy.write(work("foreign_clock.def"))),
              True, "spare_g011_sdfrtp_1_0 CLK reaches port pix_clk, not clk")

    # flops: through two inverters, one inverter, on a net that feeds them, on
    # a net without core flops. The inverters make clk a net that feeds clock
    # buffers, so every spare flop moves to their leaf, and a core flop goes to
    # each test net
    core_flops = [name for line in good.nets["clk"] for name in re.findall(r"\( (\S+) CLK \)", line)
                  if not name.startswith("spare_") and FLOP_LINE.search(good.components[name])][:2]
    copy = good.copy()
    for index in range(3):
        copy.place("clock_test_inverter_%d" % index, PREFIX + "clkinv_4", 100 + 5 * index, 100)
    copy.connect("clock_test_inverter_0", "A", "clk")
    copy.connect("clock_test_inverter_0", "Y", "clock_test_middle")
    copy.connect("clock_test_inverter_1", "A", "clock_test_middle")
    copy.connect("clock_test_inverter_1", "Y", "clock_test_leaf")
    copy.connect("clock_test_inverter_2", "A", "clk")
    copy.connect("clock_test_inverter_2", "Y", "clock_test_odd")
    spare_flops = [name for name in copy.components if re.match(r"spare_g\d{3}_sdfrtp_1_\d$", name)]
    copy.nets["clk"] = [re.sub(r" ?\( spare_g\d{3}_sdfrtp_1_\d CLK \)", "", line) for line in copy.nets["clk"]]
    copy.nets["clock_test_leaf"][0] = copy.nets["clock_test_leaf"][0].replace(
        " + USE SIGNAL", "".join(" ( %s CLK )" % flop for flop in spare_flops) + " + USE SIGNAL")
    copy.connect(core_flops[0], "CLK", "clock_test_leaf")
    copy.connect(core_flops[1], "CLK", "clock_test_odd")
    cases.add("flops, clock through two inverters", flops(copy.write(work("clock_buffered.def"))),
              False, "2 for %d flops" % len(spare_flops))
    odd = copy.copy()
    odd.connect("spare_g002_sdfrtp_1_0", "CLK", "clock_test_odd")
    cases.add("flops, clock through one inverter", flops(odd.write(work("clock_inverted.def"))),
              True, "spare_g002_sdfrtp_1_0 CLK reaches clk through 1 inverters")
    trunk = copy.copy()
    trunk.connect("spare_g004_sdfrtp_1_1", "CLK", "clk")
    cases.add("flops, clock on a net that feeds a buffer", flops(trunk.write(work("clock_trunk.def"))),
              True, "spare_g004_sdfrtp_1_1 CLK is on clk, which feeds clock buffer clock_test_inverter_")
    alone = copy.copy()
    alone.place("clock_test_inverter_3", PREFIX + "clkinv_4", 115, 100)
    alone.connect("clock_test_inverter_3", "A", "clock_test_odd")
    alone.connect("clock_test_inverter_3", "Y", "clock_test_spares")
    alone.connect("spare_g005_sdfrtp_1_0", "CLK", "clock_test_spares")
    alone.connect("spare_g005_sdfrtp_1_1", "CLK", "clock_test_spares")
    cases.add("flops, clock on a net of spares alone", flops(alone.write(work("clock_spares_alone.def"))),
              True, "spare_g005_sdfrtp_1_1 CLK is on clock_test_spares, which clocks no flop but spares")

    # changes: one placed cell moved
    copy = good.copy()
    moved = next(name for name, line in copy.components.items()
                 if line.split()[2].startswith(PREFIX) and not NOT_LOGIC.match(line.split()[2]))
    master = copy.components[moved].split()[2]
    copy.components[moved] = re.sub(r"\( (-?\d+) ", lambda match: "( %d " % (int(match.group(1)) + 4600),
                                    copy.components[moved], count=1)
    moved_def = copy.write(work("cell_moved.def"))
    cases.add("changes, a cell moved", spare_check("changes", "--start", placed, "--final", moved_def,
                                                   "--out", work("changes_moved.csv")),
              True, "%s %s -> %s: moved" % (moved, master, master))

    # scan: a chain flop swapped to a flop without scan, a used spare outside the chains
    with open(chains) as handle:
        members = [line.split()[2:-1] for line in handle if line.strip()]
    by_clean_name = {name.replace("\\", ""): name for name in good.components}
    plain = next(by_clean_name[member] for chain in members for member in chain
                 if member in by_clean_name and "%ssdfrtp_1 " % PREFIX in good.components[by_clean_name[member]])
    copy = good.copy()
    copy.components[plain] = copy.components[plain].replace("%ssdfrtp_1 " % PREFIX, "%sdfrtp_1 " % PREFIX)
    for pin in ("SCD", "SCE"):
        copy.disconnect(plain, pin)
    cases.add("scan, a flop without scan", scan(copy.write(work("plain_flop.def"))),
              True, "1 not scan flops; %s (%sdfrtp_1)" % (plain.replace("\\", ""), PREFIX))
    copy = good.copy()
    copy.connect("spare_g003_sdfrtp_1_1", "D", "spare_test_used")
    copy.connect("spare_g003_sdfrtp_1_0", "Q", "spare_test_used")
    cases.add("scan, a used spare outside the chains", scan(copy.write(work("used_spare.def"))),
              True, "outside every chain; spare_g003_sdfrtp_1_0")

    # fingerprint of the good copy and a small GDS, then compares
    try:
        reference_gds = make_gds(work("reference.gds"))
        variants = {change: make_gds(work("%s.gds" % change), change)
                    for change in ("base", "instance", "metal", "met5fill")}
    except ImportError:
        fail("the klayout module is missing from %s" % sys.executable)
    reference = work("fingerprint.json")
    fingerprint = [sys.executable, FINGERPRINT]

    def compare(path, gds):
        return fingerprint + ["compare", "--def", path, "--gds", gds, "--ref", reference]

    cases.add("fingerprint, write", fingerprint + ["write", "--def", good_def, "--gds", reference_gds,
                                                   "--out", reference], False, "written")
    cases.run()
    cases.add("fingerprint, same base", compare(good_def, reference_gds), False, "fingerprint: PASS")
    cases.add("fingerprint, a cell moved", compare(moved_def, reference_gds),
              True, "component %s had another cell, place or orientation" % moved)
    cases.add("fingerprint, a poly shape changed", compare(good_def, variants["base"]),
              True, "GDS cell sky130_fd_sc_hd__nand2_2: base-layer shapes or instances differ")
    cases.add("fingerprint, a cell instance moved", compare(good_def, variants["instance"]),
              True, "GDS cell genoa_lre: instances differ")
    cases.add("fingerprint, met2, a via and met1 to met4 fill moved", compare(good_def, variants["metal"]),
              False, "fingerprint: PASS")
    cases.add("fingerprint, a met5 fill shape changed", compare(good_def, variants["met5fill"]),
              True, "GDS cell genoa_lre: shapes on 59/28 differ")
    cases.run()

    print("spares test: %d of %d passed" % (sum(cases.results), len(cases.results)))
    return 0 if all(cases.results) else 1


if __name__ == "__main__":
    sys.exit(main())
