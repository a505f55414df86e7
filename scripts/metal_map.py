#!/usr/bin/env python3
"""Maps release 1.2's logic change onto spare cells of the routed release 1.1 layout."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from eco_check import DefError, read_def

OUTPUTS = {"Q", "Q_N", "X", "Y", "HI", "LO", "GCLK", "SUM", "COUT"}
SEQUENTIAL = ("df", "sdf", "sedf", "edf", "dl", "sdl", "conb")
BUFFERS = ("buf_", "clkbuf_")
SPARE = re.compile(r"spare_g(\d+)_(\w+)_(\d+)$")


class MapError(Exception):
    pass


# cell functions from the Liberty
def read_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n    cell \("?(\w+)"?\) \{', text):
        end = text.find("\n    cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        outputs = {}
        for pin in re.finditer(r'pin \("?(\w+)"?\) \{(.*?)\n        \}', body, re.S):
            if re.search(r'direction : "?output', pin.group(2)):
                function = re.search(r'\bfunction : "([^"]*)"', pin.group(2))
                if function:
                    outputs[pin.group(1)] = function.group(1)
        functions[match.group(1)] = outputs
    if not functions:
        raise MapError(f"no cells read from {path}")
    return functions


def python_expression(function):
    for old, new in (("!", " not "), ("&", " and "), ("*", " and "), ("|", " or "), ("+", " or "), ("^", " != ")):
        function = function.replace(old, new)
    return function


# connectivity from the DEF's NETS section
def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"NETS \d+ ;", line):
                break
        else:
            raise MapError(f"{path}: no NETS section")
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                return nets
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets[name] = []
                pins_done = False
            if stripped.startswith("+"):
                pins_done = True
            if name is not None and not pins_done and "(" in stripped:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    nets[name].append((instance, pin))
            if stripped.endswith(";"):
                name = None
    raise MapError(f"{path}: NETS section does not end")


class Layout:
    def __init__(self, def_path, liberty):
        try:
            self.design = read_def(def_path)
        except DefError as error:
            raise MapError(str(error))
        self.functions = read_functions(liberty)
        self.nets = read_nets(def_path)
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"].replace("sky130_fd_sc_hd__", "")

    def place(self, instance):
        component = self.design.components[instance]
        return component["x"] / self.design.dbu, component["y"] / self.design.dbu

    def combinational(self, instance):
        master = self.master(instance)
        full = "sky130_fd_sc_hd__" + master
        return not master.startswith(SEQUENTIAL) and bool(self.functions.get(full))

    def register(self, name):
        # the DEF escapes a bus index
        name = name.replace("[", "\\[").replace("]", "\\]")
        found = [instance for instance in self.design.components
                 if instance == name or instance.startswith(name + "$")]
        if len(found) != 1:
            raise MapError(f"register {name}: {len(found)} instances match")
        return found[0]

    def q(self, name):
        return self.pin_net[(self.register(name), "Q")]

    def value(self, net, inputs, depth=0):
        if net in inputs:
            return inputs[net]
        if depth > 40 or net not in self.driver:
            raise MapError(f"net {net} is not a function of the given inputs")
        instance, pin = self.driver[net]
        if not self.combinational(instance):
            raise MapError(f"net {net} comes from a register")
        function = self.functions["sky130_fd_sc_hd__" + self.master(instance)][pin]
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        values = {name: self.value(self.pin_net[(instance, name)], inputs, depth + 1) for name in names}
        return bool(eval(python_expression(function), {}, values))

    def forward_nets(self, nets, levels):
        seen = set(nets)
        front = set(nets)
        for _ in range(levels):
            following = set()
            for net in front:
                for instance, _pin in self.loads[net]:
                    if self.combinational(instance):
                        for pin in OUTPUTS:
                            out = self.pin_net.get((instance, pin))
                            if out and out not in seen:
                                seen.add(out)
                                following.add(out)
            front = following
        return seen

    def truth_tables(self, inputs, levels):
        """Truth tables of the nets within a few gates of the inputs that depend on nothing else."""
        tables = {}
        for net in sorted(self.forward_nets(inputs, levels)):
            try:
                tables[net] = [self.value(net, {name: bool(index >> bit & 1) for bit, name in enumerate(inputs)})
                               for index in range(1 << len(inputs))]
            except MapError:
                continue
        return tables

    def net_of_function(self, inputs, wanted, levels=6):
        """The nets within a few gates of the inputs whose truth table is wanted(index)."""
        found = []
        for net in sorted(self.forward_nets(inputs, levels)):
            try:
                table = [self.value(net, {name: bool(index >> bit & 1) for bit, name in enumerate(inputs)})
                         for index in range(1 << len(inputs))]
            except MapError:
                continue
            if table == [wanted(index) for index in range(1 << len(inputs))]:
                found.append(net)
        return found

    def leaf_loads(self, net, path=()):
        """Loads of a net, through buffers, with the buffers passed."""
        leaves = []
        for instance, pin in self.loads[net]:
            if self.master(instance).startswith(BUFFERS):
                leaves += self.leaf_loads(self.pin_net[(instance, "X")], path + (instance,))
            else:
                leaves.append((instance, pin, net))
        return leaves

    def registers_fed(self, instance):
        found = set()
        seen = set()
        front = [self.pin_net[(instance, pin)] for pin in OUTPUTS if (instance, pin) in self.pin_net]
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads[net]:
                if self.combinational(load):
                    front += [self.pin_net[(load, out)] for out in OUTPUTS if (load, out) in self.pin_net]
                else:
                    found.add((load, pin))
        return found


# the change of release 1.2, by RTL name. Each new gate is a mux2 whose A1
# input stays on its group's low tie: X = S ? 0 : A0 (A0 and not S), or
# X = S ? A1 : A0 where A1 is a patch net
def plan_change(layout):
    request = "u_ahb_slave.access_request"
    settle = "u_ahb_slave.settle[3]"
    acknowledge = "u_ahb_slave.u_acknowledge_sync.stage2"
    core_up = "u_ahb_slave.u_core_up_sync.stage2"
    request_flop = layout.register(request)

    # keypoints != 0 from nets of release 1.1 that are strong enough to reach a
    # spare group: the widest OR of keypoint bits that a strong net already carries,
    # and a net of each other bit, four of one polarity and one of the other.
    # The matcher's own keypoints == 0 is a nor2 whose wire to any group breaks
    # the slew limit
    keypoints = [layout.q(f"u_frame_control.keypoints[{bit}]") for bit in range(9)]
    tables = layout.truth_tables(keypoints, levels=4)
    widest = None
    for net, table in tables.items():
        for size in range(len(keypoints), 1, -1):
            bits = [bit for bit in range(len(keypoints)) if table[1 << bit]]
            if len(bits) == size and table == [bool(index & sum(1 << bit for bit in bits)) for index in range(512)]:
                strong = weight(layout, layout.driver[net][0]) == 1.0
                if strong and (widest is None or size > len(widest[1])):
                    widest = (net, bits)
    if widest is None:
        raise MapError("no net carries an OR of keypoint bits")
    any_high, high_bits = widest
    rest = [bit for bit in range(len(keypoints)) if bit not in high_bits]
    if len(rest) != 5:
        raise MapError(f"{any_high} covers bits {high_bits}; the mapping needs exactly five bits left, not {len(rest)}")
    single = {}
    for bit in rest:
        for polarity in (True, False):
            wanted = [bool(index >> bit & 1) == polarity for index in range(512)]
            found = [net for net, table in tables.items() if table == wanted]
            # the strongest driver, a gate before a register
            found.sort(key=lambda net: (weight(layout, layout.driver[net][0]),
                                        not layout.combinational(layout.driver[net][0]), net))
            if found:
                single[(bit, polarity)] = found[0]
    low_bits = [bit for bit in rest if (bit, False) in single]
    if not low_bits or any((bit, True) not in single for bit in rest if bit != low_bits[0]):
        raise MapError(f"keypoint bits {rest}: no net of each polarity needed ({sorted(single)})")
    low = low_bits[0]
    high = [single[(bit, True)] for bit in rest if bit != low]

    # STATUS.matching: the load of phase_matching that feeds access_read_data[1] alone
    status_register = layout.register("u_core_registers.access_read_data[1]")
    status_loads = []
    for instance, pin, net in layout.leaf_loads(layout.q("u_frame_control.phase_matching")):
        if layout.combinational(instance) and layout.registers_fed(instance) == {(status_register, "D")}:
            status_loads.append((instance, pin, net))
    if len(status_loads) != 1:
        raise MapError(f"STATUS.matching: {len(status_loads)} loads of phase_matching feed access_read_data[1] alone")
    status_instance, status_pin, status_net = status_loads[0]

    # settle[3]: every functional load; the scan path stays on the register
    settle_net = layout.q(settle)
    settle_loads = [(instance, pin) for instance, pin in layout.loads[settle_net] if pin not in ("SCD",)]
    if not settle_loads:
        raise MapError("settle[3] has no functional load")

    # not core_up_hclk: an inverter that release 1.1 already hangs on it
    core_up_net = layout.q(core_up)
    inverted = [layout.pin_net[(instance, "Y")] for instance, pin in layout.loads[core_up_net]
                if layout.master(instance).startswith("inv_")]
    if not inverted:
        raise MapError("no inverter on core_up_hclk")

    request_net = layout.q(request)
    request_d = layout.pin_net[(request_flop, "D")]
    gates = [
        {"name": "keypoints_none_a", "cell": "nor2_2", "function": f"no keypoint bit {rest[0]} or {rest[1]}",
         "rtl": "u_core_registers.matching_reported (part)",
         "inputs": {"A": high[0], "B": high[1]}, "loads": []},
        {"name": "keypoints_some_a", "cell": "nand2_2", "function": f"keypoint bit {rest[0]}, {rest[1]} or {low}",
         "rtl": "u_core_registers.matching_reported (part)",
         "inputs": {"A": "@keypoints_none_a", "B": single[(low, False)]}, "loads": []},
        {"name": "keypoints_some_b", "cell": "or2_2", "function": "keypoint bit " + " or ".join(str(bit) for bit in rest[2:] if bit != low),
         "rtl": "u_core_registers.matching_reported (part)",
         "inputs": {"A": high[2], "B": high[3]}, "loads": []},
        {"name": "matching_low_n", "cell": "o21ai_2", "function": "not (phase_matching and keypoint bits 0 to 4 not all 0)",
         "rtl": "u_core_registers.matching_reported (part)",
         "inputs": {"A1": "@keypoints_some_a", "A2": "@keypoints_some_b", "B1": status_net}, "loads": []},
        {"name": "matching_low", "cell": "inv_2", "function": "phase_matching and keypoint bits 0 to 4 not all 0",
         "rtl": "u_core_registers.matching_reported (part)",
         "inputs": {"A": "@matching_low_n"}, "loads": []},
        {"name": "status_matching", "cell": "mux2_2",
         "function": f"keypoint bits {high_bits[0]} to {high_bits[-1]} not all 0 ? phase_matching : matching_low",
         "rtl": "u_core_registers.matching_reported",
         "inputs": {"S": any_high, "A0": "@matching_low", "A1": status_net}, "loads": [(status_instance, status_pin)]},
        {"name": "request_low", "cell": "inv_2", "function": "not access_request",
         "rtl": "u_ahb_slave.settled (part)",
         "inputs": {"A": request_net}, "loads": []},
        {"name": "settled", "cell": "and2_2", "function": "settle[3] and not access_request",
         "rtl": "u_ahb_slave.settled",
         "inputs": {"A": settle_net, "B": "@request_low"}, "loads": settle_loads},
        {"name": "request_hold", "cell": "nor2_2", "function": "core_up_hclk and not acknowledge_hclk",
         "rtl": "u_ahb_slave.access_request (held)",
         "inputs": {"A": layout.q(acknowledge), "B": inverted[0]}, "loads": []},
        {"name": "request_next", "cell": "mux2_2", "function": "access_request ? request_hold : raise (the released next state)",
         "rtl": "u_ahb_slave.access_request (D)",
         "inputs": {"S": request_net, "A0": request_d, "A1": "@request_hold"}, "loads": [(request_flop, "D")]},
    ]
    unreset = [request, acknowledge, core_up, "u_ahb_slave.u_acknowledge_sync.stage1",
               "u_ahb_slave.u_core_up_sync.stage1"]
    unreset += [f"u_register_file.u_event_sync.stage{stage}[{bit}]" for stage in (1, 2) for bit in range(3)]
    return gates, [layout.register(name) for name in unreset], f"{any_high} (bits {high_bits})"


def spare_groups(layout):
    groups = defaultdict(dict)
    for instance in layout.design.components:
        match = SPARE.match(instance)
        if match:
            groups[match.group(1)].setdefault(match.group(2), []).append(instance)
    return groups


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def weight(layout, instance):
    """Wire cost per um for a driver: a weak driver pays more, so its spare lands near it."""
    master = layout.master(instance)
    strength = int(master.rsplit("_", 1)[1]) if master.rsplit("_", 1)[1].isdigit() else 1
    return 4.0 if strength <= 1 else 2.0 if strength == 2 else 1.0


def gate_cost(layout, gate, place, places):
    cost = 0.0
    for net in gate["inputs"].values():
        if net.startswith("@"):
            cost += distance(places[net[1:]], place)
        elif net in layout.driver:
            driver = layout.driver[net][0]
            cost += weight(layout, driver) * distance(layout.place(driver), place)
    for instance, _pin in gate["loads"]:
        cost += distance(place, layout.place(instance))
    return cost


def clusters_of(gates):
    """Gates joined by patch nets, each set placed together."""
    owner = {gate["name"]: gate["name"] for gate in gates}

    def root(name):
        while owner[name] != name:
            name = owner[name]
        return name

    for gate in gates:
        for net in gate["inputs"].values():
            if net.startswith("@"):
                owner[root(net[1:])] = root(gate["name"])
    clusters = defaultdict(list)
    for gate in gates:
        clusters[root(gate["name"])].append(gate)
    return list(clusters.values())


def choose_spares(layout, gates, groups, nearest=4):
    """A spare of each gate's cell, each used once, at the least weighted wire length in sum.
    A set of joined gates takes its cells from the few groups nearest its fixed pins."""
    chosen = {}
    used = set()
    for cluster in clusters_of(gates):
        fixed = []
        for gate in cluster:
            for net in gate["inputs"].values():
                if not net.startswith("@") and net in layout.driver:
                    driver = layout.driver[net][0]
                    fixed.append((weight(layout, driver), layout.place(driver)))
            fixed += [(1.0, layout.place(instance)) for instance, _pin in gate["loads"]]
        total = sum(share for share, _place in fixed)
        centre = (sum(share * place[0] for share, place in fixed) / total,
                  sum(share * place[1] for share, place in fixed) / total)
        near = sorted(groups, key=lambda group: distance(layout.place(f"spare_g{group}_tie"), centre))[:nearest]
        options = {}
        for gate in cluster:
            options[gate["name"]] = [instance for group in near for instance in groups[group].get(gate["cell"], [])
                                     if instance not in used]
            if not options[gate["name"]]:
                raise MapError(f"no free spare {gate['cell']} in groups {near} for {gate['name']}")
        best = None

        def search(index, taken, places):
            nonlocal best
            if index == len(cluster):
                cost = sum(gate_cost(layout, gate, places[gate["name"]], places) for gate in cluster)
                if best is None or cost < best[0]:
                    best = (cost, dict(taken))
                return
            gate = cluster[index]
            for instance in options[gate["name"]]:
                if instance in taken.values():
                    continue
                taken[gate["name"]] = instance
                places[gate["name"]] = layout.place(instance)
                search(index + 1, taken, places)
                del taken[gate["name"]]
                del places[gate["name"]]

        search(0, {}, {})
        if best is None:
            raise MapError(f"no set of free spares for {[gate['name'] for gate in cluster]}")
        places = {name: layout.place(instance) for name, instance in best[1].items()}
        for gate in cluster:
            instance = best[1][gate["name"]]
            used.add(instance)
            chosen[gate["name"]] = {"gate": gate, "instance": instance, "group": SPARE.match(instance).group(1),
                                    "cost": gate_cost(layout, gate, places[gate["name"]], places)}
    return {gate["name"]: chosen[gate["name"]] for gate in gates}


def longest_wires(layout, chosen):
    """Each patch input and output with the distance from its driver to its farthest pin."""
    places = {name: layout.place(choice["instance"]) for name, choice in chosen.items()}
    rows = []
    for name, choice in chosen.items():
        for pin, net in choice["gate"]["inputs"].items():
            if net.startswith("@"):
                continue
            driver = layout.driver[net][0]
            pins = [layout.place(load) for load, _pin in layout.loads[net]] + [places[name]]
            rows.append((net, driver, layout.master(driver),
                         max(distance(layout.place(driver), place) for place in pins)))
        pins = [layout.place(load) for load, _pin in choice["gate"]["loads"]]
        pins += [places[other] for other, value in chosen.items()
                 if "@" + name in value["gate"]["inputs"].values()]
        rows.append((f"eco12_{name}", choice["instance"], choice["gate"]["cell"],
                     max(distance(places[name], place) for place in pins)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed release 1.1 layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth", required=True, help="the copy's synthesis netlist")
    parser.add_argument("--frozen-synth", required=True, help="the frozen synthesis netlist")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_path, args.liberty)
        gates, unreset, zero = plan_change(layout)
    except MapError as error:
        sys.exit(f"metal map: FAIL: {error}")

    # netlist comparison: registers whose flop lost its reset, and units whose logic changed
    changed_units, reset_removed = compare_netlists(args.frozen_synth, args.synth)
    expected = sorted(name.split("$")[0].replace("\\", "") for name in unreset)
    if reset_removed != expected:
        sys.exit(f"metal map: FAIL: the copy's netlist removes the reset of {reset_removed}, the map of {expected}")

    groups = spare_groups(layout)
    try:
        chosen = choose_spares(layout, gates, groups)
    except MapError as error:
        sys.exit(f"metal map: FAIL: {error}")

    # reset pins held inactive by the nearest group's high tie
    ties = {}
    for register in unreset:
        place = layout.place(register)
        group = min(groups, key=lambda group: distance(layout.place(f"spare_g{group}_tie"), place))
        ties[register] = group

    os.makedirs(args.out, exist_ok=True)
    connections = []
    for name, choice in chosen.items():
        instance = choice["instance"]
        for pin, net in choice["gate"]["inputs"].items():
            if net.startswith("@"):
                net = f"eco12_{net[1:]}"
            connections.append(("connect", instance, pin, net))
        output = "X" if layout.master(instance).startswith(("mux2", "and2", "or2", "buf")) else "Y"
        connections.append(("connect", instance, output, f"eco12_{name}"))
        for load, pin in choice["gate"]["loads"]:
            connections.append(("connect", load, pin, f"eco12_{name}"))
    for register, group in ties.items():
        connections.append(("connect", register, "RESET_B", f"spare_g{group}_tie_hi"))
    with open(os.path.join(args.out, "connections.tsv"), "w") as handle:
        handle.write("# action instance pin net; generated by scripts/metal_map.py\n")
        for row in connections:
            handle.write("\t".join(row) + "\n")

    with open(os.path.join(args.out, "used_spares.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "group", "function", "rtl_signal", "x_um", "y_um", "weighted_wire_um"])
        for name, choice in sorted(chosen.items(), key=lambda item: item[1]["instance"]):
            x, y = layout.place(choice["instance"])
            writer.writerow([choice["instance"], "sky130_fd_sc_hd__" + choice["gate"]["cell"], choice["group"], choice["gate"]["function"],
                             choice["gate"]["rtl"], f"{x:.2f}", f"{y:.2f}", f"{choice['cost']:.1f}"])
        for register, group in sorted(ties.items()):
            writer.writerow([f"spare_g{group}_tie", "sky130_fd_sc_hd__conb_1", group, "high tie of a reset pin",
                             f"{register.split('$')[0]} (no reset)", "", "", ""])

    used = {choice["instance"] for choice in chosen.values()}
    with open(os.path.join(args.out, "spares_left.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "cells_left", "used"])
        for group, cells in sorted(groups.items()):
            left = sum(1 for members in cells.values() for instance in members if instance not in used)
            taken = [instance for members in cells.values() for instance in members if instance in used]
            writer.writerow([group, left, " ".join(taken)])

    print(f"metal map: widest OR of keypoint bits is net {zero}")
    print(f"metal map: units changed in the copy's netlist: {', '.join(changed_units)}")
    print(f"metal map: registers without reset in the copy: {', '.join(reset_removed)}")
    for name, choice in chosen.items():
        print(f"metal map: {name:16s} {choice['instance']:24s} group {choice['group']}, pins {choice['cost']:.1f} um apart in sum")
    for register, group in ties.items():
        print(f"metal map: {register} RESET_B to spare_g{group}_tie_hi")
    for net, driver, master, length in longest_wires(layout, chosen):
        print(f"metal map: net {net:28s} driven by {master:10s} reaches {length:6.1f} um ({driver})")
    print(f"metal map: {len(connections)} connections, {len(chosen)} spare gates and {len(set(ties.values()))} tie cells used")


# registers by name with their cell, and cells per unit, in a flat netlist
def netlist_cells(path):
    registers = {}
    units = defaultdict(lambda: defaultdict(int))
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", re.M)
    for cell, name in pattern.findall(open(path).read()):
        base = cell.replace("sky130_fd_sc_hd__", "")
        unit = name.split(".")[0] if "." in name else "top"
        units[unit][base] += 1
        if base.startswith(("df", "sdf", "edf", "sedf")):
            registers[name.split("$")[0]] = base
    return registers, units


def compare_netlists(frozen_path, copy_path):
    frozen_registers, frozen_units = netlist_cells(frozen_path)
    copy_registers, copy_units = netlist_cells(copy_path)
    if set(frozen_registers) != set(copy_registers):
        raise SystemExit(f"metal map: FAIL: the registers differ: only frozen {sorted(set(frozen_registers) - set(copy_registers))[:5]}, "
                         f"only copy {sorted(set(copy_registers) - set(frozen_registers))[:5]}")
    reset_removed = sorted(name for name in frozen_registers
                           if "rtp" in frozen_registers[name] and "rtp" not in copy_registers[name])
    changed = sorted(unit for unit in set(frozen_units) | set(copy_units) if frozen_units[unit] != copy_units[unit])
    return changed, reset_removed


if __name__ == "__main__":
    main()
