#!/usr/bin/env python3
"""Region compare on a routed layout: one copy joins a spare output with a new li1-met1 via, another adds li1 outside any pin."""

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
REGION_COMPARE = os.path.join(ROOT, "scripts", "region_compare.py")
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                            "sky130_fd_sc_hd_merged.lef")
PREFIX = "sky130_fd_sc_hd__"
LI1 = (67, 20)
MCON = (67, 44)
MET1 = (68, 20)
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}

# an li1 rectangle of 0.17 x 0.34 um, kept this far from every li1 shape
LI1_SIZE = (0.17, 0.34)
LI1_CLEARANCE = 0.17
STUB_LENGTH = 1.0


def fail(message):
    sys.exit("regions trial: FAIL: %s" % message)


def find_spare(path, name, master):
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match or match.group(2) != PREFIX + master:
                    continue
                if (name and match.group(1) == name) or (not name and match.group(1).startswith("spare_")):
                    if units is None:
                        fail("%s: no UNITS before COMPONENTS" % path)
                    return (match.group(1), int(match.group(3)) / units, int(match.group(4)) / units,
                            match.group(5))
    fail("%s: no spare instance of %s%s" % (path, master, " named %s" % name if name else ""))


def pin_rectangles(path, master, pin):
    size = None
    rectangles = []
    with open(path) as handle:
        lines = iter(handle.read().split("\n"))
    for line in lines:
        if line.strip() != "MACRO %s%s" % (PREFIX, master):
            continue
        section = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == pin and layer == "li1":
                rectangles.append(db.DBox(*[float(word) for word in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == PREFIX + master:
                break
        break
    if size is None or not rectangles:
        fail("%s: no li1 shape of pin %s of %s%s" % (path, pin, PREFIX, master))
    return size, rectangles


def placement(x, y, orientation, size):
    if orientation not in ORIENTATIONS:
        fail("orientation %s of the spare is not handled" % orientation)
    rotation = db.DTrans(ORIENTATIONS[orientation], db.DVector())
    corner = db.DBox(0, 0, *size).transformed(rotation).p1
    return db.DTrans(db.DVector(x - corner.x, y - corner.y)) * rotation


def merged_li1_near(layout, box):
    top = layout.top_cell()
    index = layout.find_layer(*LI1)
    return db.Region(top.begin_shapes_rec_touching(index, box)).merged()


def run(label, arguments, expect_code, expect_layers, log):
    command = [sys.executable, REGION_COMPARE] + arguments
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    seconds = time.time() - started
    output = result.stdout + result.stderr
    with open(log, "a") as handle:
        handle.write("$ %s\n%s\n" % (" ".join(command), output))
    listed = set(re.findall(r"^  (\d+/\d+) ", result.stdout, re.MULTILINE))
    good = result.returncode == expect_code and (expect_layers is None or listed == expect_layers)
    print("%-48s exit %d, layers %s: %s (%.0f s)" % (
        label, result.returncode, " ".join(sorted(listed)) or "none", "as expected" if good else "WRONG", seconds))
    if not good:
        for line in output.strip().split("\n")[-12:]:
            print("    " + line)
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=PLATFORM_LEF)
    parser.add_argument("--ref", help="base-layer reference of the GDS (default: written from it)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tests", "regions", "trial"))
    parser.add_argument("--master", default="inv_2")
    parser.add_argument("--pin", default="Y")
    parser.add_argument("--instance", help="spare instance (default: the first of the master in the DEF)")
    parser.add_argument("--via", default="VIA_L1M1_PR", help="GDS cell of the li1 to met1 via")
    parser.add_argument("--jobs", default="4")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.def_file, arguments.lef):
        if not os.path.isfile(path):
            fail("cannot read %s" % path)
    os.makedirs(arguments.work, exist_ok=True)

    # spare and pin
    name, x, y, orientation = find_spare(arguments.def_file, arguments.instance, arguments.master)
    size, rectangles = pin_rectangles(arguments.lef, arguments.master, arguments.pin)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    via = layout.cell(arguments.via)
    if via is None:
        fail("%s holds no cell %s" % (arguments.gds, arguments.via))
    via_li1 = via.bbox_per_layer(layout.find_layer(*LI1)).to_dtype(layout.dbu)
    if via_li1.empty() or via.bbox_per_layer(layout.find_layer(*MCON)).empty():
        fail("%s holds no li1 square and mcon" % arguments.via)
    fitting = [rectangle for rectangle in rectangles
               if rectangle.width() >= via_li1.width() and rectangle.height() >= via_li1.height()]
    if not fitting:
        fail("no li1 rectangle of %s/%s holds the via's li1 square" % (arguments.master, arguments.pin))
    target = max(fitting, key=lambda rectangle: rectangle.area()).center()
    transformation = placement(x, y, orientation, size)
    point = transformation * target
    grid = 0.005
    point = db.DPoint(round(point.x / grid) * grid, round(point.y / grid) * grid)
    spare_box = db.DBox(0, 0, *size).transformed(transformation)
    master = layout.cell(PREFIX + arguments.master)
    placed = [instance for instance in top.each_overlapping_inst(spare_box.to_itype(layout.dbu))
              if master is not None and instance.cell_index == master.cell_index()
              and instance.dcplx_trans.to_s() == db.DCplxTrans(transformation).to_s()]
    if len(placed) != 1:
        fail("%s: no instance of %s%s at the place of %s in the DEF" % (arguments.gds, PREFIX, arguments.master, name))
    square = db.Region(via_li1.moved(db.DVector(point)).to_itype(layout.dbu))
    if not (square - merged_li1_near(layout, square.bbox())).is_empty():
        fail("the via's li1 square at (%.3f %.3f) is not inside li1 of %s" % (point.x, point.y, name))
    print("spare %s %s at (%.3f %.3f) %s; via %s on pin %s at (%.3f %.3f) um" % (
        name, arguments.master, x, y, orientation, arguments.via, arguments.pin, point.x, point.y))

    # copy with the via and a met1 stub
    met1 = layout.find_layer(*MET1)
    via_met1 = via.bbox_per_layer(met1).to_dtype(layout.dbu)
    instance = top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(point))))
    stub = top.shapes(met1).insert(db.DBox(point.x, point.y + via_met1.bottom,
                                           point.x + STUB_LENGTH, point.y + via_met1.top))
    via_gds = os.path.join(arguments.work, "trial_via.gds")
    layout.write(via_gds)
    top.erase(instance)
    top.shapes(met1).erase(stub)

    # copy with li1 outside any pin
    li1 = layout.find_layer(*LI1)
    extra = None
    for step in range(200):
        left = spare_box.left + 0.085 * step
        candidate = db.DBox(left, spare_box.top + 1.0, left + LI1_SIZE[0], spare_box.top + 1.0 + LI1_SIZE[1])
        keepout = db.Region(candidate.enlarged(LI1_CLEARANCE, LI1_CLEARANCE).to_itype(layout.dbu))
        if (keepout & merged_li1_near(layout, keepout.bbox())).is_empty():
            extra = candidate
            break
    if extra is None:
        fail("no free spot for an li1 rectangle near %s" % name)
    top.shapes(li1).insert(extra)
    li1_gds = os.path.join(arguments.work, "trial_li1.gds")
    layout.write(li1_gds)
    print("li1 rectangle (%.3f %.3f) to (%.3f %.3f) um, %.4f um2" % (
        extra.left, extra.bottom, extra.right, extra.top, extra.area()))
    del layout

    # compares
    log = os.path.join(arguments.work, "trial.log")
    open(log, "w").close()
    jobs = ["--jobs", arguments.jobs]
    reference = arguments.ref
    good = True
    if reference is None:
        reference = os.path.join(arguments.work, "base_regions.json")
        good &= run("write the reference from the base", ["write", "--gds", arguments.gds, "--out", reference] + jobs,
                    0, None, log)
    good &= run("compare the base", ["compare", "--gds", arguments.gds, "--ref", reference] + jobs, 0, set(), log)
    good &= run("compare the via copy", ["compare", "--gds", via_gds, "--ref", reference] + jobs, 0, set(), log)
    good &= run("layers of the via copy", ["layers", "--gds", via_gds, "--against-gds", arguments.gds] + jobs,
                0, {"67/44", "68/20"}, log)
    good &= run("compare the li1 copy", ["compare", "--gds", li1_gds, "--ref", reference, "--against-gds",
                                         arguments.gds] + jobs, 1, {"67/20"}, log)
    good &= run("layers of the li1 copy", ["layers", "--gds", li1_gds, "--against-gds", arguments.gds] + jobs,
                1, {"67/20"}, log)
    print("regions trial: %s (log %s)" % ("PASS" if good else "FAIL", log))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
