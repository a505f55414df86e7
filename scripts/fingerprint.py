#!/usr/bin/env python3
"""Fingerprint of a released layout's base: its components and the base-layer shapes of its GDS."""

import argparse
import hashlib
import json
import os
import shlex
import sys
from collections import Counter

from eco_check import DefError, read_def

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "scripts/fingerprint.py"
FORMAT = 1
BUCKETS = 64

# a metal-only change may redraw met1 to met4 (68 to 71, every datatype), the
# cuts mcon, via, via2 and via3 (67/44 to 70/44) and the metal fill of met1 to
# met4, which the GDS merge draws on fill layers of its own (36/28, 41/28,
# 34/28, 51/28). Via4 (71/44), li1, met5 and the met5 fill (59/28) stay in
# the base
ROUTING_LAYERS = (68, 69, 70, 71)
ROUTING_CUTS = {(67, 44), (68, 44), (69, 44), (70, 44)}
ROUTING_FILL = {(36, 28), (41, 28), (34, 28), (51, 28)}
BASE_CUTS = {(71, 44)}

# difference table: three partitions of cells, so that a few changed lines can be recovered
TABLE_PARTITIONS = 3
TABLE_WIDTH = 40


class FingerprintError(Exception):
    pass


def is_base(layer, datatype):
    if (layer, datatype) in BASE_CUTS:
        return True
    if (layer, datatype) in ROUTING_FILL:
        return False
    return layer not in ROUTING_LAYERS and (layer, datatype) not in ROUTING_CUTS


def short_digest(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()[:16]


def number(text, person):
    return int.from_bytes(hashlib.blake2b(text.encode() if isinstance(text, str) else text,
                                          digest_size=8, person=person).digest(), "big")


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# components

def component_lines(path):
    design = read_def(path)
    lines = {}
    for name, component in design.components.items():
        x = "-" if component["x"] is None else component["x"]
        y = "-" if component["y"] is None else component["y"]
        lines[name] = "%s %s %s %s %s" % (name, component["master"], x, y, component["orient"] or "-")
    return design, lines


def bucket_of(name):
    return number(name, b"bucket") % BUCKETS


# Each line is entered in one cell of every partition with a count and the
# xor of its hash, its name's hash and a check hash. Subtracting one design's
# table from another's cancels the common lines, and a cell left holding a
# single line (count 1 or -1 and a matching check) gives that line back.
def table_positions(key):
    data = key.to_bytes(8, "big")
    spread = hashlib.blake2b(data, digest_size=4 * TABLE_PARTITIONS, person=b"position").digest()
    return [part * TABLE_WIDTH + int.from_bytes(spread[4 * part:4 * part + 4], "big") % TABLE_WIDTH
            for part in range(TABLE_PARTITIONS)]


def table_check(key):
    return number(key.to_bytes(8, "big"), b"check")


def difference_table(lines):
    table = [[0, 0, 0, 0] for _ in range(TABLE_PARTITIONS * TABLE_WIDTH)]
    for name, line in lines.items():
        key = number(line, b"line")
        entry = (key, number(name, b"name"), table_check(key))
        for position in table_positions(key):
            cell = table[position]
            cell[0] += 1
            cell[1] ^= entry[0]
            cell[2] ^= entry[1]
            cell[3] ^= entry[2]
    return table


def peel(reference, current):
    """Lines in only one of the tables: (+1 reference, -1 current), line hash, name hash; and whether all came out."""
    table = [[a[0] - b[0], a[1] ^ b[1], a[2] ^ b[2], a[3] ^ b[3]] for a, b in zip(reference, current)]
    found = []
    progress = True
    while progress:
        progress = False
        for cell in table:
            if cell[0] in (1, -1) and cell[1] and table_check(cell[1]) == cell[3]:
                sign, key, name = cell[0], cell[1], cell[2]
                found.append((sign, key, name))
                for position in table_positions(key):
                    other = table[position]
                    other[0] -= sign
                    other[1] ^= key
                    other[2] ^= name
                    other[3] ^= table_check(key)
                progress = True
    complete = all(cell == [0, 0, 0, 0] for cell in table)
    return found, complete


def components_fingerprint(path):
    design, lines = component_lines(path)
    buckets = [[] for _ in range(BUCKETS)]
    for name, line in lines.items():
        buckets[bucket_of(name)].append(line)
    digest = hashlib.sha256("\n".join(sorted(lines.values())).encode()).hexdigest()
    return {
        "count": len(lines),
        "units": design.dbu,
        "digest": digest,
        "masters": dict(sorted(Counter(component["master"] for component in design.components.values()).items())),
        "buckets": [short_digest(sorted(bucket)) for bucket in buckets],
        "difference_table": [[cell[0]] + ["%016x" % value for value in cell[1:]]
                             for cell in difference_table(lines)],
    }, lines


# GDS

def shape_line(shape):
    if shape.is_box():
        box = shape.box
        return "B %d %d %d %d" % (box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "P %s" % shape.polygon
    if shape.is_path():
        return "W %s" % shape.path
    if shape.is_edge():
        return "E %s" % shape.edge
    if shape.is_edge_pair():
        return "D %s" % shape.edge_pair
    if hasattr(shape, "is_point") and shape.is_point():
        return "O %s" % shape.point
    raise FingerprintError("shape of an unknown kind: %s" % shape)


def instance_line(instance, names):
    transformation = instance.cplx_trans if instance.is_complex() else instance.trans
    line = "%s %s" % (names[instance.cell_index], transformation)
    if instance.is_regular_array():
        line += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return line


def gds_fingerprint(path):
    try:
        import klayout.db as db
    except ImportError:
        raise FingerprintError("the klayout module is missing from %s" % sys.executable)
    if not os.path.isfile(path):
        raise FingerprintError("cannot read %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = sorted(cell.name for cell in layout.top_cells())
    if not tops:
        raise FingerprintError("%s: no cells" % path)

    base = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_base(info.layer, info.datatype):
            base.append(("%d/%d" % (info.layer, info.datatype), index))
    base.sort(key=lambda item: tuple(int(part) for part in item[0].split("/")))

    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    if len(set(names.values())) != len(names):
        raise FingerprintError("%s: two cells share a name" % path)

    # cells bottom up, so that instances of cells without base-layer shapes
    # (via cells of the routing) can be left out
    holds_base = {}
    cells = {}
    shape_count = 0
    for cell in layout.each_cell_bottom_up():
        cell = layout.cell(cell)
        layers = {}
        for layer, index in base:
            lines = [shape_line(shape) for shape in cell.shapes(index).each() if not shape.is_text()]
            if lines:
                lines.sort()
                layers[layer] = short_digest(lines)
                shape_count += len(lines)
        instances = sorted(instance_line(instance, names) for instance in cell.each_inst()
                           if holds_base[instance.cell_index])
        holds_base[cell.cell_index()] = bool(layers or instances)
        if not holds_base[cell.cell_index()]:
            continue
        entry = {"layers": layers}
        if instances:
            entry["instances"] = short_digest(instances)
            entry["instance_count"] = len(instances)
        cells[cell.name] = entry

    cell_digests = {name: short_digest(["%s %s" % item for item in sorted(entry["layers"].items())]
                                       + ["instances %s" % entry.get("instances", "-")])
                    for name, entry in cells.items()}
    digest = hashlib.sha256("\n".join("%s %s" % item for item in sorted(cell_digests.items())).encode()).hexdigest()
    return {
        "top": tops,
        "digest": digest,
        "base_layers": [layer for layer, _ in base],
        "shapes": shape_count,
        "cells": dict(sorted(cell_digests.items())),
        "top_cells": {name: cells[name] for name in tops if name in cells},
    }


# commands

def write(arguments):
    components, _ = components_fingerprint(arguments.def_file)
    gds = gds_fingerprint(arguments.gds)
    command = "%s write --def %s --gds %s --out %s" % (
        GENERATOR, shlex.quote(relative(arguments.def_file)), shlex.quote(relative(arguments.gds)),
        shlex.quote(relative(arguments.out)))
    fingerprint = {"generator": GENERATOR, "command": command, "format": FORMAT,
                   "components": components, "gds": gds}
    try:
        with open(arguments.out, "w") as handle:
            json.dump(fingerprint, handle, indent=1)
            handle.write("\n")
    except OSError as error:
        raise FingerprintError("cannot write %s: %s" % (arguments.out, error.strerror))
    print("fingerprint: %d components, %d masters, components %s" % (
        components["count"], len(components["masters"]), components["digest"][:16]))
    print("fingerprint: %d GDS cells with base-layer shapes under %s, %d shapes on %d base layers, base %s" % (
        len(gds["cells"]), " ".join(gds["top"]), gds["shapes"], len(gds["base_layers"]), gds["digest"][:16]))
    print("fingerprint: written to %s" % arguments.out)
    return 0


def compare_components(reference, current, lines, differences):
    if reference["units"] != current["units"]:
        differences.append("DEF units %s, the reference %s" % (current["units"], reference["units"]))
    if reference["count"] != current["count"]:
        differences.append("%d components, the reference %d" % (current["count"], reference["count"]))
    masters = []
    for master in sorted(set(reference["masters"]) | set(current["masters"])):
        now, then = current["masters"].get(master, 0), reference["masters"].get(master, 0)
        if now != then:
            masters.append("%d instances of %s, the reference %d" % (now, master, then))
    differences.extend(masters[:20])
    if len(masters) > 20:
        differences.append("(%d more masters differ in count)" % (len(masters) - 20))
    if reference["digest"] == current["digest"]:
        return
    differences.append("component digest %s, the reference %s" % (current["digest"][:16], reference["digest"][:16]))
    buckets = [index for index, (then, now) in enumerate(zip(reference["buckets"], current["buckets"])) if then != now]
    if buckets:
        differences.append("component buckets that differ: %s" % " ".join(str(index) for index in buckets))

    table = [[cell[0]] + [int(value, 16) for value in cell[1:]] for cell in reference["difference_table"]]
    current_table = [[cell[0]] + [int(value, 16) for value in cell[1:]] for cell in current["difference_table"]]
    found, complete = peel(table, current_table)
    by_key = {number(line, b"line"): line for line in lines.values()}
    by_name = {number(name, b"name"): name for name in lines}
    reference_only = {name for sign, _, name in found if sign > 0}
    named = []
    for sign, key, name in found:
        if sign < 0:
            line = by_key.get(key, "?")
            before = "had another cell, place or orientation in the reference" if name in reference_only \
                else "is not in the reference"
            named.append("component %s %s, now %s (bucket %d)" % (line.split()[0], before, line,
                                                                  bucket_of(line.split()[0])))
        elif name in by_name:
            if not any(other == name for other_sign, _, other in found if other_sign < 0):
                named.append("component %s had another line in the reference (bucket %d)"
                             % (by_name[name], bucket_of(by_name[name])))
        else:
            named.append("a component of the reference is missing here")
    named.sort()
    differences.extend(named[:10])
    if len(named) > 10:
        differences.append("(%d more components found, not listed)" % (len(named) - 10))
    if not complete:
        differences.append("more components differ than the difference table can name")


def compare_gds(reference, current, differences):
    if reference["top"] != current["top"]:
        differences.append("top cells %s, the reference %s" % (" ".join(current["top"]), " ".join(reference["top"])))
    if reference["base_layers"] != current["base_layers"]:
        differences.append("base layers %s, the reference %s" % (
            " ".join(current["base_layers"]), " ".join(reference["base_layers"])))
    if reference["digest"] == current["digest"]:
        return
    differences.append("base-layer digest %s, the reference %s" % (current["digest"][:16], reference["digest"][:16]))
    changed = []
    for name in sorted(set(reference["cells"]) | set(current["cells"])):
        then, now = reference["cells"].get(name), current["cells"].get(name)
        if then == now:
            continue
        if then is None:
            changed.append("GDS cell %s is new" % name)
        elif now is None:
            changed.append("GDS cell %s is missing or has no base-layer shape" % name)
        elif name in reference["top_cells"] and name in current["top_cells"]:
            old, new = reference["top_cells"][name], current["top_cells"][name]
            for layer in sorted(set(old["layers"]) | set(new["layers"])):
                if old["layers"].get(layer) != new["layers"].get(layer):
                    changed.append("GDS cell %s: shapes on %s differ" % (name, layer))
            if old.get("instances") != new.get("instances"):
                changed.append("GDS cell %s: instances differ (%d, the reference %d)" % (
                    name, new.get("instance_count", 0), old.get("instance_count", 0)))
        else:
            changed.append("GDS cell %s: base-layer shapes or instances differ" % name)
    differences.extend(changed[:20])
    if len(changed) > 20:
        differences.append("(%d more GDS cells differ)" % (len(changed) - 20))


def compare(arguments):
    try:
        with open(arguments.ref) as handle:
            reference = json.load(handle)
    except OSError as error:
        raise FingerprintError("cannot read %s: %s" % (arguments.ref, error.strerror))
    except ValueError as error:
        raise FingerprintError("%s is not JSON: %s" % (arguments.ref, error))
    if reference.get("generator") != GENERATOR or reference.get("format") != FORMAT:
        raise FingerprintError("%s was not written by %s format %d" % (arguments.ref, GENERATOR, FORMAT))
    for key in ("components", "gds"):
        if key not in reference:
            raise FingerprintError("%s has no %s" % (arguments.ref, key))

    components, lines = components_fingerprint(arguments.def_file)
    gds = gds_fingerprint(arguments.gds)
    differences = []
    compare_components(reference["components"], components, lines, differences)
    compare_gds(reference["gds"], gds, differences)
    print("fingerprint: %s and %s against %s (%s)" % (arguments.def_file, arguments.gds, arguments.ref,
                                                      reference["command"]))
    print("  components %d, the reference %d; base-layer shapes %d, the reference %d" % (
        components["count"], reference["components"]["count"], gds["shapes"], reference["gds"]["shapes"]))
    for difference in differences:
        print("  " + difference)
    print("fingerprint: %s" % ("FAIL, the base differs from the reference" if differences else "PASS"))
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("write", "write the fingerprint of a layout"),
                       ("compare", "compare a layout with a written fingerprint")):
        sub = commands.add_parser(name, help=text)
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--gds", required=True)
        sub.add_argument("--out" if name == "write" else "--ref", required=True)
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else compare(arguments)
    except (DefError, FingerprintError) as error:
        print("fingerprint: FAIL: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
