#!/usr/bin/env python3
"""Place the spare groups of release 1.1 on the routed release 1.0 layout."""

import argparse
import glob
import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
SRAM_LEFS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lef/*.lef")
NOT_LOGIC = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# reach of a group in the plan; the other 15 um of the 150 um limit are left
# for the group's spread and the legaliser's moves
PLAN_REACH = 135.0
MIN_CHANNEL = 20.0

# modules whose densest window gets a group of its own
DENSE_MODULES = [("matcher", r"^u_matcher\."), ("verify lane 0", r"^u_ransac\.u_lane0\."),
                 ("verify lane 1", r"^u_ransac\.u_lane1\."), ("solver", r"^u_ransac\.u_solver\.")]
DENSE_WINDOW = 100.0


def read_sizes():
    sizes = {}
    for path in [CELL_LEF] + sorted(glob.glob(SRAM_LEFS)):
        if not os.path.exists(path):
            sys.exit("spare plan: no LEF %s" % path)
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("spare plan: no cell sizes read")
    return sizes


def read_def(path, sizes):
    units = None
    rows = []
    cells = []
    macros = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit("spare plan: unparsed component line: %s" % line.strip())
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit("spare plan: no size for %s" % master)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                if master.startswith("sky130_sram"):
                    macros.append((name, x, y, x + width, y + height))
                elif not NOT_LOGIC.search(master) and not name.startswith("spare_"):
                    cells.append((name, x + width / 2, y + height / 2))
    if units is None or not rows or not cells or not macros:
        sys.exit("spare plan: %s lacks units, rows, cells or macros" % path)
    site = 0.46
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] / units + r[2] * site for r in rows), max(r[1] for r in rows) / units + 2.72)
    return core, cells, macros


def inside_macro(x, y, macros, margin):
    return any(x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin for _, x0, y0, x1, y1 in macros)


def outside_macros(point, macros, margin):
    """The point moved to the nearest edge of the macro it lies in or beside,
    for a cell in a narrow channel next to a macro."""
    x, y = point
    for _, x0, y0, x1, y1 in macros:
        if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
            moves = [(x0 - margin - x, 0.0), (x1 + margin - x, 0.0), (0.0, y0 - margin - y), (0.0, y1 + margin - y)]
            dx, dy = min(moves, key=lambda move: abs(move[0]) + abs(move[1]))
            x, y = x + dx, y + dy
    return (x, y)


def regions(core, macros):
    middle = (core[1] + core[3]) / 2
    south = [m for m in macros if (m[2] + m[4]) / 2 < middle]
    north = [m for m in macros if (m[2] + m[4]) / 2 >= middle]
    if not south or not north:
        sys.exit("spare plan: macros are not in a north and a south row")
    band = (core[0], max(m[4] for m in south), core[2], min(m[2] for m in north))
    edges = [("south edge", (core[0], core[1], core[2], min(m[2] for m in south))),
             ("north edge", (core[0], max(m[4] for m in north), core[2], core[3]))]
    channels = []
    for side, row in (("south", south), ("north", north)):
        row = sorted(row, key=lambda m: m[1])
        bottom, top = min(m[2] for m in row), max(m[4] for m in row)
        lefts = [core[0]] + [m[3] for m in row]
        rights = [m[1] for m in row] + [core[2]]
        for left, right in zip(lefts, rights):
            if right - left >= MIN_CHANNEL:
                channels.append(("%s channel" % side, (left, bottom, right, top)))
    return band, edges, channels


def hex_lattice(box, reach):
    """Staggered rows of points, the row count that needs the fewest.

    With rows pitch_y apart, a point between two rows lies at most
    (pitch_x^2 / 4 + pitch_y^2) / (2 pitch_y) from the nearest lattice point.
    The band's outer edges face macros, and the few cells there that this
    leaves beyond reach get groups of their own."""
    x0, y0, x1, y1 = box
    best = None
    for rows in range(1, 12):
        pitch_y = (y1 - y0) / rows
        inner = 2 * pitch_y * reach - pitch_y ** 2
        if inner <= 0:
            continue
        columns = max(1, math.ceil((x1 - x0) / (2 * math.sqrt(inner))))
        step = (x1 - x0) / columns
        points = []
        for row in range(rows):
            start = x0 + (step / 2 if row % 2 == 0 else 0.0)
            y = y0 + pitch_y * (row + 0.5)
            points += [(start + column * step, y) for column in range(columns + row % 2)]
        if best is None or len(points) < len(best):
            best = points
    return best


def line_points(box, reach, upright=False):
    """Points along a channel so that its whole box lies within reach of one;
    an upright channel gets them too where upright is set."""
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    if width >= height:
        half = math.sqrt(max(reach ** 2 - (height / 2) ** 2, (reach / 2) ** 2))
        count = max(1, math.ceil(width / (2 * half)))
        step = width / count
        return [(x0 + step * (index + 0.5), (y0 + y1) / 2) for index in range(count)]
    if upright:
        half = math.sqrt(max(reach ** 2 - (width / 2) ** 2, (reach / 2) ** 2))
        count = max(1, math.ceil(height / (2 * half)))
        step = height / count
        return [((x0 + x1) / 2, y0 + step * (index + 0.5)) for index in range(count)]
    return [((x0 + x1) / 2, (y0 + y1) / 2)]


def clamp(point, box, macros, margin):
    x, y = point
    x = min(max(x, box[0] + margin), box[2] - margin)
    y = min(max(y, box[1] + margin), box[3] - margin)
    return (x, y)


def plan(core, cells, macros, upright_channels=False):
    band, edges, channels = regions(core, macros)
    groups = []
    for point in hex_lattice(band, PLAN_REACH):
        groups.append((clamp(point, band, macros, 15.0), "band"))
    for name, box in edges:
        for point in line_points(box, PLAN_REACH):
            groups.append((clamp(point, box, macros, 15.0), name))
    for name, box in channels:
        margin = min(15.0, (box[2] - box[0]) / 2)
        for point in line_points(box, PLAN_REACH, upright_channels):
            groups.append((clamp(point, box, macros, margin), name))

    for module, pattern in DENSE_MODULES:
        members = [(x, y) for name, x, y in cells if re.match(pattern, name)]
        if not members:
            sys.exit("spare plan: no cells of the %s" % module)
        best = max(members, key=lambda p: sum(1 for q in members
                                               if abs(q[0] - p[0]) <= DENSE_WINDOW / 2
                                               and abs(q[1] - p[1]) <= DENSE_WINDOW / 2))
        groups.append((best, "dense " + module))

    # cells that the regular groups leave beyond reach get groups of their own,
    # each at the centre of the uncovered cells around the first one
    def uncovered():
        return [(x, y) for _, x, y in cells
                if min(math.hypot(x - gx, y - gy) for (gx, gy), _ in groups) > PLAN_REACH]
    left = uncovered()
    while left:
        x, y = left[0]
        near = [(u, v) for u, v in left if math.hypot(u - x, v - y) <= PLAN_REACH]
        centre = (sum(u for u, _ in near) / len(near), sum(v for _, v in near) / len(near))
        if math.hypot(centre[0] - x, centre[1] - y) > PLAN_REACH or inside_macro(*centre, macros, 5.0):
            centre = (x, y)
        if inside_macro(*centre, macros, 5.0):
            centre = outside_macros(centre, macros, 5.5)
        groups.append((centre, "gap"))
        left = uncovered()

    for (x, y), region in groups:
        if inside_macro(x, y, macros, 5.0):
            sys.exit("spare plan: a %s group at %.1f %.1f lies on a macro" % (region, x, y))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed release 1.0 DEF")
    parser.add_argument("--out", required=True, help="plan: group, x and y in um, region")
    parser.add_argument("--upright-channels", action="store_true",
                        help="points along the channels between macros too, for cells that repair adds there later")
    args = parser.parse_args()

    core, cells, macros = read_def(args.def_file, read_sizes())
    groups = plan(core, cells, macros, args.upright_channels)
    with open(args.out, "w") as handle:
        handle.write("# group x_um y_um region, from %s by scripts/spare_plan.py\n" % os.path.basename(args.def_file))
        for index, ((x, y), region) in enumerate(groups):
            handle.write("%03d %.2f %.2f %s\n" % (index, x, y, region.replace(" ", "_")))
    counts = {}
    for _, region in groups:
        counts[region.split()[0] if region.startswith(("dense", "gap")) else region] = \
            counts.get(region.split()[0] if region.startswith(("dense", "gap")) else region, 0) + 1
    print("spare plan: %d groups over %d logic cells (%s)" % (
        len(groups), len(cells), ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
