#!/usr/bin/env python3
"""Bad inputs of the metal-only release check, on small layouts written here."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "metal_check.py")
WORK = os.path.join(ROOT, "build", "tests", "metal")

CELLS = {
    "spare_g001_tie": ("conb_1", 100000, 100000),
    "spare_g001_mux2_2_0": ("mux2_2", 104000, 100000),
    "spare_g001_inv_2_0": ("inv_2", 110000, 100000),
    "u_driver": ("buf_2", 120000, 100000),
    "u_load": ("nand2_1", 130000, 100000),
}
START_NETS = {
    "spare_g001_tie_lo": [("spare_g001_tie", "LO"), ("spare_g001_mux2_2_0", "A0"), ("spare_g001_mux2_2_0", "A1"),
                          ("spare_g001_mux2_2_0", "S"), ("spare_g001_inv_2_0", "A")],
    "spare_g001_tie_hi": [("spare_g001_tie", "HI")],
    "net_a": [("u_driver", "X"), ("u_load", "A")],
    "net_b": [("u_load", "B"), ("PIN", "in_b")],
}
FINAL_NETS = {
    "spare_g001_tie_lo": [("spare_g001_tie", "LO"), ("spare_g001_mux2_2_0", "A1"), ("spare_g001_inv_2_0", "A")],
    "spare_g001_tie_hi": [("spare_g001_tie", "HI")],
    "net_a": [("u_driver", "X"), ("spare_g001_mux2_2_0", "A0")],
    "net_b": [("u_load", "B"), ("PIN", "in_b"), ("spare_g001_mux2_2_0", "S")],
    "eco12_gate": [("spare_g001_mux2_2_0", "X"), ("u_load", "A")],
}
CONNECTIONS = [("spare_g001_mux2_2_0", "A0", "net_a"), ("spare_g001_mux2_2_0", "S", "net_b"),
               ("spare_g001_mux2_2_0", "X", "eco12_gate"), ("u_load", "A", "eco12_gate")]
TABLE = "instance,cell,group,function,rtl_signal,x_um,y_um,weighted_wire_um\nspare_g001_mux2_2_0,sky130_fd_sc_hd__mux2_2,001,test,test,104.00,100.00,1.0\n"


def write_def(path, cells, nets):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, (cell, x, y) in cells.items():
        lines.append(f"    - {name} sky130_fd_sc_hd__{cell} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - in_b + NET net_b + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
              f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_case(name, expect_pass, cells=None, nets=None, connections=None, table=None):
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    write_def(os.path.join(folder, "start.def"), CELLS, START_NETS)
    write_def(os.path.join(folder, "final.def"), cells or CELLS, nets or FINAL_NETS)
    with open(os.path.join(folder, "connections.tsv"), "w") as handle:
        handle.write("# test\n" + "".join(f"connect\t{a}\t{b}\t{c}\n" for a, b, c in (connections or CONNECTIONS)))
    with open(os.path.join(folder, "used.csv"), "w") as handle:
        handle.write(TABLE if table is None else table)
    result = subprocess.run([sys.executable, CHECK, "spares", "--start", os.path.join(folder, "start.def"),
                             "--final", os.path.join(folder, "final.def"),
                             "--connections", os.path.join(folder, "connections.tsv"),
                             "--table", os.path.join(folder, "used.csv")], capture_output=True, text=True)
    passed = result.returncode == 0
    verdict = "ok" if passed == expect_pass else "WRONG"
    print(f"{verdict:5s} {name:28s} {'pass' if passed else 'fail'} (expected {'pass' if expect_pass else 'fail'})")
    if verdict != "ok":
        print(result.stdout + result.stderr)
    return verdict == "ok"


def main():
    moved = dict(CELLS)
    moved["u_load"] = ("nand2_1", 130460, 100000)
    resized = dict(CELLS)
    resized["u_driver"] = ("buf_4", 120000, 100000)
    added = dict(CELLS)
    added["u_new"] = ("buf_4", 150000, 100000)
    other_spare = {name: list(pins) for name, pins in FINAL_NETS.items()}
    other_spare["spare_g001_tie_lo"].remove(("spare_g001_inv_2_0", "A"))
    other_spare["net_a"].append(("spare_g001_inv_2_0", "A"))
    cases = [
        run_case("patched", True),
        run_case("cell_moved", False, cells=moved),
        run_case("cell_resized", False, cells=resized),
        run_case("cell_added", False, cells=added),
        run_case("untabled_spare_joined", False, nets=other_spare),
        run_case("connection_missing", False, connections=CONNECTIONS + [("u_load", "B", "eco12_gate")]),
        run_case("table_without_spare", False, table=TABLE.splitlines()[0] + "\n"),
        run_case("unreadable_connections", False, connections=[("spare_g001_mux2_2_0", "A0 extra", "net_a")]),
    ]
    if not all(cases):
        sys.exit("metal check test: FAIL")
    print(f"metal check test: PASS, {len(cases)} cases")


if __name__ == "__main__":
    main()
