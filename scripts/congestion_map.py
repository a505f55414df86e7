#!/usr/bin/env python3
"""Draw a routing congestion map as a PNG from global route guides.

Guide boxes that span more than one gcell are wires; pins' and vias' access
boxes are left out. Each wire uses a track on each gcell edge that it
crosses, which gives the router's own demand per layer to within a few
percent. A gcell's colour is its fullest layer's demand over an estimate of
that layer's tracks (gcell size over pitch, less the router's adjustment):
dark blue under half, green at 0.7, yellow at 0.85, red at 1 and magenta
over. The estimate leaves out the tracks that the router finds beyond it, so
the map shows where demand gathers, and the router's overflow table stays the
figure of record. Macros are grey, and gcells of a given marker report are
white."""

import argparse
import re
import struct
import sys
import zlib

GCELL = 6.9
LAYERS = {"met1": ("H", 0.34), "met2": ("V", 0.46), "met3": ("H", 0.68), "met4": ("V", 0.92)}


def read_def(path):
    units, die, macros = None, None, []
    component = re.compile(r"^\s*-\s+(\S+)\s+(sky130_sram_\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = component.match(line)
                if match:
                    macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or not macros:
        sys.exit("congestion map: %s lacks units, die or macros" % path)
    return units, die, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_guides(path, units):
    """Guide boxes of wires by net, each a list of (x0, y0, x1, y1, layer)."""
    nets = []
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (met[1-4])\s*$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("("):
                nets.append([])
                continue
            match = box.match(line)
            if match and nets:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups()[:4])
                if max(x1 - x0, y1 - y0) > GCELL * 1.01:
                    nets[-1].append((x0, y0, x1, y1, match.group(5)))
    if not any(nets):
        sys.exit("congestion map: no wire guides on met1 to met4 in %s" % path)
    return nets


def overflow_boxes(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                found.append(tuple(float(value) for value in match.groups()))
    return found


def colour(share):
    # blue below half, through green and yellow to red at and over full
    share = max(0.0, min(share, 1.2))
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 110, 200)), (0.7, (40, 180, 80)),
             (0.85, (230, 210, 40)), (1.0, (230, 40, 30)), (1.2, (255, 0, 255))]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, for macro sizes")
    parser.add_argument("--adjust", default="met1=0.45,met2=0.1,met3=0.1,met4=0.0")
    parser.add_argument("--overflow", help="the router's congestion report, for rings")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    adjust = {name: float(value) for name, value in (item.split("=") for item in arguments.adjust.split(","))}
    units, die, macros = read_def(arguments.def_file)
    sizes = macro_sizes(arguments.lef)
    columns = int(die[2] / units / GCELL) + 1
    rows = int(die[3] / units / GCELL) + 1
    usage = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    # as the router counts, a wire uses a track on each gcell edge that it
    # crosses, booked to the gcell west or south of the edge; a net counts once
    # on an edge, however many of its boxes cross it
    for boxes in read_guides(arguments.guides, units):
        edges = set()
        for x0, y0, x1, y1, layer in boxes:
            row0, row1 = max(0, int(y0 / GCELL)), min(rows - 1, int((y1 - 1e-6) / GCELL))
            column0, column1 = max(0, int(x0 / GCELL)), min(columns - 1, int((x1 - 1e-6) / GCELL))
            if column1 - column0 >= row1 - row0:
                edges.update((layer, row, column) for row in range(row0, row1 + 1) for column in range(column0, column1))
            else:
                edges.update((layer, row, column) for row in range(row0, row1) for column in range(column0, column1 + 1))
        for layer, row, column in edges:
            usage[layer][row][column] += 1
    capacity = {layer: GCELL / pitch * (1.0 - adjust.get(layer, 0.0)) for layer, (_, pitch) in LAYERS.items()}

    blocked = [[False] * columns for _ in range(rows)]
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit("congestion map: no LEF size for %s" % master)
        width, height = sizes[master]
        for row in range(int(y / units / GCELL), min(rows, int((y / units + height) / GCELL))):
            for column in range(int(x / units / GCELL), min(columns, int((x / units + width) / GCELL))):
                blocked[row][column] = True

    rings = [[False] * columns for _ in range(rows)]
    if arguments.overflow:
        for x0, y0, x1, y1 in overflow_boxes(arguments.overflow):
            rings[int((y0 + y1) / 2 / GCELL)][int((x0 + x1) / 2 / GCELL)] = True

    shares = []
    pixels = []
    scale = arguments.scale
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if blocked[row][column]:
                pixel = (90, 90, 90)
            else:
                share = max(usage[layer][row][column] / capacity[layer] for layer in LAYERS)
                shares.append(share)
                pixel = colour(share)
            if rings[row][column]:
                pixel = (255, 255, 255)
            line.extend([pixel] * scale)
        for _ in range(scale):
            pixels.append(line)
    write_png(arguments.out, columns * scale, rows * scale, pixels)
    shares.sort()
    print("congestion map: %d x %d gcells of %.1f um, fullest layer share outside macros: median %.2f, 99th percentile %.2f, largest %.2f; %d overflowed gcells ringed; %s"
          % (columns, rows, GCELL, shares[len(shares) // 2], shares[int(len(shares) * 0.99)], shares[-1],
             sum(map(sum, rings)), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
