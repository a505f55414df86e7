#!/usr/bin/env python3
"""Compare the mask layers of a GDS as flattened, merged regions: base-layer digests against a reference, and a per-layer XOR of two layouts."""

import argparse
import hashlib
import heapq
import json
import multiprocessing
import os
import shlex
import sys
import time

from fingerprint import is_base

try:
    import klayout.db as db
except ImportError:
    db = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "scripts/region_compare.py"
FORMAT = 1
BOXES = 5

# layer names of the kit's GDS map
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUTS = {67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}
FILL = {(56, 28): "li1", (36, 28): "met1", (41, 28): "met2", (34, 28): "met3", (51, 28): "met4", (59, 28): "met5"}
PURPOSES = {20: "drawing", 16: "pin", 5: "label", 10: "blockage", 44: "drawing"}
OTHER = {
    (64, 20): "nwell.drawing", (64, 16): "nwell.pin", (64, 5): "nwell.label", (64, 18): "dnwell.drawing",
    (64, 44): "pwell.drawing", (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 20): "diff.drawing", (65, 16): "diff.pin", (65, 5): "tap.label", (65, 44): "tap.drawing",
    (66, 20): "poly.drawing", (66, 16): "poly.pin", (66, 5): "poly.label", (66, 15): "poly.short",
    (66, 83): "poly.model", (66, 44): "licon1.drawing", (93, 44): "nsdm.drawing", (94, 20): "psdm.drawing",
    (95, 20): "npc.drawing", (78, 44): "hvtp.drawing", (125, 44): "lvtn.drawing", (75, 20): "hvi.drawing",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (83, 44): "text.drawing", (235, 4): "prBoundary.boundary",
}
RELEASE_METAL = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4")


class CompareError(Exception):
    pass


def mask_of(layer, datatype):
    if datatype == 44 and layer in CUTS:
        return CUTS[layer]
    if (layer, datatype) in FILL:
        return FILL[(layer, datatype)]
    if layer in METALS:
        return METALS[layer]
    if (layer, datatype) in OTHER:
        return OTHER[(layer, datatype)].split(".")[0]
    return "%d/%d" % (layer, datatype)


def layer_name(layer, datatype):
    if (layer, datatype) in FILL:
        return FILL[(layer, datatype)] + ".fill"
    if (layer, datatype) in OTHER:
        return OTHER[(layer, datatype)]
    mask = mask_of(layer, datatype)
    if mask in METALS.values() or mask in CUTS.values():
        return "%s.%s" % (mask, PURPOSES.get(datatype, str(datatype)))
    return "-"


def key_of(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def text_of(key):
    return "%d/%d" % key


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def um2(area, dbu):
    return round(area * dbu * dbu, 6)


# reading

def load(path):
    if db is None:
        raise CompareError("the klayout module is missing from %s" % sys.executable)
    if not os.path.isfile(path):
        raise CompareError("cannot read %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("%s is not a readable layout: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError("%s: %d top cells, expected one" % (path, len(tops)))
    return layout


def layers_of(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_shape_counts(layout, layers):
    multiplicity = {layout.top_cell().cell_index(): 1}
    counts = dict.fromkeys(layers, 0)
    for cell_index in layout.each_cell_top_down():
        times = multiplicity.get(cell_index, 0)
        if not times:
            continue
        cell = layout.cell(cell_index)
        for key, index in layers.items():
            counts[key] += times * cell.shapes(index).size()
        for instance in cell.each_inst():
            multiplicity[instance.cell_index] = multiplicity.get(instance.cell_index, 0) + times * instance.size()
    return counts


# digests

def polygon_line(polygon):
    if polygon.holes() == 0:
        return str(polygon)
    hull = ";".join("%d,%d" % (point.x, point.y) for point in polygon.each_point_hull())
    holes = sorted(";".join("%d,%d" % (point.x, point.y) for point in polygon.each_point_hole(index))
                   for index in range(polygon.holes()))
    return "(%s)" % "/".join([hull] + holes)


# The digest is taken from a flat merge, because a deep merge is not
# canonical. One deep merge of licon1 in the released layout returned 1,906
# overlapping polygons more than the flat merge, and a second run did not.
def region_digest(layout, index):
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    digest = hashlib.sha256()
    count = 0
    for line in sorted(polygon_line(polygon) for polygon in region.each()):
        digest.update(line.encode())
        digest.update(b"\n")
        count += 1
    return {"polygons": count, "area_um2": um2(region.area(), layout.dbu), "digest": digest.hexdigest()}


def summary_digest(layers):
    digest = hashlib.sha256()
    for key in sorted(layers, key=key_of):
        digest.update(("%s %s\n" % (key, layers[key]["digest"])).encode())
    return digest.hexdigest()


# differences

def deep_region(layout, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def difference(new, old, key):
    store = db.DeepShapeStore()
    new_region = deep_region(new, key, store)
    old_region = deep_region(old, key, store)
    if new_region is None and old_region is None:
        return {"area_um2": 0.0, "polygons": 0, "boxes": []}
    if new_region is None:
        region = old_region.dup()
    elif old_region is None:
        region = new_region.dup()
    else:
        region = new_region ^ old_region
    region.flatten()
    region.merge()
    boxes = []
    for polygon in heapq.nlargest(BOXES, region.each(), key=lambda polygon: polygon.area()):
        box = polygon.bbox().to_dtype(new.dbu)
        boxes.append("(%.3f %.3f) to (%.3f %.3f) um" % (box.left, box.bottom, box.right, box.top))
    return {"area_um2": um2(region.area(), new.dbu), "polygons": region.count(), "boxes": boxes}


# workers

SHARED = {}


def digest_job(item):
    key, index = item
    return key, region_digest(SHARED["new"], index)


def difference_job(key):
    return key, difference(SHARED["new"], SHARED["old"], key)


def run_jobs(job, items, jobs, **layouts):
    # workers are forked after the read, so that each shares the layouts
    # instead of reading the GDS again
    SHARED.update(layouts)
    try:
        if jobs <= 1 or len(items) <= 1:
            return dict(map(job, items))
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            return dict(pool.imap_unordered(job, items))
    finally:
        SHARED.clear()


def base_digests(layout, jobs):
    layers = {key: index for key, index in layers_of(layout).items() if is_base(*key)}
    counts = flat_shape_counts(layout, layers)
    order = sorted(layers.items(), key=lambda item: -counts[item[0]])
    return run_jobs(digest_job, order, jobs, new=layout)


def differences(new, old, keys, jobs):
    counts = flat_shape_counts(new, {key: index for key, index in layers_of(new).items() if key in keys})
    order = sorted(keys, key=lambda key: -counts.get(key, 0))
    return run_jobs(difference_job, order, jobs, new=new, old=old)


# commands

def write(arguments):
    started = time.time()
    layout = load(arguments.gds)
    digests = base_digests(layout, arguments.jobs)
    layers = {}
    for key in sorted(digests):
        entry = {"name": layer_name(*key)}
        entry.update(digests[key])
        layers[text_of(key)] = entry
    command = "%s write --gds %s --out %s" % (GENERATOR, shlex.quote(relative(arguments.gds)),
                                             shlex.quote(relative(arguments.out)))
    reference = {"generator": GENERATOR, "command": command, "format": FORMAT,
                 "top": layout.top_cell().name, "dbu": layout.dbu,
                 "base": summary_digest(layers), "layers": layers}
    try:
        with open(arguments.out, "w") as handle:
            json.dump(reference, handle, indent=1)
            handle.write("\n")
    except OSError as error:
        raise CompareError("cannot write %s: %s" % (arguments.out, error.strerror))
    print("regions: %d base layers of %s, %d merged polygons, base %s (%.0f s)" % (
        len(layers), layout.top_cell().name, sum(entry["polygons"] for entry in layers.values()),
        reference["base"][:16], time.time() - started))
    print("regions: written to %s" % arguments.out)
    return 0


def read_reference(path):
    try:
        with open(path) as handle:
            reference = json.load(handle)
    except OSError as error:
        raise CompareError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise CompareError("%s is not JSON: %s" % (path, error))
    if not isinstance(reference, dict) or reference.get("generator") != GENERATOR \
            or reference.get("format") != FORMAT:
        raise CompareError("%s was not written by %s format %d" % (path, GENERATOR, FORMAT))
    for item in ("top", "dbu", "layers"):
        if item not in reference:
            raise CompareError("%s has no %s" % (path, item))
    if not reference["layers"]:
        raise CompareError("%s holds no layers" % path)
    for text, entry in reference["layers"].items():
        if not isinstance(entry, dict) or "digest" not in entry:
            raise CompareError("%s: layer %s has no digest" % (path, text))
    return reference


def compare(arguments):
    started = time.time()
    reference = read_reference(arguments.ref)
    layout = load(arguments.gds)
    old = load(arguments.against_gds) if arguments.against_gds else None
    digests = base_digests(layout, arguments.jobs)

    problems = []
    if layout.top_cell().name != reference["top"]:
        problems.append("top cell %s, the reference %s" % (layout.top_cell().name, reference["top"]))
    if abs(layout.dbu - reference["dbu"]) > 1e-12:
        problems.append("database unit %g um, the reference %g um" % (layout.dbu, reference["dbu"]))

    empty = hashlib.sha256().hexdigest()
    differing = []
    for key in sorted(set(digests) | {key_of(text) for text in reference["layers"]}):
        text = text_of(key)
        then = reference["layers"].get(text)
        now = digests.get(key, {"polygons": 0, "area_um2": 0.0, "digest": empty})
        if then is None:
            problems.append("%s %s is not in the reference (%d polygons, %.6f um2)" % (
                text, layer_name(*key), now["polygons"], now["area_um2"]))
            differing.append(key)
        elif then["digest"] != now["digest"]:
            problems.append("%s %s differs: %d polygons, %.6f um2; the reference %d polygons, %.6f um2" % (
                text, layer_name(*key), now["polygons"], now["area_um2"], then.get("polygons", -1),
                then.get("area_um2", -1.0)))
            differing.append(key)

    print("regions: %s against %s (%s)" % (arguments.gds, arguments.ref, reference["command"]))
    print("  %d base layers, the reference %d" % (len(digests), len(reference["layers"])))
    for problem in problems:
        print("  " + problem)
    if old is not None and differing:
        found = differences(layout, old, differing, arguments.jobs)
        for key in differing:
            print("  %s XOR against %s: %.6f um2 in %d polygons" % (
                text_of(key), arguments.against_gds, found[key]["area_um2"], found[key]["polygons"]))
            for line in found[key]["boxes"]:
                print("    " + line)
    print("regions: %s (%.0f s)" % ("FAIL, base layers differ from the reference" if problems else "PASS",
                                    time.time() - started))
    return 1 if problems else 0


def layers(arguments):
    started = time.time()
    allowed = set(arguments.allow.split(",")) if arguments.allow else set()
    known = set(METALS.values()) | set(CUTS.values()) | {name.split(".")[0] for name in OTHER.values()}
    unknown = sorted(allowed - known)
    if unknown:
        raise CompareError("unknown mask names in --allow: %s" % " ".join(unknown))
    new = load(arguments.gds)
    old = load(arguments.against_gds)
    if abs(new.dbu - old.dbu) > 1e-12:
        raise CompareError("database units differ: %g and %g um" % (new.dbu, old.dbu))

    keys = sorted(set(layers_of(new)) | set(layers_of(old)))
    found = differences(new, old, keys, arguments.jobs)
    changed = []
    refused = []
    for key in keys:
        if not found[key]["polygons"]:
            continue
        mask = mask_of(*key)
        permitted = mask in allowed
        changed.append(key)
        if not permitted:
            refused.append(key)
        print("  %-7s %-20s %-6s XOR %14.6f um2 in %7d polygons  %s" % (
            text_of(key), layer_name(*key), mask, found[key]["area_um2"], found[key]["polygons"],
            "allowed" if permitted else "NOT ALLOWED"))
        if not permitted:
            for line in found[key]["boxes"]:
                print("    " + line)

    print("regions: %d layers compared, %d differ (%s), %d outside the allowed masks (%s)" % (
        len(keys), len(changed), " ".join(text_of(key) for key in changed) or "none",
        len(refused), ",".join(sorted(allowed)) or "none"))
    print("regions: %s (%.0f s)" % ("FAIL, masks outside the allowed set differ" if refused else "PASS",
                                    time.time() - started))
    return 1 if refused else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--jobs", type=int, default=4, help="worker processes and threads")
    commands = parser.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("write", parents=[common], help="write the base-layer digests of a GDS")
    sub.add_argument("--gds", required=True)
    sub.add_argument("--out", required=True)

    sub = commands.add_parser("compare", parents=[common], help="compare a GDS's base layers with written digests")
    sub.add_argument("--gds", required=True)
    sub.add_argument("--ref", required=True)
    sub.add_argument("--against-gds", help="GDS of the reference, to locate a difference")

    sub = commands.add_parser("layers", parents=[common], help="list the layers that differ between two GDS files")
    sub.add_argument("--gds", required=True)
    sub.add_argument("--against-gds", required=True)
    sub.add_argument("--allow", default=",".join(RELEASE_METAL),
                     help="masks that may differ, comma separated (default: the metal-only set)")

    arguments = parser.parse_args()
    try:
        return {"write": write, "compare": compare, "layers": layers}[arguments.command](arguments)
    except CompareError as error:
        print("regions: FAIL: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
