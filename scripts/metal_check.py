#!/usr/bin/env python3
"""Checks of a metal-only release against its start: cells as released, the used spares as tabled."""

import argparse
import csv
import re
import sys
from collections import defaultdict

from eco_check import DefError, read_def
from metal_map import MapError, read_nets

SPARE = re.compile(r"spare_g(\d+)_(\w+)_(\d+)$")
OUTPUTS = {"Q", "X", "Y"}


def read_connections(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] != "connect":
                raise ValueError(f"{path}:{number}: unreadable line")
            rows.append(tuple(fields[1:]))
    if not rows:
        raise ValueError(f"{path}: no connections")
    return rows


def check_spares(args):
    failures = []
    try:
        start = read_def(args.start)
        final = read_def(args.final)
        nets = read_nets(args.final)
        start_nets = read_nets(args.start)
        rows = read_connections(args.connections)
        with open(args.table) as handle:
            table = list(csv.DictReader(handle))
    except (DefError, MapError, OSError, ValueError) as error:
        print(f"metal spares: FAIL: {error}")
        return 1

    # cells: the same set, masters, places and orientations
    for name in sorted(set(start.components) | set(final.components)):
        before = start.components.get(name)
        after = final.components.get(name)
        if before is None or after is None:
            failures.append(f"cell {name} {'added' if before is None else 'removed'}")
        elif (before["master"], before["x"], before["y"], before["orient"]) != (after["master"], after["x"], after["y"], after["orient"]):
            failures.append(f"cell {name} changed from {before['master']} at {before['x']},{before['y']} to {after['master']} at {after['x']},{after['y']}")

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    start_pin_net = {}
    for net, pins in start_nets.items():
        for pin in pins:
            start_pin_net[pin] = net

    # each tabled connection is in the layout
    for instance, pin, net in rows:
        found = pin_net.get((instance, pin))
        if found != net:
            failures.append(f"{instance}/{pin} is on {found}, the table says {net}")

    # used spares: the table's, and no other spare changed
    tabled = {row["instance"] for row in table if row["cell"] != "sky130_fd_sc_hd__conb_1"}
    connected = {instance for instance, _pin, _net in rows if SPARE.match(instance)}
    if tabled != connected:
        failures.append(f"used spares in the table {sorted(tabled - connected)} and in the connections {sorted(connected - tabled)} differ")
    for row in table:
        if row["instance"] not in final.components:
            failures.append(f"tabled spare {row['instance']} is not in the layout")
        elif final.components[row["instance"]]["master"] != row["cell"]:
            failures.append(f"tabled spare {row['instance']} is a {final.components[row['instance']]['master']}, not {row['cell']}")
    used_pins = {(instance, pin) for instance, pin, _net in rows}
    for (instance, pin), net in sorted(start_pin_net.items()):
        if not SPARE.match(instance) or (instance, pin) in used_pins:
            continue
        if pin_net.get((instance, pin)) != net:
            failures.append(f"spare pin {instance}/{pin} left {net} for {pin_net.get((instance, pin))} outside the table")
    for instance in final.components:
        match = SPARE.match(instance)
        if match and instance not in tabled:
            for pin in OUTPUTS:
                if (instance, pin) in pin_net:
                    failures.append(f"unused spare {instance} drives {pin_net[(instance, pin)]}")

    cells = defaultdict(int)
    for instance in tabled:
        cells[final.components[instance]["master"].replace("sky130_fd_sc_hd__", "")] += 1 if instance in final.components else 0
    print(f"metal spares: {len(final.components)} cells against {len(start.components)} in the start, "
          f"{len(rows)} tabled connections, used spares {', '.join(f'{cell} {count}' for cell, count in sorted(cells.items()))}")
    for failure in failures[:args.max_list]:
        print(f"  {failure}")
    if failures:
        print(f"metal spares: FAIL, {len(failures)} faults")
        return 1
    print("metal spares: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spares = commands.add_parser("spares", help="cells as released and spares as tabled")
    spares.add_argument("--start", required=True, help="DEF of the released start")
    spares.add_argument("--final", required=True, help="DEF of the metal-only release")
    spares.add_argument("--connections", required=True)
    spares.add_argument("--table", required=True, help="used spares, CSV")
    spares.add_argument("--max-list", type=int, default=40)
    args = parser.parse_args()
    sys.exit(check_spares(args))


if __name__ == "__main__":
    main()
