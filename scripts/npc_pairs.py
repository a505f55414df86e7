#!/usr/bin/env python3
"""Pairs of standard cells whose abutment breaks the NPC spacing rule.

Reads the cell library's GDS and a DEF, takes every cell master that the DEF
places, and for each ordered pair (left, right) in both row orientations
(R0 and MX) abuts the two cells, merges their NPC shapes (95/20) and looks
for spacing or notches under 0.27 um (rule npc.2) that the two cells do not
have alone. Prints the pairs found and, for each master, how many pairs it is
in and how many instances the DEF has. Masters without NPC shapes, such as
fill, are left out. Exits with 1 when no master of the DEF has NPC shapes in
the GDS, or one with NPC shapes has no boundary.

    npc_pairs.py LIBRARY.gds DESIGN.def
"""
import collections
import re
import sys

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
SPACE_NM = 270
ROW_NM = 2720
NEAR_NM = 400


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    with open(sys.argv[2]) as stream:
        used = collections.Counter(
            re.findall(r"^\s*-\s+\S+\s+(sky130_fd_sc_hd__\w+)", stream.read(), re.M))
    npc = layout.layer(*NPC)
    boundary = layout.layer(*BOUNDARY)
    cells = {}
    for name in used:
        cell = layout.cell(name)
        if cell is None:
            continue
        shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
        if shapes.is_empty():
            continue
        box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        if box.empty():
            sys.exit("npc pairs: %s has NPC shapes but no boundary" % name)
        cells[name] = (box.width(), shapes)
    if not cells:
        sys.exit("npc pairs: no master of the DEF has NPC shapes in the GDS")

    pairs = []
    count = collections.Counter()
    names = sorted(cells)
    for orient in ("R0", "MX"):
        trans = db.Trans() if orient == "R0" else db.Trans(db.Trans.M0, db.Vector(0, ROW_NM))
        placed = {name: (width, shapes.transformed(trans)) for name, (width, shapes) in cells.items()}
        for left in names:
            width, left_shapes = placed[left]
            if (left_shapes & db.Region(db.Box(width - 300, 0, width, ROW_NM))).is_empty():
                continue
            alone_left = left_shapes.space_check(SPACE_NM).count()
            for right in names:
                right_shapes = placed[right][1].moved(db.Vector(width, 0))
                if (right_shapes & db.Region(db.Box(width, 0, width + 300, ROW_NM))).is_empty():
                    continue
                found = (left_shapes + right_shapes).merged().space_check(SPACE_NM)
                alone = alone_left + right_shapes.space_check(SPACE_NM).count()
                near = [pair for pair in found.each()
                        if min(abs((pair.first.p1.x + pair.first.p2.x) / 2 - width),
                               abs((pair.second.p1.x + pair.second.p2.x) / 2 - width)) < NEAR_NM]
                if near and found.count() > alone:
                    pairs.append((orient, left, right))
                    count[left] += 1
                    count[right] += 1
    for pair in pairs:
        print("%s %s %s" % pair)
    print("%d ordered pairs over %d masters" % (len(pairs), len(names)))
    for name, number in count.most_common():
        print("%-40s pairs %4d instances %6d" % (name, number, used[name]))


if __name__ == "__main__":
    main()
