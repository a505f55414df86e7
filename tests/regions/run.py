#!/usr/bin/env python3
"""Run the region compare on small synthetic layouts, each with one kind of change against a base."""

import json
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from fingerprint import is_base  # noqa: E402
from region_compare import RELEASE_METAL, mask_of  # noqa: E402

REGION_COMPARE = os.path.join(ROOT, "scripts", "region_compare.py")
WORK = os.path.join(ROOT, "build", "tests", "regions")
TOP = "genoa_lre"
ROW = 2720
WIDTH = 1380

# a stand-in inverter: shapes on (layer, datatype) in nm, pin Y on li1
INVERTER = {
    (64, 20): [(-190, 1305, 1570, 2910)],
    (65, 20): [(145, 235, 1235, 885), (145, 1485, 1235, 2485)],
    (66, 20): [(405, 105, 555, 2615), (825, 105, 975, 2615)],
    (66, 44): [(605, 295, 775, 465), (605, 1575, 775, 1745)],
    (67, 20): [(525, 255, 855, 885), (525, 1485, 855, 2465), (605, 885, 855, 1485), (105, 1075, 435, 1325),
               (0, -85, 1380, 85), (0, 2635, 1380, 2805)],
    (67, 16): [(605, 1105, 775, 1275)],
    (67, 44): [(145, -85, 315, 85), (145, 2635, 315, 2805)],
    (68, 20): [(0, -240, 1380, 240), (0, 2480, 1380, 2960)],
    (81, 4): [(0, 0, 1380, 2720)],
}
VIAS = {
    "VIA_L1M1_PR": {(67, 20): [(-85, -85, 85, 85)], (67, 44): [(-85, -85, 85, 85)], (68, 20): [(-145, -115, 145, 115)]},
    "VIA_M1M2_PR": {(68, 20): [(-160, -130, 160, 130)], (68, 44): [(-75, -75, 75, 75)], (69, 20): [(-130, -160, 130, 160)]},
    "VIA_M3M4_PR": {(70, 20): [(-190, -160, 190, 160)], (70, 44): [(-100, -100, 100, 100)], (71, 20): [(-165, -165, 165, 165)]},
    "VIA_M4M5_PR": {(71, 20): [(-590, -590, 590, 590)], (71, 44): [(-400, -400, 400, 400)], (72, 20): [(-710, -710, 710, 710)]},
}
# top-level routing, grid and fill; instance 0's pin A is routed, the Y pins are open
ROUTING = {
    (68, 20): [(270, 1085, 1500, 1315)],
    (69, 20): [(1370, 1050, 1630, 6000)],
    (70, 20): [(1300, 5800, 6000, 6100)],
    (71, 20): [(5500, -1000, 6700, 12000)],
    (72, 20): [(-1000, 9000, 8000, 10600)],
    (41, 28): [(3000, 3000, 3500, 3500)],
    (59, 28): [(-1000, 12000, 1000, 13000)],
}
PLACES = [db.Trans(0, 0), db.Trans(WIDTH, 0), db.Trans(2 * WIDTH, 0), db.Trans(db.Trans.M0, 0, 2 * ROW)]
VIA_PLACES = [("VIA_L1M1_PR", 270, 1200), ("VIA_M1M2_PR", 1500, 1200), ("VIA_M3M4_PR", 6100, 5950),
              ("VIA_M4M5_PR", 6100, 9800)]
# pin Y of instance 2 as the spare output; the via's li1 square lies inside it
SPARE_PIN = (2 * WIDTH + 690, 1975)


def fill_cell(cell, layout, shapes, reverse=False):
    for key, boxes in shapes.items():
        index = layout.layer(*key)
        for box in (reversed(boxes) if reverse else boxes):
            cell.shapes(index).insert(db.Box(*box))


def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    inverter = layout.create_cell("sky130_fd_sc_hd__inv_2")
    shapes = {key: list(boxes) for key, boxes in INVERTER.items()}
    if change == "poly":
        shapes[(66, 20)][0] = (405, 105, 565, 2615)
    fill_cell(inverter, layout, shapes, reverse=change == "split")
    inverter.shapes(layout.layer(67, 5)).insert(db.Text("Y", db.Trans(690, 1530)))
    vias = {}
    for name, via_shapes in VIAS.items():
        vias[name] = layout.create_cell(name)
        fill_cell(vias[name], layout, via_shapes)

    places = list(reversed(PLACES)) if change == "split" else PLACES
    for place in places:
        if change == "split" and place == PLACES[1]:
            continue
        top.insert(db.CellInstArray(inverter.cell_index(), place))
    if change == "split":
        # the same geometry held another way: one inverter flat in the top
        # cell and one li1 rail cut in two
        for key, boxes in shapes.items():
            index = layout.layer(*key)
            for box in boxes:
                moved = db.Box(*box).transformed(PLACES[1])
                if key == (67, 20) and box == (0, -85, 1380, 85):
                    top.shapes(index).insert(db.Box(moved.left, moved.bottom, moved.left + 700, moved.top))
                    top.shapes(index).insert(db.Polygon(db.Box(moved.left + 700, moved.bottom, moved.right, moved.top)))
                else:
                    top.shapes(index).insert(moved)
    for name, x, y in VIA_PLACES:
        if change == "via4" and name == "VIA_M4M5_PR":
            y -= 50
        top.insert(db.CellInstArray(vias[name].cell_index(), db.Trans(x, y)))

    routing = {key: list(boxes) for key, boxes in ROUTING.items()}
    if change == "met2":
        routing[(69, 20)].append((1370, 6000, 1630, 8000))
    if change == "met5":
        routing[(72, 20)][0] = (-1000, 9000, 8200, 10600)
    if change == "met5_fill":
        routing[(59, 28)].append((2000, 12000, 3000, 13000))
    fill_cell(top, layout, routing, reverse=change == "split")
    top.shapes(layout.layer(69, 5)).insert(db.Text("pixel[0]", db.Trans(1500, 5900)))

    x, y = SPARE_PIN
    if change == "via_on_pin":
        top.insert(db.CellInstArray(vias["VIA_L1M1_PR"].cell_index(), db.Trans(x, y)))
        top.shapes(layout.layer(68, 20)).insert(db.Box(x, y - 115, x + 1000, y + 115))
    if change == "via_off_pin":
        top.insert(db.CellInstArray(vias["VIA_L1M1_PR"].cell_index(), db.Trans(x + 150, y)))
    if change == "li1_outside":
        top.shapes(layout.layer(67, 20)).insert(db.Box(3500, 4000, 3670, 4170))
    return layout


def write_layout(name, change=None):
    path = os.path.join(WORK, name + ".gds")
    build(change).write(path)
    return path


def run(label, arguments, expect_code, expect_layers=None, expect_text=None):
    command = [sys.executable, REGION_COMPARE] + arguments
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    listed = set(re.findall(r"^  (\d+/\d+) ", result.stdout, re.MULTILINE))
    good = result.returncode == expect_code
    if expect_layers is not None:
        good = good and listed == expect_layers
    if expect_text is not None:
        good = good and expect_text in output
    print("%-62s exit %d, layers %-12s %s (%.1f s)" % (
        label, result.returncode, " ".join(sorted(listed)) or "none", "ok" if good else "WRONG", time.time() - started))
    if not good:
        for line in output.strip().split("\n")[-10:]:
            print("    " + line)
    return good


def edited_reference(reference, name, edit):
    with open(reference) as handle:
        data = json.load(handle)
    edit(data)
    path = os.path.join(WORK, name + ".json")
    with open(path, "w") as handle:
        json.dump(data, handle)
    return path


def main():
    started = time.time()
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)

    # the default masks of a metal-only change are exactly the non-base layers
    split = [(layer, datatype) for layer in range(256) for datatype in range(256)
             if is_base(layer, datatype) == (mask_of(layer, datatype) in RELEASE_METAL)]
    good = not split
    print("%-62s %s" % ("default allowed masks against the base-layer split",
                        "ok" if good else "WRONG at %s" % " ".join("%d/%d" % key for key in split[:8])))

    base = write_layout("base")
    reference = os.path.join(WORK, "base.json")
    good &= run("write the reference", ["write", "--gds", base, "--out", reference], 0)
    if not good:
        print("regions test: FAIL, no reference to compare with")
        return 1

    cases = [
        ("(a) identical", "same", 0, set(), 0, set()),
        ("(a) same geometry, reordered, flattened and split", "split", 0, set(), 0, set()),
        ("(b) li1-met1 via onto an open output pin, met1 stub", "via_on_pin", 0, set(), 0, {"67/44", "68/20"}),
        ("(c) li1-met1 via half off the pin", "via_off_pin", 1, {"67/20"}, 1, {"67/20", "67/44", "68/20"}),
        ("(c) li1 rectangle outside any pin", "li1_outside", 1, {"67/20"}, 1, {"67/20"}),
        ("(d) poly shape widened in the cell", "poly", 1, {"66/20"}, 1, {"66/20"}),
        ("(e) met2 route extended", "met2", 0, set(), 0, {"69/20"}),
        ("(f) via4 moved", "via4", 1, {"71/44"}, 1, {"71/44"}),
        ("(f) met5 stripe widened", "met5", 1, {"72/20"}, 1, {"72/20"}),
        ("(f) met5 fill added", "met5_fill", 1, {"59/28"}, 1, {"59/28"}),
    ]
    for label, change, compare_code, compare_layers, layers_code, changed in cases:
        path = write_layout(change, change)
        good &= run(label + ": compare", ["compare", "--gds", path, "--ref", reference, "--against-gds", base],
                    compare_code, compare_layers)
        good &= run(label + ": layers", ["layers", "--gds", path, "--against-gds", base], layers_code, changed)
    li1 = os.path.join(WORK, "li1_outside.gds")
    good &= run("(c) XOR area of the li1 rectangle", ["compare", "--gds", li1, "--ref", reference,
                                                      "--against-gds", base], 1, None, "0.028900 um2 in 1 polygons")
    good &= run("(e) met2 not allowed in layers", ["layers", "--gds", os.path.join(WORK, "met2.gds"),
                                                    "--against-gds", base, "--allow", "mcon,met1"], 1, {"69/20"})

    # inputs that cannot be checked
    garbage = os.path.join(WORK, "garbage.gds")
    with open(garbage, "wb") as handle:
        handle.write(b"\x00\x06\x00\x02\x02\x58" + b"not a stream" * 8)
    empty = os.path.join(WORK, "empty.gds")
    open(empty, "wb").close()
    missing = os.path.join(WORK, "missing.gds")
    without_poly = edited_reference(reference, "without_poly", lambda data: data["layers"].pop("66/20"))
    without_layers = edited_reference(reference, "without_layers", lambda data: data.pop("layers"))
    foreign = edited_reference(reference, "foreign", lambda data: data.update(generator="scripts/fingerprint.py"))
    not_json = os.path.join(WORK, "not_json.json")
    with open(not_json, "w") as handle:
        handle.write("{\"layers\": ")
    good &= run("(g) reference without the poly layer", ["compare", "--gds", base, "--ref", without_poly], 1, {"66/20"})
    good &= run("(g) reference without its layer section", ["compare", "--gds", base, "--ref", without_layers], 2)
    good &= run("(g) reference of another generator", ["compare", "--gds", base, "--ref", foreign], 2)
    good &= run("(g) reference cut short", ["compare", "--gds", base, "--ref", not_json], 2)
    good &= run("(g) reference missing", ["compare", "--gds", base, "--ref", os.path.join(WORK, "none.json")], 2)
    good &= run("(g) unreadable GDS in compare", ["compare", "--gds", garbage, "--ref", reference], 2)
    good &= run("(g) empty GDS in compare", ["compare", "--gds", empty, "--ref", reference], 2)
    good &= run("(g) missing GDS in compare", ["compare", "--gds", missing, "--ref", reference], 2)
    good &= run("(g) unreadable GDS in write", ["write", "--gds", garbage, "--out", os.path.join(WORK, "x.json")], 2)
    good &= run("(g) unreadable old GDS in layers", ["layers", "--gds", base, "--against-gds", garbage], 2)
    good &= run("(g) unknown mask in --allow", ["layers", "--gds", base, "--against-gds", base, "--allow", "metal1"], 2)

    print("regions test: %s (%.1f s)" % ("PASS" if good else "FAIL", time.time() - started))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
