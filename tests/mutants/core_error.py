#!/usr/bin/env python3
"""Proof that the mutant of ahb_slave.v:168, the capture of core_error with its condition inverted, changes no output."""

import argparse
import subprocess
import sys

from proof import CORE_TIES, Failure, before_end, check_lines, prove, rtl

# every line of the bus side that names the core's error, its acknowledge or the response state
SLAVE_LINES = [
    "input  wire        access_error,",
    "localparam STATE_CORE_RESPONSE = 3'd4;",
    "reg         core_error;",
    "wire        acknowledge_hclk;",
    ".q(acknowledge_hclk)",
    "wire core_ready        = settle[3] & core_up_hclk & ~acknowledge_hclk;",
    "if (acknowledge_hclk) begin",
    "state <= STATE_CORE_RESPONSE;",
    "STATE_CORE_RESPONSE: begin",
    "if (core_error) begin",
    "if (state == STATE_CORE_REQUEST && acknowledge_hclk) begin",
    "core_error <= access_error;",
]
SLAVE_PATTERN = r"\b(core_error|access_error|acknowledge_hclk|STATE_CORE_RESPONSE)\b"

# the mutant's core_error, compared where the response reads it
SHADOW = """
  reg core_error_mutant;

  always @(posedge hclk) begin
    if (!(MUTANT_CONDITION))
      core_error_mutant <= access_error;
  end

  initial assume (core_error_mutant == core_error);

  always @(*) begin
    if (hresetn && state == STATE_CORE_RESPONSE)
      same_error: assert (core_error_mutant == core_error);
  end
"""
MUTANT = "state == STATE_CORE_REQUEST && acknowledge_hclk"
# with the fault the inversion takes the state term alone, so the mutant
# keeps the error of the access before
FAULT = "state == STATE_CORE_REQUEST"

# each step toggles the clock whose next edge comes first, or both
FIXED_CLOCKS = """  HALVES
  reg signed [5:0] lead;
  reg clk = 1'b0;
  reg hclk = 1'b0;

  initial assume (clk_half != 4'd0 && hclk_half != 4'd0);
  initial assume (lead >= -$signed({2'b00, hclk_half}) && lead <= $signed({2'b00, clk_half}));

  always @($global_clock) begin
    if (lead < 0) begin
      clk <= !clk;
      lead <= lead + $signed({2'b00, clk_half});
    end else if (lead > 0) begin
      hclk <= !hclk;
      lead <= lead - $signed({2'b00, hclk_half});
    end else begin
      clk <= !clk;
      hclk <= !hclk;
      lead <= $signed({2'b00, clk_half}) - $signed({2'b00, hclk_half});
    end
  end
"""
ANY_HALVES = """(* anyconst *) reg [2:0] clk_step;
  (* anyconst *) reg [2:0] hclk_step;
  wire [3:0] clk_half = {1'b0, clk_step};
  wire [3:0] hclk_half = {1'b0, hclk_step};"""
RATED_HALVES = """wire [3:0] clk_half = 4'd5;
  wire [3:0] hclk_half = 4'd8;"""
FREE_CLOCKS = """  (* anyseq *) wire clk_toggle;
  (* anyseq *) wire hclk_toggle;
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always @(*)
    assume (clk_toggle || hclk_toggle);

  always @($global_clock) begin
    if (clk_toggle)
      clk <= !clk;
    if (hclk_toggle)
      hclk <= !hclk;
  end
"""

HARNESS = """module core_error_proof;

CLOCKS
  // hresetn is asserted at any time and released on hclk
  (* anyseq *) wire        bus_reset;
  (* anyseq *) wire        bus_release;
  (* anyseq *) wire        rst_n;
  (* anyseq *) wire        hsel;
  (* anyseq *) wire [15:0] haddr;
  (* anyseq *) wire [1:0]  htrans;
  (* anyseq *) wire        hwrite;
  (* anyseq *) wire [2:0]  hsize;
  (* anyseq *) wire        hready;
  (* anyseq *) wire [31:0] hwdata;
  (* anyseq *) wire        phase_detecting;
  (* anyseq *) wire        phase_matching;
  (* anyseq *) wire        phase_ransac;
  (* anyseq *) wire        xf_valid;
  (* anyseq *) wire [31:0] bus_rm_read_data;
  (* anyseq *) wire        bus_kt_grant;
  (* anyseq *) wire [31:0] kt_port0_word0;
  (* anyseq *) wire [31:0] kt_port0_word1;

  reg hresetn;

  always @(posedge hclk or posedge bus_reset) begin
    if (bus_reset)
      hresetn <= 1'b0;
    else
      hresetn <= bus_release;
  end

  initial assume (!hresetn && !rst_n);

  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        core_up;

  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .register_index(),
    .register_write(),
    .register_write_data(),
    .register_read_data(32'd0),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .core_up_hclk()
  );

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    CORE_TIES
  );

endmodule
""".replace("    CORE_TIES\n", CORE_TIES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", action="store_true", help="invert the state term alone, which must fail")
    parser.add_argument("--free-clocks", action="store_true", help="let either clock toggle in any step instead of at fixed periods")
    arguments = parser.parse_args()

    slave_path, slave = rtl("ahb_slave.v")
    check_lines(slave_path, slave, SLAVE_PATTERN, SLAVE_LINES)

    shadow = SHADOW.replace("MUTANT_CONDITION", FAULT if arguments.fault else MUTANT)
    files = {
        "sync_2ff.v": rtl("sync_2ff.v")[1],
        "ahb_slave_shadow.sv": before_end(slave_path, slave, shadow),
        "core_registers.v": rtl("core_registers.v")[1],
    }
    if arguments.free_clocks:
        clock_sets = [("core_error_free", FREE_CLOCKS)]
    elif arguments.fault:
        clock_sets = [("core_error_rated", FIXED_CLOCKS.replace("HALVES", RATED_HALVES))]
    else:
        clock_sets = [("core_error_rated", FIXED_CLOCKS.replace("HALVES", RATED_HALVES)),
                      ("core_error_fixed", FIXED_CLOCKS.replace("HALVES", ANY_HALVES))]
    results = []
    for name, clocks in clock_sets:
        files["harness.sv"] = HARNESS.replace("CLOCKS\n", clocks)
        note = " with the fault" if arguments.fault else " with free clocks" if arguments.free_clocks else ""
        if arguments.fault or arguments.free_clocks:
            # a bounded run names the assertion that fails
            results.append(prove(name, files, "core_error_proof", note, mode="bmc", engine="smtbmc yices",
                                 multiclock=True, depth=120, timeout=600))
        else:
            results.append(prove(name, files, "core_error_proof", note, multiclock=True, timeout=600))
    return max(results)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"core_error: ERROR, {error}")
        sys.exit(2)
