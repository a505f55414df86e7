#!/usr/bin/env python3
"""Scan shift simulation of a netlist with stitched chains."""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_tb.sv")
MODELS = os.path.join(ROOT, "tb", "models")
CHAINS = 8
MARGIN = 32

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w*_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w*_\d+$")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


class Failure(Exception):
    pass


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.parse(open(path).read())
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, text):
        stream = list(tokens(text))
        position = 0
        modules = 0

        def expression():
            nonlocal position
            if stream[position] == "{":
                depth = 0
                while True:
                    if stream[position] == "{":
                        depth += 1
                    elif stream[position] == "}":
                        depth -= 1
                    position += 1
                    if depth == 0:
                        return None
            name = stream[position]
            position += 1
            if stream[position] == "[":
                name += "[" + stream[position + 1] + "]"
                position += 3
            return name

        while position < len(stream):
            word = stream[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise Failure("netlist: more than one module; a flat netlist is needed")
                while stream[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                direction = word
                position += 1
                if stream[position] == "[":
                    high, low = int(stream[position + 1]), int(stream[position + 3])
                    position += 5
                    bits = range(min(high, low), max(high, low) + 1)
                else:
                    bits = None
                while stream[position] != ";":
                    name = stream[position]
                    if name != ",":
                        if direction != "wire":
                            for bit in (bits if bits is not None else [None]):
                                self.ports[name if bit is None else f"{name}[{bit}]"] = direction
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                if left is not None and right is not None and self.find(left) != self.find(right):
                    self.alias[self.find(left)] = self.find(right)
                position += 1
            elif word == "endmodule":
                position += 1
            else:
                master = word
                name = stream[position + 1]
                position += 2
                if stream[position] != "(":
                    raise Failure(f"netlist: cannot read the statement at {master} {name}")
                position += 1
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    if stream[position] != ".":
                        raise Failure(f"netlist: {name} connects pins by order")
                    pin = stream[position + 1]
                    position += 3
                    pins[pin] = None if stream[position] == ")" else expression()
                    position += 1
                position += 2
                self.cells[name] = (master, pins)

    def net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        return None if net is None else self.find(net)

    def forward(self, net):
        """Ends reached from a net through buffers and inverters, with their parity."""
        ends = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, inverted = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                ends.append(("port", net, None, inverted))
            for cell, pin in self.loads.get(net, []):
                master = self.cells[cell][0]
                if BUFFER.match(master) and pin == "A":
                    work.append((self.net(cell, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    work.append((self.net(cell, "Y"), 1 - inverted))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    ends.append(("flop", cell, pin, inverted))
                elif LOCKUP.match(master) and pin == "D":
                    ends.append(("latch", cell, pin, inverted))
        return ends

    def root(self, net, through_gates=False):
        """The port or cell behind a net, past buffers and inverters, and whether it arrives inverted."""
        inverted = 0
        for _ in range(256):
            if self.ports.get(net) == "input":
                return net, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            cell, pin = drivers[0]
            master = self.cells[cell][0]
            if BUFFER.match(master):
                net = self.net(cell, "A")
            elif INVERTER.match(master):
                net = self.net(cell, "A")
                inverted = 1 - inverted
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net(cell, "CLK")
            else:
                return cell, inverted
        return None, inverted


def trace_chains(netlist):
    """Each chain from scan_in[i] to scan_out[i] as flops, with the lockup latches on its links."""
    chains = {}
    problems = []
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        if netlist.ports.get(start) != "input":
            problems.append(f"chain {index}: the netlist has no input {start}")
            continue
        flops = []
        latches = 0
        seen = set()
        net = start
        previous = None
        while True:
            ends = netlist.forward(net)
            latch_ends = [end for end in ends if end[0] == "latch"]
            if latch_ends and previous is not None:
                if len(latch_ends) > 1:
                    problems.append(f"chain {index}: {previous} feeds {len(latch_ends)} lockup latches")
                    break
                latch = latch_ends[0][1]
                gate = netlist.root(netlist.net(latch, "GATE_N"), through_gates=True)
                launch = netlist.root(netlist.net(previous, "CLK"), through_gates=True)
                if gate[0] is None or gate != launch:
                    problems.append(f"chain {index}: lockup latch {latch} after {previous} "
                                    f"is not opened by that flop's clock")
                if latch_ends[0][3]:
                    problems.append(f"chain {index}: the link into {latch} is inverted")
                latches += 1
                ends = [end for end in ends if end[0] != "latch"] + netlist.forward(netlist.net(latch, "Q"))
            flop_ends = [end for end in ends if end[0] == "flop"]
            port_ends = [end for end in ends if end[0] == "port" and end[1].startswith("scan_out[")]
            here = previous or start
            if any(end[3] for end in flop_ends + port_ends):
                problems.append(f"chain {index}: the link after {here} is inverted")
            if len(flop_ends) > 1:
                names = ", ".join(end[1] for end in flop_ends[:4])
                problems.append(f"chain {index}: {here} feeds the scan input of {len(flop_ends)} flops ({names})")
                break
            if flop_ends:
                if port_ends:
                    problems.append(f"chain {index}: {here} feeds both a flop and {port_ends[0][1]}")
                flop = flop_ends[0][1]
                if flop in seen:
                    problems.append(f"chain {index}: the chain loops back to {flop}")
                    break
                seen.add(flop)
                flops.append(flop)
                previous = flop
                net = netlist.net(flop, "Q")
                if net is None:
                    problems.append(f"chain {index}: {flop} has no Q connection")
                    break
                continue
            if not port_ends:
                problems.append(f"chain {index}: the chain stops at {here}, which reaches no flop and no scan output")
            elif port_ends[0][1] != f"scan_out[{index}]":
                problems.append(f"chain {index}: the chain from {start} ends at {port_ends[0][1]}")
            break
        chains[index] = (flops, latches)
    return chains, problems


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if not words[0].isdigit():
            raise Failure(f"{path}:{number}: a line must begin with the chain index")
        index = int(words[0])
        if index in chains:
            raise Failure(f"{path}:{number}: chain {index} is listed twice")
        chains[index] = words[1:]
    missing = [index for index in range(CHAINS) if not chains.get(index)]
    if missing:
        raise Failure(f"{path}: chain(s) {', '.join(map(str, missing))} missing or empty")
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        raise Failure(f"{path}: chain index {extra[0]} is out of range")
    owner = {}
    for index, flops in chains.items():
        for flop in flops:
            if flop in owner:
                raise Failure(f"{path}: {flop} is in chain {owner[flop]} and chain {index}")
            owner[flop] = index
    return chains


def reset_synchronisers(rtl_top):
    return re.findall(r"^\s*reset_sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", open(rtl_top).read(), re.M)


def compare_structure(netlist, traced, listed):
    problems = []
    for index in range(CHAINS):
        flops = traced.get(index, ([], 0))[0]
        names = listed[index]
        if flops == names:
            continue
        for position, (seen, wanted) in enumerate(zip(flops, names)):
            if seen != wanted:
                problems.append(f"chain {index}: position {position} is {seen} in the netlist "
                                f"and {wanted} in the chain file")
                break
        else:
            problems.append(f"chain {index}: {len(flops)} flops in the netlist, {len(names)} in the chain file")
    on_chain = set()
    for flops, _ in traced.values():
        on_chain.update(flops)
    # a spare flop of release 1.1 joins a chain only once a fix uses it
    def unused_spare(name):
        net = netlist.net(name, "Q")
        return name.startswith("spare_") and (net is None or not netlist.loads.get(net))
    scan_flops = [name for name, (master, _) in netlist.cells.items()
                  if SCAN_FLOP.match(master) and not unused_spare(name)]
    loose = sorted(set(scan_flops) - on_chain)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    plain = sorted(name for name, (master, _) in netlist.cells.items()
                   if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master))
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin, such as {', '.join(plain[:3])}")
    for name in sorted(on_chain):
        enable = netlist.net(name, "SCE")
        source, inverted = netlist.root(enable) if enable else (None, 0)
        if source != "scan_en" or inverted:
            problems.append(f"{name}: its scan enable does not come from scan_en")
            break
    return problems


# stimulus

def lfsr_bits(seed, count):
    state = seed & 0xFFFF or 0xACE1
    for _ in range(count):
        bit = state & 1
        state >>= 1
        if bit:
            state ^= 0xB400
        yield bit


def build_stream(lengths, reset_positions, seed):
    """Bits per chain and cycle, with the name of the segment each cycle is in."""
    longest = max(lengths)
    span = longest + MARGIN
    streams = [[] for _ in range(CHAINS)]
    segments = []

    def add(name, count, bit_of):
        for cycle in range(count):
            for index in range(CHAINS):
                streams[index].append(bit_of(index, cycle))
            segments.append(name)

    add("0011", span, lambda index, cycle: (cycle >> 1) & 1)

    # one 1 walks through a field of 0s and one 0 through a field of 1s; each
    # chain's walker starts a cycle after the one before, so swapped outputs show
    add("walking one", 2 * span, lambda index, cycle: int(cycle == span + index))
    add("walking zero", 2 * span, lambda index, cycle: int(cycle != span + index))

    # every chain is loaded with its own random word that puts a 0 into each
    # reset synchroniser flop, and loaded again, so the word comes out as it went in
    generator = random.Random(seed)
    words = []
    for index in range(CHAINS):
        word = [generator.randint(0, 1) for _ in range(lengths[index])]
        for position in reset_positions.get(index, []):
            word[position] = 0
        words.append(word)
    add("reset hold", 2 * span + longest,
        lambda index, cycle: words[index][lengths[index] - 1 - cycle % lengths[index]])

    random_bits = [list(lfsr_bits(0x1D0F + 977 * index + seed, span)) for index in range(CHAINS)]
    add("random", span, lambda index, cycle: random_bits[index][cycle])
    add("flush", span, lambda index, cycle: (cycle >> 1) & 1)
    return streams, segments


# simulation

def strip_netlist(source, target):
    """A copy without instances that connect nothing (taps, fill, decaps), which the models make empty."""
    empty = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(\s*\)\s*;\s*$")
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if not empty.match(line):
                out.write(line)


def build(work, netlist_copy, kit, threads):
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS) if name.endswith(".v"))
    sources = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")] + models + [netlist_copy, BENCH]
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_tb", "-Mdir", objects,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()
    stamp = os.path.join(objects, "inputs.sha256")
    binary = os.path.join(objects, "Vscan_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print("scan shift: simulation build is up to date")
        return binary
    log = os.path.join(work, "build.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-20:]
        raise Failure("simulation build failed, see " + log + "\n" + "\n".join(tail))
    with open(stamp, "w") as handle:
        handle.write(key)
    print(f"scan shift: simulation built in {time.time() - started:.0f} s")
    return binary


def simulate(work, binary, streams, seed):
    cycles = len(streams[0])
    stream_file = os.path.join(work, "stream.hex")
    capture_file = os.path.join(work, "capture.hex")
    with open(stream_file, "w") as handle:
        for cycle in range(cycles):
            value = sum(streams[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{value:02x}\n")
    if os.path.exists(capture_file):
        os.remove(capture_file)
    log = os.path.join(work, "sim.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([binary, f"+stream={stream_file}", f"+capture={capture_file}",
                                 f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        raise Failure(f"simulation ended with status {result.returncode}, see {log}")
    values = [int(line, 16) for line in open(capture_file)]
    if len(values) != cycles:
        raise Failure(f"simulation wrote {len(values)} of {cycles} cycles, see {log}")
    print(f"scan shift: {cycles} shift cycles simulated in {time.time() - started:.1f} s")
    return [[(value >> index) & 1 for value in values] for index in range(CHAINS)]


def check_outputs(streams, captures, lengths, segments, names, reset_positions):
    """A bit shifted in before edge t leaves a chain of length L after edge t + L - 1."""
    problems = []
    unexplained = False
    cycles = len(segments)
    for index in range(CHAINS):
        length = lengths[index]
        sent = streams[index]
        seen = captures[index]
        wrong = [cycle for cycle in range(length - 1, cycles) if seen[cycle] != sent[cycle - length + 1]]
        if not wrong:
            continue
        by_segment = {}
        for cycle in wrong:
            by_segment.setdefault(segments[cycle - length + 1], []).append(cycle)
        detail = ", ".join(f"{name} {len(found)}" for name, found in by_segment.items())
        first = wrong[0]
        message = (f"chain {index}: {len(wrong)} of {cycles - length + 1} output bits differ ({detail}); "
                   f"first at cycle {first}: scan_out[{index}] = {seen[first]}, "
                   f"expected {sent[first - length + 1]} shifted in at cycle {first - length + 1}")
        fits = [delay for delay in range(1, max(lengths) + MARGIN)
                if all(seen[cycle] == sent[cycle - delay + 1] for cycle in range(delay - 1, cycles))]
        if fits:
            message += f"; the chain shifts as {fits[0]} flops, the chain file lists {length}"
        else:
            message += "; no chain length explains the output"
            unexplained = True
        problems.append(message)
    if unexplained:
        held = [f"{names[chain][position]} (chain {chain}, flop {position})"
                for chain, positions in sorted(reset_positions.items()) for position in positions]
        problems.append("flops changed while shifting; a domain cleared by its reset synchroniser does this, "
                        "and these flops carried 0s: " + ", ".join(held))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain file: index, then flops from scan_in to scan_out")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--rtl-top", default=os.path.join(ROOT, "rtl", "genoa_lre.v"),
                        help="top RTL, for the names of the reset synchronisers")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                     "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    try:
        listed = read_chain_file(arguments.chains)
        netlist = Netlist(arguments.netlist)
        traced, problems = trace_chains(netlist)
        problems += compare_structure(netlist, traced, listed)
        if problems:
            raise Failure("the chain file and the netlist disagree:\n  " + "\n  ".join(problems))

        lengths = [len(listed[index]) for index in range(CHAINS)]
        latches = [traced[index][1] for index in range(CHAINS)]
        for index in range(CHAINS):
            print(f"scan shift: chain {index}: {lengths[index]} flops, {latches[index]} lockup latches")

        synchronisers = reset_synchronisers(arguments.rtl_top)
        if not synchronisers:
            raise Failure(f"{arguments.rtl_top}: no reset synchroniser found")
        reset_positions = {}
        for instance in synchronisers:
            found = [(index, position) for index in range(CHAINS)
                     for position, name in enumerate(listed[index]) if name.startswith(instance + ".")]
            if not found:
                raise Failure(f"reset synchroniser {instance} has no flop on a chain")
            for index, position in found:
                reset_positions.setdefault(index, []).append(position)
                print(f"scan shift: {listed[index][position]} is flop {position} of chain {index}")

        streams, segments = build_stream(lengths, reset_positions, arguments.seed)
        copy = os.path.join(arguments.work, "netlist.v")
        strip_netlist(arguments.netlist, copy)
        binary = build(arguments.work, copy, arguments.kit, arguments.threads)
        captures = simulate(arguments.work, binary, streams, arguments.seed)
        problems = check_outputs(streams, captures, lengths, segments, listed, reset_positions)
        if problems:
            raise Failure("scan outputs differ from the chain file:\n  " + "\n  ".join(problems))
    except Failure as failure:
        print(f"scan shift: FAIL: {failure}")
        return 1

    print(f"scan shift: PASS: 8 chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(latches)} lockup latches, {len(segments)} cycles, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
