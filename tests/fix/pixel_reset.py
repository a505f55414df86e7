#!/usr/bin/env python3
"""Proofs of the pixel side's crossings with pix_rst_n, rst_n, hresetn and every clock free, each reset landing at any time."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "mutants"))
sys.path.insert(0, os.path.join(HERE, "..", "errata"))

import power_up
import stale_response
from core_reset import RESOLVE
from proof import ROOT, Failure, before_end, check_lines, prove, replace_once

# the lines of the pixel FIFO that carry the pointers, the link handshake and
# the drop count, by release
FIFO_PATTERN = (r"(write|read)_(binary|gray) <=|(pixel|core)_(request|acknowledge) <=|acknowledge_settled <=|pixel_drops_gray <="
                r"|\.rst_n\(|^\s*wire\s+(pixel_down|core_down|full|accept|drop|take|pointer_rst_n|draining|filled|pass)\b"
                r"|always @\(posedge (pix_clk|clk)")
FIFO_COMMON = [
    ".rst_n(pix_rst_n),", ".rst_n(pix_rst_n),", ".rst_n(rst_n),", ".rst_n(rst_n),",
    "wire pixel_down = pixel_request | pixel_acknowledge | core_request_seen;",
    "wire full       = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});",
    "wire accept = pix_valid & started & ~pixel_down & ~full;",
    "wire drop   = pix_valid & started & (pixel_down | full);",
    "always @(posedge pix_clk or negedge pix_rst_n) begin",
    "always @(posedge pix_clk or negedge pix_rst_n) begin",
    "pixel_request <= 1'b1;",
    "pixel_acknowledge <= 1'b0;",
    "pixel_request <= pixel_request & ~core_acknowledge_seen;",
    "pixel_acknowledge <= core_request_seen;",
    "write_binary <= 5'd0;",
    "write_gray <= 5'd0;",
    "write_binary <= write_binary_next;",
    "write_gray <= write_binary_next ^ (write_binary_next >> 1);",
    "always @(posedge pix_clk) begin",
    "always @(posedge pix_clk or negedge pix_rst_n) begin",
    "pixel_drops_gray <= 16'd0;",
    "pixel_drops_gray <= drops_next ^ (drops_next >> 1);",
    "wire core_down = core_request | core_acknowledge | pixel_request_seen;",
    "always @(posedge clk or negedge rst_n) begin",
    "core_request <= 1'b1;",
    "core_acknowledge <= 1'b0;",
    "read_binary <= 5'd0;",
    "read_gray <= 5'd0;",
    "read_binary <= read_binary_next;",
    "read_gray <= read_binary_next ^ (read_binary_next >> 1);",
    "always @(posedge clk or negedge rst_n) begin",
    "always @(posedge clk) begin",
]
FIFO_LINES = {
    # release 2.1 clears both pointers with each side's reset and while that
    # side is down, and takes while the core is up
    "2.1": FIFO_COMMON + [
        ".rst_n(pix_rst_n),", ".rst_n(rst_n),",
        "always @(posedge pix_clk or negedge pix_rst_n) begin", "write_binary <= 5'd0;", "write_gray <= 5'd0;",
        "wire take      = ~core_down & (write_gray_synced != read_gray);",
        "core_request <= core_request & ~pixel_acknowledge_seen;",
        "core_acknowledge <= pixel_request_seen;",
        "always @(posedge clk or negedge rst_n) begin", "read_binary <= 5'd0;", "read_gray <= 5'd0;",
    ],
    # release 2.2 clears them only while both sides are in reset, and drains
    # the FIFO while the link restarts
    "2.2": FIFO_COMMON + [
        "wire pointer_rst_n = pix_rst_n | rst_n;", ".rst_n(pointer_rst_n),", ".rst_n(pointer_rst_n),",
        "always @(posedge pix_clk or negedge pointer_rst_n) begin",
        "wire draining  = core_request | pixel_request_seen;",
        "wire filled    = (write_gray_synced != read_gray);",
        "wire take      = ~core_down & filled;",
        "wire pass      = filled & (~core_down | draining);",
        "acknowledge_settled <= 1'b0;",
        "core_request <= core_request & ~(acknowledge_settled & ~filled);",
        "core_acknowledge <= pixel_request_seen & (core_acknowledge | ~filled);",
        "acknowledge_settled <= pixel_acknowledge_seen;",
        "always @(posedge clk or negedge pointer_rst_n) begin",
    ],
}
# release 2.3 keeps each pointer as a Gray count alone
FIFO_LINES["2.3"] = [line for line in FIFO_LINES["2.2"] if "_binary" not in line] + [
    "write_gray <= gray_next(write_gray);",
    "read_gray <= gray_next(read_gray);",
]

# release 2.3's decoding of the entry and the next count from a Gray pointer,
# which the shadow pointers repeat
DECODE_PATTERN = r"entries\[|gray\[4\]|binary_next|gray_next|gray_entry\(|gray_to_binary\("
DECODE_LINES = {
    "2.3": [
        "function [4:0] gray_to_binary(input [4:0] gray);",
        "gray_to_binary = {gray[4], gray[4] ^ gray[3], gray[4] ^ gray[3] ^ gray[2],",
        "gray[4] ^ gray[3] ^ gray[2] ^ gray[1], gray[4] ^ gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};",
        "function [3:0] gray_entry(input [4:0] gray);",
        "gray_entry = {gray[4] ^ gray[3], gray[4] ^ gray[3] ^ gray[2], gray[4] ^ gray[3] ^ gray[2] ^ gray[1],",
        "gray[4] ^ gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};",
        "function [4:0] gray_next(input [4:0] gray);",
        "reg [4:0] binary_next;",
        "binary_next = gray_to_binary(gray) + 5'd1;",
        "gray_next = binary_next ^ (binary_next >> 1);",
        "wire [3:0] write_entry = gray_entry(write_gray);",
        "write_gray <= gray_next(write_gray);",
        "entries[write_entry] <= {pix_sof, pix_eol, pix_eof, pix_data};",
        "wire [10:0] read_entry = entries[gray_entry(read_gray)];",
        "read_gray <= gray_next(read_gray);",
    ],
}

# the bus registers' drop count path, by release
DROPS_PATTERN = (r"pixel_drops(_delayed|_settled)? <=|pixel_drops_binary\[15\] =|u_pixel_(drops|reset|running)\w* \("
                 r"|\.(d|q|rst_n|rst_n_in|rst_n_out)\((pixel_\w+|pix_rst_n|hresetn|1'b1)\)|if \(!pixel_running\)")
DROPS_LINES = {
    "2.1": [
        "sync_2ff #(.WIDTH(16)) u_pixel_drops_sync (", ".rst_n(hresetn),", ".d(pixel_drops_gray),", ".q(pixel_drops_hclk)",
        "pixel_drops_binary[15] = pixel_drops_hclk[15];",
        "pixel_drops <= 16'd0;", "pixel_drops <= pixel_drops_binary;",
    ],
    "2.2": [
        "sync_2ff #(.WIDTH(16)) u_pixel_drops_sync (", ".rst_n(1'b1),", ".d(pixel_drops_gray),", ".q(pixel_drops_hclk)",
        "reset_sync u_pixel_reset_first (", ".rst_n_in(pix_rst_n),", ".rst_n_out(pixel_reset_first_n)",
        "reset_sync u_pixel_reset_second (", ".rst_n_in(pixel_reset_first_n),", ".rst_n_out(pixel_reset_hclk_n)",
        "sync_2ff #(.WIDTH(1)) u_pixel_running_sync (", ".rst_n(1'b1),", ".d(pixel_reset_hclk_n),", ".q(pixel_running)",
        "pixel_drops_delayed <= pixel_drops_hclk;", "pixel_drops_settled <= pixel_drops_delayed;",
        "pixel_drops_binary[15] = pixel_drops_settled[15];",
        "if (!pixel_running) begin", "pixel_drops <= 16'd0;", "pixel_drops <= pixel_drops_binary;",
    ],
}

# the top level's reset synchronisers and their connections to the FIFO and the
# bus registers, which the harness repeats
TOP_PATTERN = r"reset_sync u_\w+ \(|\.rst_n_(in|out)\(|\.pix_rst_n\(|\.test_mode\("
TOP_COMMON = [
    "reset_sync u_core_reset (", ".rst_n_in(rst_n),", ".test_mode(test_mode),", ".rst_n_out(core_rst_n)",
    "reset_sync u_pixel_reset (", ".rst_n_in(pix_rst_n),", ".test_mode(test_mode),", ".rst_n_out(pixel_rst_n)",
    "reset_sync u_bus_reset (", ".rst_n_in(rst_n),", ".test_mode(test_mode),", ".rst_n_out(bus_rst_n)",
    ".pix_rst_n(pixel_rst_n),",
]
TOP_LINES = {
    "2.1": TOP_COMMON,
    "2.2": TOP_COMMON + [".pix_rst_n(pix_rst_n),", ".test_mode(test_mode),"],
}

# the FIFO's shadow outputs: both pointers, and the core's passes and takes
FIFO_PORT = ("  output reg  [15:0] pixel_drops_gray\n);\n",
             "  output reg  [15:0] pixel_drops_gray,\n"
             "  output wire [4:0]  write_pointer,\n"
             "  output wire [4:0]  read_pointer,\n"
             "  output wire        write_now,\n"
             "  output wire        pass_now,\n"
             "  output wire        take_now\n"
             ");\n")
FIFO_SHADOW = """
  assign write_pointer = write_binary;
  assign read_pointer = read_binary;
  assign write_now = accept;
  assign pass_now = PASS;
  assign take_now = take;
"""
# release 2.3's pointers are the Gray registers, decoded to the whole count,
# whose low bits must be the entries that the FIFO writes and reads
FIFO_SHADOW_GRAY = """
  assign write_pointer = gray_to_binary(write_gray);
  assign read_pointer = gray_to_binary(read_gray);
  assign write_now = accept;
  assign pass_now = pass;
  assign take_now = take;

  always @(*)
    entry_decoded: assert (write_entry == write_pointer[3:0] && gray_entry(read_gray) == read_pointer[3:0]);
"""

# the bus registers' shadow output: the next rising hclk edge loads the last
# stage of the drop count into PIXEL_DROPS
REGISTER_PORT = ("  output reg         irq\n);\n", "  output reg         irq,\n  output wire        loads_now\n);\n")
REGISTER_SHADOW = {"2.1": "\n  assign loads_now = 1'b1;\n", "2.2": "\n  assign loads_now = pixel_running;\n"}
# the stage of the drop count that PIXEL_DROPS loads, counted from the first
MARK_TOP = {"2.1": 1, "2.2": 3}

# variants, each of which must fail its check: the FIFO's full flag left out,
# so that a write can overwrite a word not yet taken; the core's request
# given up once the acknowledge has settled, drained or not (release 2.2 on),
# so that the core can take words left at its reset; and on release 2.2,
# PIXEL_DROPS cleared straight from the reset synchronisers, with one delay
# stage, or with one reset synchroniser
NEVER_FULL = ("wire full       = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});", "wire full       = 1'b0;")
UNDRAINED = ("core_request <= core_request & ~(acknowledge_settled & ~filled);",
             "core_request <= core_request & ~acknowledge_settled;")
ASYNC_CLEAR = ("if (!pixel_running) begin", "if (!pixel_reset_hclk_n) begin")
ONE_DELAY = ("pixel_drops_settled <= pixel_drops_delayed;", "pixel_drops_settled <= pixel_drops_hclk;")
ONE_RESET_SYNC = (".d(pixel_reset_hclk_n),", ".d(pixel_reset_first_n),")
VARIANTS = {
    "fifo": {"never-full": ("pixel_fifo.v", NEVER_FULL), "undrained": ("pixel_fifo.v", UNDRAINED)},
    "drops": {"async-clear": ("register_file.v", ASYNC_CLEAR), "one-delay": ("register_file.v", ONE_DELAY),
              "one-reset-sync": ("register_file.v", ONE_RESET_SYNC)},
}
VARIANTS["drops-values"] = VARIANTS["drops"]

# a synchroniser's first stage samples a signal of another clock. Where that
# signal changed since the stage's last rising edge and no rising edge of its
# own clock has passed since, each bit takes the value it had before its
# latest change or the present one, freely at each edge. A change in the step
# of the sampling edge comes after it, and a change that a later edge of the
# source clock has passed is taken to be a whole source period old, longer
# than any flop's window. A pointer or count that moves in several bits at
# once, as a clear does, can so be caught mixed
FIRST_STAGE = """(* techmap_celltype = "$dff" *)
module first_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire first_gate;
  wire source_clock;
  wire last_clock;
  wire last_source;
  (* init = 1'b0 *) wire warm;
  wire [WIDTH-1:0] last_d;
  (* init = 1'b0 *) wire changed;
  wire [WIDTH-1:0] prior;
  wire [WIDTH-1:0] choice;
  wire edge_now = CLK == CLK_POLARITY && last_clock != CLK_POLARITY;
  wire source_edge = source_clock && !last_source;
  wire moved = warm && D != last_d && !edge_now;
  wire changed_now = (moved || (changed && !source_edge)) && !edge_now;
  wire [WIDTH-1:0] prior_now = moved ? last_d : prior;

  \\$ff #(.WIDTH(1)) warm_ff (.D(1'b1), .Q(warm));
  \\$ff #(.WIDTH(1)) last_clock_ff (.D(CLK), .Q(last_clock));
  \\$ff #(.WIDTH(1)) last_source_ff (.D(source_clock), .Q(last_source));
  \\$ff #(.WIDTH(WIDTH)) last_d_ff (.D(D), .Q(last_d));
  \\$ff #(.WIDTH(1)) changed_ff (.D(changed_now), .Q(changed));
  \\$ff #(.WIDTH(WIDTH)) prior_ff (.D(prior_now), .Q(prior));
  \\$anyseq #(.WIDTH(WIDTH)) choice_any (.Y(choice));
  \\$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (
    .CLK(CLK), .D(D ^ ((D ^ prior_now) & choice & {WIDTH{changed_now & first_gate}})), .Q(Q));
endmodule

(* techmap_celltype = "$adff" *)
module first_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire first_gate;
  wire source_clock;
  wire last_clock;
  wire last_source;
  (* init = 1'b0 *) wire warm;
  wire [WIDTH-1:0] last_d;
  (* init = 1'b0 *) wire changed;
  wire [WIDTH-1:0] prior;
  wire [WIDTH-1:0] choice;
  wire edge_now = CLK == CLK_POLARITY && last_clock != CLK_POLARITY;
  wire source_edge = source_clock && !last_source;
  wire moved = warm && D != last_d && !edge_now;
  wire changed_now = (moved || (changed && !source_edge)) && !edge_now;
  wire [WIDTH-1:0] prior_now = moved ? last_d : prior;

  \\$ff #(.WIDTH(1)) warm_ff (.D(1'b1), .Q(warm));
  \\$ff #(.WIDTH(1)) last_clock_ff (.D(CLK), .Q(last_clock));
  \\$ff #(.WIDTH(1)) last_source_ff (.D(source_clock), .Q(last_source));
  \\$ff #(.WIDTH(WIDTH)) last_d_ff (.D(D), .Q(last_d));
  \\$ff #(.WIDTH(1)) changed_ff (.D(changed_now), .Q(changed));
  \\$ff #(.WIDTH(WIDTH)) prior_ff (.D(prior_now), .Q(prior));
  \\$anyseq #(.WIDTH(WIDTH)) choice_any (.Y(choice));
  \\$adff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .ARST_POLARITY(ARST_POLARITY), .ARST_VALUE(ARST_VALUE))
    _TECHMAP_REPLACE_ (.CLK(CLK), .ARST(ARST), .D(D ^ ((D ^ prior_now) & choice & {WIDTH{changed_now & first_gate}})),
                       .Q(Q));
endmodule
"""

# the source clock of each synchroniser that the models keep; a stage whose
# input changes only asynchronously or on its own clock takes its own
SOURCES = {
    "pix_clk": ["u_write_pointer_sync", "u_pixel_request_sync", "u_pixel_acknowledge_sync", "u_pixel_drops_sync"],
    "clk": ["u_read_pointer_sync", "u_core_request_sync", "u_core_acknowledge_sync", "u_event_sync"],
    "hclk": ["u_pixel_running_sync"],
}

CLOCKS = """// behavioural model of the reset synchronisers' bypass multiplexer
module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module pixel_reset_proof;

  // each clock may toggle in any step, so every ratio is covered, a period
  // may change from one cycle to the next, and a clock may stop
CLOCK_DECLARATIONS
  // both pins are low at power-up and fall and rise at any time after it
  (* anyseq *) wire core_reset;
  (* anyseq *) wire pixel_reset;
  wire rst_n = !core_reset;
  wire pix_rst_n = !pixel_reset;

  initial assume (core_reset && pixel_reset);

  // a reset lands in a cycle of a clock when it falls in that cycle and is
  // still low at the cycle's end; the flops of that clock may then take
  // either value where their input changed. A pulse that has ended by the
  // edge was no shorter than a setup window, so it came too early for that
"""

# the pixel inputs change only after a rising pix_clk edge
PIXEL_INPUTS = """  (* anyseq *) wire       next_pix_valid;
  (* anyseq *) wire       next_pix_sof;
  (* anyseq *) wire       next_pix_eol;
  (* anyseq *) wire       next_pix_eof;
  (* anyseq *) wire [7:0] next_pix_data;
  reg       pix_valid;
  reg       pix_sof;
  reg       pix_eol;
  reg       pix_eof;
  reg [7:0] pix_data;

  always @(posedge pix_clk) begin
    pix_valid <= next_pix_valid;
    pix_sof <= next_pix_sof;
    pix_eol <= next_pix_eol;
    pix_eof <= next_pix_eof;
    pix_data <= next_pix_data;
  end

  wire core_rst_n;
  wire pixel_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_pixel_reset (
    .clk(pix_clk),
    .rst_n_in(PIXEL_PIN),
    .test_mode(1'b0),
    .rst_n_out(pixel_rst_n)
  );

"""

FIFO_INSTANCE = """  wire [15:0] pixel_drops_gray;
FIFO_WIRES
  pixel_fifo u_pixel_fifo (
    .pix_clk(pix_clk),
    .pix_rst_n(pixel_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .pixel_valid(),
    .pixel_sof(),
    .pixel_eol(),
    .pixel_eof(),
    .pixel_data(),
    .pixel_link_down(pixel_link_down),
FIFO_SHADOW_PORTS    .pixel_drops_gray(pixel_drops_gray)
  );

"""


def clock_declarations(names):
    text = "".join(f"  (* anyseq *) wire {name}_toggle;\n" for name in names)
    text += "".join(f"  reg {name} = 1'b0;\n" for name in names)
    text += f"\n  always @(*)\n    assume ({' || '.join(f'{name}_toggle' for name in names)});\n\n"
    text += "  always @($global_clock) begin\n"
    text += "".join(f"    if ({name}_toggle)\n      {name} <= !{name};\n" for name in names)
    text += "  end\n\n"
    text += "".join(f"  reg last_{name} = 1'b0;\n  wire {name}_rose = {name} && !last_{name};\n" for name in names)
    text += "\n  always @($global_clock) begin\n"
    text += "".join(f"    last_{name} <= {name};\n" for name in names)
    text += "  end\n"
    return text


def landing(name, low, clock):
    """The harness's wire that is 1 while the reset that low shows has landed in the present cycle of clock."""
    return f"""  reg {name}_was_low = 1'b1;
  reg {name}_fell_in_cycle = 1'b0;
  wire {name}_fell = ({name}_fell_in_cycle && !{clock}_rose) || (!{name}_was_low && {low});
  (* keep *) wire {name} = {name}_fell && {low};

  always @($global_clock) begin
    {name}_was_low <= {low};
    {name}_fell_in_cycle <= {name}_fell;
  end

"""


# the two paths from the pix_rst_n pin, to the pixel side and to the bus
# registers' reset synchronisers, may differ by up to one hclk edge: each is
# timed below 12.5 ns from the pin, against an hclk period of 20 ns. The view
# that moves first holds until the other follows, so both see every pulse
SKEW = """  (* anyseq *) wire pixel_reset_late;
  wire bus_view_reset = pixel_reset_late;
  reg  pixel_view_before = 1'b1;
  reg  bus_view_before = 1'b1;
  reg  pixel_view_leads = 1'b0;
  reg  edge_while_apart = 1'b0;
  wire apart_before = pixel_view_before != bus_view_before;

  initial assume (pixel_reset_late);

  always @(*) begin
    if (apart_before && pixel_view_leads)
      assume (pixel_reset == pixel_view_before);
    if (apart_before && !pixel_view_leads)
      assume (bus_view_reset == bus_view_before);
    if (apart_before && edge_while_apart)
      assume (!hclk_rose);
  end

  always @($global_clock) begin
    pixel_view_before <= pixel_reset;
    bus_view_before <= bus_view_reset;
    if (!apart_before)
      pixel_view_leads <= pixel_reset != pixel_view_before;
    edge_while_apart <= apart_before && (edge_while_apart || hclk_rose) && pixel_reset != bus_view_reset;
  end

  wire bus_pix_rst_n = !bus_view_reset;

"""
NO_SKEW = """  wire bus_view_reset = pixel_reset;
  wire bus_pix_rst_n = pix_rst_n;

"""

# pix_rst_n is released once after power-up and stays high
PIXEL_RESET_ONCE = """  reg pixel_released = 1'b0;

  always @($global_clock)
    pixel_released <= pixel_released || !pixel_reset;

  always @(*)
    if (pixel_released)
      assume (!pixel_reset);

"""

# hresetn is asserted at any time and released on hclk
BUS_RESET = """  (* anyseq *) wire bus_reset;
  (* anyseq *) wire bus_release;
  reg  hresetn;

  always @(posedge hclk or posedge bus_reset) begin
    if (bus_reset)
      hresetn <= 1'b0;
    else
      hresetn <= bus_release;
  end

  initial assume (!hresetn);

"""
BUS_RESET_ONCE = """  reg hresetn = 1'b0;
  (* anyseq *) wire bus_release;

  always @(posedge hclk) begin
    if (bus_release)
      hresetn <= 1'b1;
  end

"""

REGISTER_INSTANCE = """  wire [31:0] register_read_data;
  wire        loads_now;

  register_file u_register_file (
    .hclk(hclk),
    .hresetn(hresetn),
    .bus_rst_n(1'b1),
PIXEL_RESET_PORTS    .register_index(3'd3),
    .register_write(1'b0),
    .register_write_data(4'd0),
    .register_read_data(register_read_data),
    .core_up_hclk(1'b0),
    .event_result_toggle(1'b0),
    .event_skip_toggle(1'b0),
    .event_drop_toggle(1'b0),
    .pixel_drops_gray(pixel_drops_gray),
    .irq(),
    .loads_now(loads_now)
  );

"""

# PIXEL_DROPS changes only on rising hclk edges, it reads 0 only within LIMIT
# rising hclk edges of a count of 0 on the pixel side or while pix_rst_n is
# seen low at the bus registers, whose clear the count's own may follow by
# up to one hclk edge, and it never loads a
# sample that the synchroniser may have caught mixed: one taken where the
# count's latest change since the last rising hclk edge, and after the last
# rising pix_clk edge, moved more than one bit (a clear). A mark follows such
# a sample through the stages to the register. Any other sample is a value
# that the Gray count held at the edge or just before it. The register is
# defined from the third hclk edge after power-up, as the interface states,
# and is read only while hresetn is high
DROPS_CHECK = """  reg  [15:0] gray_before = 16'd0;
  reg         window_mixed = 1'b0;
  wire [15:0] gray_moved = pixel_drops_gray ^ gray_before;
  wire        moved_many = (gray_moved & (gray_moved - 16'd1)) != 16'd0;
  wire        window_mixed_now = !hclk_rose && (gray_moved != 16'd0 ? moved_many : window_mixed && !pix_clk_rose);
  reg [MARK_TOP:0] marks = 0;
  reg  [15:0] last_read = 16'd0;
  reg  [3:0]  edges_since_zero = 4'd15;
  reg  [1:0]  edges_since_power_up = 2'd0;

  always @($global_clock) begin
    gray_before <= pixel_drops_gray;
    window_mixed <= window_mixed_now;
    last_read <= register_read_data[15:0];
    if (pixel_drops_gray == 16'd0)
      edges_since_zero <= 4'd0;
    else if (hclk_rose && edges_since_zero != 4'd15)
      edges_since_zero <= edges_since_zero + 4'd1;
    if (hclk_rose && edges_since_power_up != 2'd3)
      edges_since_power_up <= edges_since_power_up + 2'd1;
  end

  always @(posedge hclk)
    marks <= {marks, window_mixed_now};

  always @(*) begin
    if (loads_now)
      clean_loaded: assert (!marks[MARK_TOP]);
    if (edges_since_power_up == 2'd3 && hresetn) begin
      if (register_read_data[15:0] != last_read)
        changed_on_edge: assert (hclk_rose);
      if (register_read_data[15:0] == 16'd0)
        zero_held: assert (pixel_drops_gray == 16'd0 || edges_since_zero <= 4'dLIMIT || bus_view_reset);
    end
  end
"""

# every PIXEL_DROPS value that a bus read can return is a count that the
# pixel side held within the last LIMIT rising hclk edges. The watched value
# is any one, so the rule holds for all
DROPS_VALUES = """  (* anyconst *) wire [15:0] watched;
  reg  [15:0] count;
  integer     bit_index;

  always @(*) begin
    count[15] = pixel_drops_gray[15];
    for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
      count[bit_index] = count[bit_index + 1] ^ pixel_drops_gray[bit_index];
  end

  reg [3:0] edges_since_held = 4'd15;
  reg [1:0] edges_since_power_up = 2'd0;

  always @($global_clock) begin
    if (count == watched)
      edges_since_held <= 4'd0;
    else if (hclk_rose && edges_since_held != 4'd15)
      edges_since_held <= edges_since_held + 4'd1;
    if (hclk_rose && edges_since_power_up != 2'd3)
      edges_since_power_up <= edges_since_power_up + 2'd1;
  end

  always @(*) begin
    if (edges_since_power_up == 2'd3 && hresetn && register_read_data[15:0] == watched)
      count_held: assert (count == watched || edges_since_held <= 4'dLIMIT);
  end
"""

# The write pointer counts the words written and the read pointer the words
# that the core has passed, taken or drained, so the words that the core can
# still pass are those from the read pointer up to the write pointer. The core
# passes a word only if the write pointer is from one to 16 words ahead of
# the read pointer, so that no word is read that was not written since its
# entry was last passed. Release 2.2 clears its pointers only while both
# sides are in reset, and there the write pointer is never more than 16
# words ahead, so that no write overwrites a word that the core can still
# pass, and the core takes no word written before its own reset: it passes
# the words up to the write pointer as the reset left it without taking them
FIFO_CHECK = """  wire [4:0] ahead = write_pointer - read_pointer;
  reg        last_pass = 1'b0;
  reg  [4:0] last_ahead = 5'd0;
  wire       passes = clk_rose && last_pass;

  always @($global_clock) begin
    last_pass <= pass_now;
    last_ahead <= ahead;
  end

  always @(*) begin
    if (passes)
      passed_written: assert (last_ahead != 5'd0 && last_ahead <= 5'd16);
WINDOW_CHECK
  end
"""
WINDOW_CHECK = """    written_within: assert (ahead <= 5'd16);
    if (clk_rose && last_take)
      taken_after_reset: assert (!dead_ahead);
"""
# release 2.1 clears each pointer on its own side's reset, so that the
# pointers part, and its check follows one entry, chosen freely, from each
# write to the next pass of it: the core passes an entry only once it has
# been written since it was last passed
FIFO_CHECK_2_1 = """  (* anyconst *) wire [3:0] watched;
  reg  pending = 1'b0;
  reg  last_write = 1'b0;
  reg  last_pass = 1'b0;
  wire writes = pix_clk_rose && last_write;
  wire passes = clk_rose && last_pass;

  always @($global_clock) begin
    last_write <= write_now && write_pointer[3:0] == watched;
    last_pass <= pass_now && read_pointer[3:0] == watched;
    pending <= (pending && !passes) || writes;
  end

  always @(*)
    if (passes)
      passed_written: assert (pending);
"""

# the words that the core's reset left in the FIFO: the write pointer while
# rst_n is low, until the read pointer reaches it
DEAD_WORDS = """  reg       last_take = 1'b0;
  reg       dead_ahead = 1'b0;
  reg [4:0] dead_end = 5'd0;

  always @($global_clock) begin
    last_take <= take_now;
    if (!core_rst_n) begin
      dead_end <= write_pointer;
      dead_ahead <= write_pointer != read_pointer;
    end else if (read_pointer == dead_end) begin
      dead_ahead <= 1'b0;
    end
  end

"""

# With a free start the reset pins and every flop of the FIFO and of the
# synchronisers power up at any value, and a side is known only once its
# reset has been seen. Each side's reset sets its own handshake and clears
# its synchronisers of the far side's handshake, but moves neither pointer,
# and the pointers and their synchronisers are cleared only where the resets
# overlap. After both resets the pointers can so still be any distance
# apart, and the counts from the read pointer up to the write pointer need
# not be written words. The check therefore follows the words. One entry,
# chosen freely, holds a pending word from a write to it until the core
# passes it or the core's reset is seen, and the count of that write is
# kept. From the step after both resets have been seen the core takes only
# the pending word of the read pointer's own count, and no write lands on a
# pending word whose count lies from the read pointer up to the write
# pointer. The pointers come into range when the core restarts after the
# later reset, so from the core's first take after both resets the write
# pointer is never more than 16 ahead and each pass finds it 1 to 16 ahead
FIFO_CHECK_FREE = """  (* anyconst *) wire [3:0] watched;
  reg        core_seen = 1'b0;
  reg        pixel_seen = 1'b0;
  reg        last_write = 1'b0;
  reg        last_write_high = 1'b0;
  reg        last_pass_watched = 1'b0;
  reg        last_take = 1'b0;
  reg        pending = 1'b0;
  reg        pending_high = 1'b0;
  reg        running = 1'b0;
  wire       known = core_seen && pixel_seen;
  wire       writes = pix_clk_rose && last_write;
  wire       passes_watched = clk_rose && last_pass_watched;
  wire       takes = clk_rose && last_take;
  wire       pending_next = core_rst_n && (writes || (pending && !passes_watched));
  wire       pending_high_next = writes ? last_write_high : pending_high;
  wire [4:0] ahead = write_pointer - read_pointer;
  wire [4:0] pending_ahead = {pending_high_next, watched} - read_pointer;

  // each check's condition is taken in the step before the edge that it
  // concerns, from the values that the edge samples
  reg        last_take_unwritten = 1'b0;
  reg        last_write_over = 1'b0;
  reg        last_pass_outside = 1'b0;

  always @($global_clock) begin
    core_seen <= core_seen || !core_rst_n;
    pixel_seen <= pixel_seen || !pixel_rst_n;
    last_write <= write_now && write_pointer[3:0] == watched;
    last_write_high <= write_pointer[4];
    last_pass_watched <= pass_now && read_pointer[3:0] == watched;
    last_take <= take_now;
    pending <= pending_next;
    pending_high <= pending_high_next;
    running <= running || (known && takes);
    last_take_unwritten <= take_now && read_pointer[3:0] == watched
                           && !(pending_next && pending_high_next == read_pointer[4]);
    last_write_over <= write_now && write_pointer[3:0] == watched && pending_next && pending_ahead < ahead;
    last_pass_outside <= pass_now && (ahead == 5'd0 || ahead > 5'd16);
  end

  always @(*) begin
    if (known && takes)
      taken_pending: assert (!last_take_unwritten);
    if (known && pix_clk_rose && !passes_watched)
      not_overwritten: assert (!last_write_over);
    if (running) begin
      written_within: assert (ahead <= 5'd16);
      if (clk_rose)
        passed_written: assert (!last_pass_outside);
    end
  end
"""
# a smaller model of the free start, which keeps every behaviour of the full
# one: the FIFO's resets are free, as their synchronisers' outputs can be
# low or high at power-up and the pins are free, a pixel may arrive in any
# step, and the start-up count is left out, since it only masks pix_valid,
# which is free already
REDUCED_INPUTS = """  (* anyseq *) wire       pix_valid;
  (* anyseq *) wire       pix_sof;
  (* anyseq *) wire       pix_eol;
  (* anyseq *) wire       pix_eof;
  (* anyseq *) wire [7:0] pix_data;
  (* anyseq *) wire       core_rst_n;
  (* anyseq *) wire       pixel_rst_n;

"""
STARTED = ("wire started = (startup == 3'd5);", "wire started = 1'b1;")
POWER_UP_RESET = ("  // both pins are low at power-up and fall and rise at any time after it\n",
                  "  initial assume (core_reset && pixel_reset);\n\n")
FREE_POWER_UP = "  // both pins are free at power-up and fall and rise at any time after it\n"


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def resolved_model(name, files, top, domains, ideal):
    """Flattens the model and resolves each synchroniser's first stage, and each flop of a clock in a cycle where a
    reset of another side lands; gives the model as RTLIL and the list of resolved flops.

    domains maps a clock's wire to the harness's wire that shows the landing in its cycles."""
    work = os.path.join(ROOT, "build", "mutants", name)
    os.makedirs(work, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)
    clocks = [clock for clock in SOURCES if re.search(rf"\breg {clock} = ", files["harness.sv"])]
    maps = {f"first_{clock}.v": FIRST_STAGE.replace("first_gate", f"first_{clock}_gate")
            .replace("source_clock", f"{clock}_source") for clock in clocks}
    for clock in domains:
        maps[f"resolve_{clock}.v"] = RESOLVE.replace("clear_gate", f"{clock}_gate")
    for file_name, text in maps.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)
    first = "w:*_sync.stage1 %ci1:+[Q] t:$dff t:$adff %u %i"
    script = "".join(f"read -formal {file_name}\n" for file_name in files) + f"""hierarchy -top {top}
proc
flatten
opt_clean
select -set first {first}
select -assert-min 2 @first
select -assert-none @first t:$dff t:$adff %u %d
"""
    for clock in clocks:
        names = " ".join(f"w:*.{instance}.stage1" for instance in SOURCES[clock]) + " %u" * (len(SOURCES[clock]) - 1)
        script += f"select -set first_{clock} {names} %ci1:+[Q] t:$dff t:$adff %u %i\n"
    script += "select -assert-none @first " + " ".join(f"@first_{clock} %d" for clock in clocks) + "\n"
    for clock in domains:
        script += f"select -set {clock}_flops w:{clock} %co:+[CLK] c:$flatten* %i @first %d\n"
        script += f"select -assert-none @{clock}_flops t:$dff t:$adff %u %d\n"
    script += "tee -o resolved.txt select -list @first " + " ".join(f"@{clock}_flops" for clock in domains) + "\n"
    for clock in clocks:
        script += f"techmap -max_iter 1 -map first_{clock}.v @first_{clock}\n"
    for clock in domains:
        script += f"techmap -max_iter 1 -map resolve_{clock}.v @{clock}_flops\n"
    script += "write_rtlil model.il\n"
    script += "tee -o registers.txt select -list c:$flatten* t:$dff t:$adff t:$ff %u %u %i %co:+[Q] w:* %i\n"
    with open(os.path.join(work, "model.ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "model.ys"], cwd=work, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise Failure(f"the model in {work} does not build: {(result.stdout + result.stderr).strip()[-600:]}")
    with open(os.path.join(work, "model.il")) as handle:
        model = handle.read()
    with open(os.path.join(work, "registers.txt")) as handle:
        registers = sorted(line.split("/", 1)[1] for line in handle.read().split() if "/" in line and "$" not in line)
    with open(os.path.join(work, "resolved.txt")) as handle:
        resolved = handle.read()
    if model.count("\nmodule ") != 1 or not model.rstrip().endswith("\nend"):
        raise Failure(f"the resolved model in {work} is not one flat module")

    # the first stages resolve at every edge, the other flops where a reset lands
    connects = ""
    gates = [(f"first_{clock}_gate", "1'1", False) for clock in clocks]
    gates += [(f"{clock}_source", f"\\{clock}", True) for clock in clocks]
    gates += [(f"{clock}_gate", f"\\{wire}", False) for clock, wire in domains.items()]
    for gate, landed, always in gates:
        found = re.findall(rf"^\s*wire (\S*[.\\]{gate})$", model, re.MULTILINE)
        if not found and not gate.startswith("first_") and not always:
            raise Failure(f"the resolved model in {work} has no {gate}")
        source = landed if always or not ideal else "1'0"
        connects += "".join(f"  connect {wire} {source}\n" for wire in found)
    return model.rstrip()[:-len("end")] + connects + "end\n", registers, resolved


def write_counterexample(name, check):
    """Writes the clock, reset and landing steps of the replayed trace, with the count and PIXEL_DROPS, or the writes
    and the passes of the watched entry."""
    run = os.path.join(ROOT, "build", "mutants", name, name)
    trace = os.path.join(run, "engine_0", "trace.vcd")
    clocks = ["pix_clk", "clk"] + (["hclk"] if check == "drops" else [])
    # the pins' views, each high while its reset is asserted
    pins = {"core_reset": "rst_n", "pixel_reset": "pix_rst_n"}
    if check == "drops":
        pins["bus_view_reset"] = "pix_rst_n at the bus registers"
        landed = {"hclk": "hclk_landed"}
        values = ["pixel_drops_gray", "register_read_data", "watched", "hresetn", "marks", "loads_now"]
    else:
        landed = {"clk": "clk_landed", "pix_clk": "pix_clk_landed"}
        values = ["watched", "write_pointer", "read_pointer", "pass_now", "take_now", "dead_ahead", "core_rst_n",
                  "pixel_rst_n", "pending", "pending_high", "u_pixel_fifo.write_gray", "u_pixel_fifo.read_gray"]
    rows = power_up.read_trace(trace, set(clocks + list(pins) + list(landed.values()) + values))
    if not rows or not all(signal in rows[0] for signal in clocks + ["pixel_reset"]):
        raise Failure(f"the trace {trace} lacks the clocks or resets")

    def number(row, signal, width=16):
        value = row.get(signal, "x")[-width:]
        return str(int(value, 2)) if value and set(value) <= {"0", "1"} else value

    lines = [f"{name}: {len(rows)} steps of the trace {trace}", ""]
    if "watched" in rows[0]:
        lines.append(f"watched {'PIXEL_DROPS value' if check == 'drops' else 'FIFO entry'} {number(rows[0], 'watched')}")

    def count(row):
        gray = row.get("pixel_drops_gray", "x")
        if not set(gray) <= {"0", "1"}:
            return gray
        value = 0
        for bit in gray:
            value = (value << 1) | (int(bit) ^ (value & 1))
        return str(value)

    if check == "fifo":
        first = rows[0]
        pins_low = [pin for signal, pin in pins.items() if first.get(signal) == "1"]
        lines.append(f"at power-up: {' and '.join(pins_low) if pins_low else 'no reset pin'} low, "
                     f"write pointer {number(first, 'write_pointer')} (Gray "
                     f"{first.get('u_pixel_fifo.write_gray', 'x')}), read pointer {number(first, 'read_pointer')} "
                     f"(Gray {first.get('u_pixel_fifo.read_gray', 'x')}), core side "
                     f"{'in reset' if first.get('core_rst_n') == '0' else 'out of reset'}, pixel side "
                     f"{'in reset' if first.get('pixel_rst_n') == '0' else 'out of reset'}")

    lines += ["", "events by step (a rising edge samples the values of the step before)"]
    for step in range(1, len(rows)):
        before, now = rows[step - 1], rows[step]
        changes = [f"{pin} {'falls' if now[signal] == '1' else 'rises'}" for signal, pin in pins.items()
                   if signal in now and before[signal] != now[signal]]
        if "hresetn" in now and before["hresetn"] != now["hresetn"]:
            changes.append(f"hresetn {'rises' if now['hresetn'] == '1' else 'falls'}")
        for clock in clocks:
            if before[clock] == "0" and now[clock] == "1":
                note = ", a reset landed in the cycle that it ends" if before.get(landed.get(clock, ""), "0") == "1" else ""
                changes.append(f"{clock} rises{note}")
        if check == "drops":
            if before.get("pixel_drops_gray") != now.get("pixel_drops_gray"):
                changes.append(f"pixel side's count {count(now)}")
            if before.get("register_read_data") != now.get("register_read_data"):
                changes.append(f"PIXEL_DROPS {number(now, 'register_read_data')}")
            if before.get("marks") != now.get("marks"):
                changes.append(f"stages caught mixed {now.get('marks')} (last stage first)")
        else:
            for signal, side in (("core_rst_n", "core side's"), ("pixel_rst_n", "pixel side's")):
                if signal in now and before[signal] != now[signal]:
                    changes.append(f"{side} reset {'ends' if now[signal] == '1' else 'lands'}")
            if before.get("write_pointer") != now.get("write_pointer"):
                changes.append(f"write pointer {number(now, 'write_pointer')}")
            if before["clk"] == "0" and now["clk"] == "1" and before.get("pass_now") == "1":
                kind = "takes" if before.get("take_now") == "1" else "drains"
                changes.append(f"the core {kind} entry {int(number(before, 'read_pointer')) % 16}")
            if before.get("read_pointer") != now.get("read_pointer"):
                changes.append(f"read pointer {number(now, 'read_pointer')}")
            if "pending" in now and (before["pending"], before.get("pending_high")) != (now["pending"],
                                                                                      now.get("pending_high")):
                count = 16 * int(now.get("pending_high", "0")) + int(number(now, "watched"))
                held = f"a pending word of count {count}" if now["pending"] == "1" else "no word"
                changes.append(f"the watched entry holds {held}")
        if changes:
            lines.append(f"  {step:4d}  " + ", ".join(changes))
    path = os.path.join(ROOT, "build", "mutants", name, "counterexample.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: counterexample in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder of release 2.1, 2.2 or 2.3")
    parser.add_argument("--check", choices=["drops", "drops-values", "fifo"], required=True,
                        help="PIXEL_DROPS never loads a sample caught mixed, changes only on hclk and reads 0 only "
                             "after a count of 0; or PIXEL_DROPS shows only counts that the pixel side held (a "
                             "stronger rule on values, whose proof is long); or the core passes only written words")
    parser.add_argument("--variant",
                        choices=["release", "never-full", "undrained", "async-clear", "one-delay", "one-reset-sync"],
                        default="release",
                        help="the RTL as it is, or with the FIFO's full flag left out or, from release 2.2 on, the "
                             "core's request given up before the FIFO is drained (fifo), or from release 2.2 on with "
                             "PIXEL_DROPS cleared straight from the reset synchronisers, with one delay stage, or "
                             "with one reset synchroniser (drops)")
    parser.add_argument("--free-start", action="store_true",
                        help="leave the reset pins and every flop of the FIFO and the synchronisers free at "
                             "power-up, and check from the step after both sides' resets have been seen (fifo, "
                             "from release 2.2 on)")
    parser.add_argument("--no-skew", action="store_true",
                        help="let pix_rst_n reach the pixel side and the bus registers at once (drops)")
    parser.add_argument("--hresetn-once", action="store_true",
                        help="release hresetn once after power-up and never assert it again (drops)")
    parser.add_argument("--pixel-reset-once", action="store_true",
                        help="release pix_rst_n once after power-up and never assert it again (drops)")
    parser.add_argument("--ideal", action="store_true", help="let every flop take the new value where a reset lands")
    parser.add_argument("--timeout", type=int, default=3600, help="the prover's time limit in seconds (default 3600)")
    parser.add_argument("--reduced", action="store_true",
                        help="with --free-start, leave the FIFO's resets and pix_valid free in every step and the "
                             "start-up count out, a smaller model that keeps every behaviour of the full one")
    parser.add_argument("--engine", default="abc pdr", help="the prover's engine line (default abc pdr)")
    parser.add_argument("--depth", type=int, default=20,
                        help="the induction depth of an smtbmc engine (default 20)")
    parser.add_argument("--only", metavar="ASSERTION",
                        help="prove the named assertion alone, for example taken_pending (the other assertions are "
                             "left out unless --assume names them)")
    parser.add_argument("--assume", metavar="ASSERTIONS", default="",
                        help="with --only, assume the named assertions (separated by commas), each of which must be "
                             "proved by a run of its own that assumes nothing that rests on this one")
    parser.add_argument("--limit", type=int, default=8,
                        help="rising hclk edges within which PIXEL_DROPS shows a count the pixel side held (default 8)")
    arguments = parser.parse_args()

    fifo_path, fifo = source(arguments.rtl, "pixel_fifo.v")
    register_path, register = source(arguments.rtl, "register_file.v")
    top_path, top = source(arguments.rtl, "genoa_lre.v")
    release = "2.3" if "gray_entry(" in fifo else "2.2" if "pointer_rst_n" in fifo else "2.1"
    check_lines(fifo_path, fifo, FIFO_PATTERN, FIFO_LINES[release])
    if release in DECODE_LINES:
        check_lines(fifo_path, fifo, DECODE_PATTERN, DECODE_LINES[release])
    # release 2.3's bus registers and top level are release 2.2's
    bus = "2.2" if release == "2.3" else release
    check_lines(register_path, register, DROPS_PATTERN, DROPS_LINES[bus])
    check_lines(top_path, top, TOP_PATTERN, TOP_LINES[bus])
    if arguments.free_start and (arguments.check != "fifo" or release == "2.1"):
        raise Failure("the free start is one of the FIFO check from release 2.2 on")
    if arguments.reduced and not arguments.free_start:
        raise Failure("the smaller model is one of the free start")
    if arguments.variant != "release":
        if arguments.variant not in VARIANTS[arguments.check]:
            raise Failure(f"the variant {arguments.variant} is not one of the {arguments.check} check")
        file_name, change = VARIANTS[arguments.check][arguments.variant]
        if arguments.variant != "never-full" and release == "2.1":
            raise Failure(f"the variant {arguments.variant} is one of release 2.2 on, and {arguments.rtl} is release 2.1")
        if file_name == "pixel_fifo.v":
            fifo = replace_once(fifo_path, fifo, *change, "the changed line")
        else:
            register = replace_once(register_path, register, *change, "the changed line")
    if arguments.limit < 1 or arguments.limit > 14:
        raise Failure("the limit must lie between 1 and 14 hclk edges")

    if arguments.check.startswith("drops"):
        # the core is held in reset, so that the pixel side drops every pixel
        # after its start-up, which gives the count every pattern of steps
        harness = CLOCKS.replace("CLOCK_DECLARATIONS\n", clock_declarations(["pix_clk", "hclk"])
                                 + "  reg clk = 1'b0;\n  wire clk_rose = 1'b0;\n")
        harness += "  always @(*)\n    assume (core_reset);\n\n"
        if arguments.pixel_reset_once:
            harness += PIXEL_RESET_ONCE
        harness += SKEW if not arguments.no_skew else NO_SKEW
        harness += landing("pixel_hclk_landed", "pixel_reset", "hclk")
        harness += landing("bus_view_hclk_landed", "bus_view_reset", "hclk")
        harness += "  (* keep *) wire hclk_landed = pixel_hclk_landed || bus_view_hclk_landed;\n\n"
        harness += PIXEL_INPUTS.replace("PIXEL_PIN", "pix_rst_n")
        harness += FIFO_INSTANCE.replace("FIFO_WIRES\n", "  wire        pixel_link_down;\n").replace("FIFO_SHADOW_PORTS", "")
        harness += BUS_RESET_ONCE if arguments.hresetn_once else BUS_RESET
        pixel_ports = "    .pix_rst_n(bus_pix_rst_n),\n    .test_mode(1'b0),\n" if bus == "2.2" else ""
        harness += REGISTER_INSTANCE.replace("PIXEL_RESET_PORTS", pixel_ports)
        mark_top = MARK_TOP[bus] - (1 if arguments.variant == "one-delay" else 0)
        check = DROPS_CHECK.replace("MARK_TOP", str(mark_top)) if arguments.check == "drops" else DROPS_VALUES
        harness += check.replace("LIMIT", str(arguments.limit)) + "\nendmodule\n"
        register = replace_once(register_path, register, *REGISTER_PORT, "the irq port")
        register = before_end(register_path, register, REGISTER_SHADOW[bus])
        # only the first stages take an input that a reset of another side
        # changes between edges, but where the register's clear is taken
        # straight from the reset synchronisers every flop of hclk resolves
        domains = {"hclk": "hclk_landed"} if arguments.variant == "async-clear" else {}
    else:
        clocks = ["clk", "pix_clk"]
        harness = CLOCKS.replace("CLOCK_DECLARATIONS\n", clock_declarations(clocks))
        if arguments.free_start:
            harness = replace_once("the harness", harness, POWER_UP_RESET[0], FREE_POWER_UP, "the pins' comment")
            harness = replace_once("the harness", harness, POWER_UP_RESET[1], "", "the pins' power-up")
        harness += landing("clk_landed", "pixel_reset", "clk")
        harness += landing("pix_clk_landed", "core_reset", "pix_clk")
        harness += REDUCED_INPUTS if arguments.reduced else PIXEL_INPUTS.replace("PIXEL_PIN", "pix_rst_n")
        shadow_wires = ("  wire        pixel_link_down;\n  wire [4:0]  write_pointer;\n  wire [4:0]  read_pointer;\n"
                        "  wire        write_now;\n  wire        pass_now;\n  wire        take_now;\n")
        shadow_ports = ("    .write_pointer(write_pointer),\n    .read_pointer(read_pointer),\n    .write_now(write_now),\n"
                        "    .pass_now(pass_now),\n    .take_now(take_now),\n")
        harness += FIFO_INSTANCE.replace("FIFO_WIRES\n", shadow_wires).replace("FIFO_SHADOW_PORTS", shadow_ports)
        if arguments.free_start:
            harness += FIFO_CHECK_FREE + "\nendmodule\n"
        elif release == "2.1":
            harness += FIFO_CHECK_2_1 + "\nendmodule\n"
        else:
            harness += DEAD_WORDS + FIFO_CHECK.replace("WINDOW_CHECK\n", WINDOW_CHECK) + "\nendmodule\n"
        fifo = replace_once(fifo_path, fifo, *FIFO_PORT, "the pixel_drops_gray port")
        if arguments.reduced:
            fifo = replace_once(fifo_path, fifo, *STARTED, "the start-up count")
        if release == "2.3":
            fifo = before_end(fifo_path, fifo, FIFO_SHADOW_GRAY)
        else:
            fifo = before_end(fifo_path, fifo, FIFO_SHADOW.replace("PASS", "pass" if release == "2.2" else "take"))
        # only the first stages take an input that a reset of the other side
        # changes between edges
        domains = {}

    files = {
        "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
        "reset_sync.v": source(arguments.rtl, "reset_sync.v")[1],
        "pixel_fifo_shadow.sv": fifo,
        "harness.sv": harness,
    }
    if arguments.check.startswith("drops"):
        files["register_file_shadow.sv"] = register
    variant = "" if arguments.variant == "release" else "_" + arguments.variant.replace("-", "_")
    variant += "_no_skew" if arguments.no_skew and arguments.check != "fifo" else ""
    variant += "_hresetn_once" if arguments.hresetn_once and arguments.check != "fifo" else ""
    variant += "_pixel_reset_once" if arguments.pixel_reset_once and arguments.check != "fifo" else ""
    variant += "_ideal" if arguments.ideal else ""
    variant += "_free_start" if arguments.free_start else ""
    variant += "_reduced" if arguments.reduced else ""
    variant += f"_only_{arguments.only.replace('.', '_')}" if arguments.only else ""
    variant += "".join(f"_given_{name.replace('.', '_')}" for name in arguments.assume.split(",") if name)
    variant += "_" + re.sub(r"\W+", "_", arguments.engine) if arguments.engine != "abc pdr" else ""
    variant += f"_limit_{arguments.limit}" if arguments.check != "fifo" and arguments.limit != 8 else ""
    name = f"pixel_reset_{release.replace('.', '_')}{variant}_{arguments.check.replace('-', '_')}"
    note = f" on release {release}" + ("" if arguments.variant == "release" else f", {arguments.variant}")
    note += ", ideal flops" if arguments.ideal else ""
    note += ", free start" if arguments.free_start else ""
    note += ", smaller model" if arguments.reduced else ""
    note += f", {arguments.only} alone" if arguments.only else ""
    note += f", assuming {arguments.assume.replace(',', ', ')}" if arguments.assume else ""
    note += f", {arguments.engine}" if arguments.engine != "abc pdr" else ""
    model, registers, resolved = resolved_model(name, files, "pixel_reset_proof", domains, arguments.ideal)
    script = ["read_rtlil model.il", "prep -top pixel_reset_proof"]
    assumed = [name for name in arguments.assume.split(",") if name]
    if assumed and not arguments.only:
        raise Failure("--assume needs --only")
    if arguments.only:
        assertions = re.findall(r"^\s*cell \$check \\(\S+)$", model, re.MULTILINE)
        for label in [arguments.only] + assumed:
            if label not in assertions:
                raise Failure(f"the model has no assertion {label}; it has {', '.join(assertions)}")
        if arguments.only in assumed:
            raise Failure(f"{arguments.only} cannot be assumed in its own proof")
        for label in assumed:
            script.append(f"chformal -assert2assume n:{label}")
            script.append(f"select -assert-count 1 t:$check r:FLAVOR=assume %i n:{label} %i")
        script.append(f"chformal -assert -remove t:$check n:{arguments.only} %d")
        script.append("select -assert-count 1 t:$check r:FLAVOR=assert %i")
    verdict = prove(name, {**files, "first.v": FIRST_STAGE, "resolved.txt": resolved, "model.il": model},
                    "pixel_reset_proof", note, engine=arguments.engine, multiclock=True, depth=arguments.depth,
                    timeout=arguments.timeout, script=script)
    if verdict == 1:
        # only a witness of the AIG as written replays: the prover's own steps
        # before pdr (scorr, retiming) change its flops, and smtbmc writes its
        # own trace
        if ";" in arguments.engine:
            print(f"{name}: no trace, as the engine changes the model before it runs; rerun with abc pdr for one")
            return verdict
        if arguments.engine.startswith("abc"):
            stale_response.replay(name)
        write_counterexample(name, "fifo" if arguments.check == "fifo" else "drops")
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"pixel_reset: ERROR, {error}")
        sys.exit(2)
