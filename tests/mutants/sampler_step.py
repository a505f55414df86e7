#!/usr/bin/env python3
"""Proof that the sampler's STEP mutant changes no draw."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.path.join(ROOT, "rtl", "match_sampler.v")
WORK = os.path.join(ROOT, "build", "mutants", "sampler_step")

# every line of the sampler that names product, raw or adjusted, which the proof's argument rests on
READERS = [
    "reg [24:0] product;",
    "wire [24:0] product_next = {product[23:0], 1'b0} + (span[8] ? {9'd0, lfsr} : 25'd0);",
    "wire [8:0]  raw = product[24:16];",
    "wire [8:0] past_first = raw + {8'd0, raw >= rank0};",
    "wire [8:0] past_low = raw + {8'd0, raw >= low};",
    "reg  [8:0] adjusted;",
    "2'd0: adjusted = raw;",
    "2'd1: adjusted = past_first;",
    "default: adjusted = past_high;",
    "product <= 25'd0;",
    "product <= product_next;",
    "rank <= adjusted;",
    "rank0 <= adjusted;",
    "rank1 <= adjusted;",
]

SHADOW_DECLARATION = "  reg [24:0] product_mutant;\n"
DATAPATH_CASE = """    case (state)
      IDLE: begin
        draw <= 2'd0;
"""
SHADOW_UPDATE = """    if (state == MULTIPLY)
      product_mutant <= {product_mutant[23:0], 1'b0} + (span[8] ? {9'd0, lfsr} : 25'd0);
    else if (state != STEP)
      product_mutant <= 25'd0;

"""
FAULT_UPDATE = """    if (state == MULTIPLY)
      product_mutant <= {product_mutant[23:0], 1'b0} + (span[8] ? {9'd0, lfsr} : 25'd0);

"""
CHECKS = """  initial assume (!rst_n);

  always @(*) begin
    if (state == MULTIPLY || state == ADJUST)
      same_product: assert (product_mutant == product);
  end

endmodule
"""

JOB = """[options]
mode prove

[engines]
abc pdr

[script]
read -formal match_sampler_shadow.sv
prep -top match_sampler

[files]
match_sampler_shadow.sv
"""


class Failure(Exception):
    pass


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise Failure(f"{what} not found once in {RTL}; the sampler has changed and the proof must be revised")
    return text.replace(old, new)


def shadow_model(text, fault):
    named = [line.strip() for line in text.splitlines() if re.search(r"\b(product|raw|adjusted)\b", line)]
    if sorted(named) != sorted(READERS):
        raise Failure(f"the lines of {RTL} that name product, raw or adjusted have changed; the proof must be revised")

    # product_mutant follows the drawn mutant: the STEP item no longer matches
    # for product, so it holds in STEP and clears in every state but MULTIPLY
    text = replace_once(text, "  reg [24:0] product;\n", "  reg [24:0] product;\n" + SHADOW_DECLARATION, "the product register")
    text = replace_once(text, DATAPATH_CASE, (FAULT_UPDATE if fault else SHADOW_UPDATE) + DATAPATH_CASE, "the datapath case")
    if not text.rstrip().endswith("endmodule"):
        raise Failure(f"{RTL} does not end with its module")
    return text.rstrip()[:-len("endmodule")] + CHECKS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", action="store_true", help="leave out the mutant's clear, which must fail")
    arguments = parser.parse_args()

    with open(RTL) as handle:
        model = shadow_model(handle.read(), arguments.fault)

    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    for name, text in (("match_sampler_shadow.sv", model), ("sampler_step.sby", JOB)):
        with open(os.path.join(WORK, name), "w") as handle:
            handle.write(text)

    result = subprocess.run(["sby", "-f", "sampler_step.sby"], cwd=WORK, capture_output=True, text=True, timeout=300)
    with open(os.path.join(WORK, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = os.path.join(WORK, "sampler_step", "status")
    verdict = open(status).read().split()[0] if os.path.exists(status) else "ERROR"
    print(f"sampler STEP mutant{' with the fault' if arguments.fault else ''}: {verdict}, log in {WORK}/sby.log")
    if result.returncode == 0 and verdict == "PASS":
        return 0
    return 1 if verdict == "FAIL" else 2


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"sampler STEP mutant: ERROR, {error}")
        sys.exit(2)
