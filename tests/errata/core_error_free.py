#!/usr/bin/env python3
"""Proof that the mutant of ahb_slave.v:168, the capture of core_error with its condition inverted, changes no output at free clocks."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))

from core_error import FAULT, FREE_CLOCKS, HARNESS, MUTANT, SHADOW
from proof import ROOT, Failure, before_end, check_lines, prove, replace_once

# the lines of the bus side that name the core's error, its acknowledge, the
# response state or the request, as release 1.2 has them
SLAVE_LINES = [
    "output reg         access_request,",
    "input  wire        access_error,",
    "localparam STATE_CORE_RESPONSE = 3'd4;",
    "reg         core_error;",
    "wire        acknowledge_hclk;",
    ".rst_n(1'b1),",
    ".q(acknowledge_hclk)",
    ".rst_n(1'b1),",
    "wire settled           = settle[3] & ~access_request;",
    "wire core_ready        = settled & core_up_hclk & ~acknowledge_hclk;",
    "if (settled && !core_up_hclk) begin",
    "end else if (core_ready) begin",
    "if (acknowledge_hclk) begin",
    "state <= STATE_CORE_RESPONSE;",
    "STATE_CORE_RESPONSE: begin",
    "if (core_error) begin",
    "access_request <= access_request ? (core_up_hclk & ~acknowledge_hclk)",
    ": (state == STATE_CORE_WAIT && core_ready);",
    "if (state == STATE_CORE_WAIT && core_ready) begin",
    "if (state == STATE_CORE_REQUEST && acknowledge_hclk) begin",
    "core_error <= access_error;",
]
SLAVE_PATTERN = r"\b(core_error|access_error|acknowledge_hclk|STATE_CORE_RESPONSE|access_request|settled|core_ready)\b|\.rst_n\("


# the core is reset at power-up and rst_n then stays high
POWER_UP_RESET = ("  (* anyseq *) wire        rst_n;\n",
                  "  (* anyseq *) wire        core_reset;\n  reg rst_n = 1'b0;\n\n"
                  "  always @($global_clock) begin\n    if (!core_reset)\n      rst_n <= 1'b1;\n  end\n\n")


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: the project's rtl/)")
    parser.add_argument("--fault", action="store_true", help="invert the state term alone, which must fail")
    parser.add_argument("--core-reset", action="store_true", help="let rst_n fall and rise at any time as well")
    arguments = parser.parse_args()

    slave_path, slave = source(arguments.rtl, "ahb_slave.v")
    check_lines(slave_path, slave, SLAVE_PATTERN, SLAVE_LINES)

    shadow = SHADOW.replace("MUTANT_CONDITION", FAULT if arguments.fault else MUTANT)
    files = {
        "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
        "ahb_slave_shadow.sv": before_end(slave_path, slave, shadow),
        "core_registers.v": source(arguments.rtl, "core_registers.v")[1],
    }
    harness = HARNESS.replace("CLOCKS\n", FREE_CLOCKS)
    if not arguments.core_reset:
        harness = replace_once("harness", harness, *POWER_UP_RESET, "the rst_n input")
    files["harness.sv"] = harness
    name = "core_error_free_clocks_core_reset" if arguments.core_reset else "core_error_free_clocks"
    note = " with core resets" if arguments.core_reset else ""
    if arguments.fault:
        # a bounded run names the assertion that fails
        return prove(f"{name}_fault", files, "core_error_proof", note + " with the fault", mode="bmc",
                     engine="smtbmc yices", multiclock=True, depth=60)
    return prove(name, files, "core_error_proof", note, multiclock=True)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"core_error_free: ERROR, {error}")
        sys.exit(2)
