#!/usr/bin/env python3
"""Proofs of the bus-to-core handshake with rst_n, hresetn and both clocks free, the core's reset landing at any time against hclk."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))

import power_up
import stale_response
from core_error import MUTANT, SHADOW as MUTANT_SHADOW
from proof import CORE_TIES, ROOT, Failure, before_end, check_lines, prove, replace_once

# the lines of the bus slave that carry the handshake's crossings, their
# resets and the response, by release
SLAVE_PATTERN = (r"\.rst_n\(|\.q\(|sync_2ff #|(access_request|request_seen) <=|\b(acknowledge_hclk|core_up_hclk|core_response)\s*<="
                 r"|^\s*(wire|reg)\s+(acknowledge_\w+|core_up_\w+|core_response|request_seen);|wire (settled|core_ready)")
SLAVE_COMMON = [
    "reg         core_response;",
    "wire        acknowledge_hclk;",
    ".q(acknowledge_hclk)",
    ".q(core_up_hclk)",
    "wire core_ready        = settled & core_up_hclk & ~acknowledge_hclk;",
    "core_response <= 1'b0;",
    "core_response <= 1'b1;",
    "core_response <= 1'b0;",
    "access_request <= access_request ? (core_up_hclk & ~acknowledge_hclk)",
]
SLAVE_LINES = {
    "1.2": SLAVE_COMMON + [
        "wire settled           = settle[3] & ~access_request;",
        "sync_2ff #(.WIDTH(1)) u_acknowledge_sync (",
        ".rst_n(1'b1),",
        "sync_2ff #(.WIDTH(1)) u_core_up_sync (",
        ".rst_n(1'b1),",
    ],
    "2.1": SLAVE_COMMON + [
        "sync_2ff #(.WIDTH(1), .CLEAR_LAST(0)) u_acknowledge_sync (",
        ".rst_n(bus_rst_n),",
        "sync_2ff #(.WIDTH(1), .CLEAR_LAST(0)) u_core_up_sync (",
        ".rst_n(bus_rst_n),",
        "access_request <= 1'b0;",
        "reg         request_seen;",
        "request_seen <= 1'b0;",
        "request_seen <= access_request;",
        "wire settled           = settle[3] & ~request_seen;",
    ],
}

# release 2.2 changes none of these lines
SLAVE_LINES["2.2"] = SLAVE_LINES["2.1"]

# the bus registers' event logic; only the toggles' synchroniser differs
REGISTER_LINES = {
    "1.2": power_up.REGISTER_LINES,
    "2.1": [line for line in power_up.REGISTER_LINES if line != ".rst_n(1'b1),"] + [".rst_n(bus_rst_n),"],
}
# release 2.2 may change the reset of other synchronisers of the bus
# registers, so its check of the toggles' reset reads their instance alone
REGISTER_LINES["2.2"] = [line for line in REGISTER_LINES["2.1"] if line != ".rst_n(bus_rst_n),"]
EVENT_SYNC_RESET = ("u_event_sync (", ");", ".rst_n(bus_rst_n),")

# release 2.2 loads none of the flops that hresetn leaves alone on the
# transfer state: the request fields load while the request is low, the
# pending access on any transfer outside the bus window, and the response
# while the synchronised acknowledge is high
FIELDS_2_1 = "if (state == STATE_CORE_WAIT && core_ready) begin"
FIELDS_2_2 = "if (!access_request) begin"
PENDING_2_1 = "if (state == STATE_IDLE && transfer && !bus_window) begin"
PENDING_2_2 = "if (transfer && !bus_window) begin"
RESPONSE_2_1 = "if (state == STATE_CORE_REQUEST && acknowledge_hclk) begin"
RESPONSE_2_2 = "if (acknowledge_hclk) begin"
STALE_PATTERN = {"1.2": stale_response.SLAVE_PATTERN, "2.1": stale_response.SLAVE_PATTERN,
                 "2.2": stale_response.SLAVE_PATTERN
                 + r"|if \((!access_request|transfer && !bus_window|acknowledge_hclk)\)|\bpending_\w+ <="}
STALE_LINES = {"1.2": stale_response.SLAVE_LINES, "2.1": stale_response.SLAVE_LINES,
               "2.2": [{FIELDS_2_1: FIELDS_2_2, RESPONSE_2_1: RESPONSE_2_2}.get(line, line)
                       for line in stale_response.SLAVE_LINES]
               + [RESPONSE_2_2, PENDING_2_2, "pending_write <= hwrite;", "pending_address <= haddr[15:2];"]}

# release 2.2 with the request fields loaded on every edge, also while the
# request is high (the bad input of the watch mark in the fields), or with
# the pending access or the response loaded on the transfer state as in the
# first form of the mend
FIELDS_ALWAYS = (FIELDS_2_2, "if (1'b1) begin")
PENDING_STATE = (PENDING_2_2, PENDING_2_1)
RESPONSE_STATE = (f"    {RESPONSE_2_2}\n      core_read_data <= access_read_data;",
                  f"    {RESPONSE_2_1}\n      core_read_data <= access_read_data;")
VARIANTS_2_2 = ["fields-always", "pending-state", "response-state"]

# the core-error check's mutant inverts the condition of the core_error load
MUTANT_2_2 = "acknowledge_hclk"

REGISTER_PATTERN = {release: power_up.REGISTER_PATTERN.replace(r"\.rst_n\(1'b1\)", r"\.rst_n\((1'b1|bus_rst_n)\)")
                    for release in ("1.2", "2.1")}
REGISTER_PATTERN["2.2"] = power_up.REGISTER_PATTERN.replace(r"|\.rst_n\(1'b1\)", "")

SLAVE_PORT = ("  output wire        core_up_hclk\n);\n",
              "  output wire        core_up_hclk,\n"
              "  output wire        request_raised,\n"
              "  output wire        response_held,\n"
              "  output wire [31:0] response_read_data,\n"
              "  output wire        response_error,\n"
              "  output wire        core_data,\n"
              "  output wire        settle_done\n"
              ");\n")

SLAVE_SHADOW = """
  assign request_raised = state == STATE_CORE_WAIT && core_ready;
  assign response_held = state == STATE_CORE_RESPONSE;
  assign response_read_data = core_read_data;
  assign response_error = core_error;
  assign core_data = core_response;
  assign settle_done = settle[3];
"""

CORE_PORT = ("  output reg         core_up,\n",
             "  output reg         core_up,\n"
             "  output wire        request_taken,\n"
             "  output wire        request_decoded,\n"
             "  output wire        decoding,\n"
             "  output wire        start_held,\n")

CORE_SHADOW = """
  assign request_taken = state == STATE_IDLE && core_up && request_clk;
  assign request_decoded = decode_now;
  assign decoding = state == STATE_DECODE;
  assign start_held = startup_done && !core_up && request_clk;
"""

# release 2.1 with both stages of a synchroniser cleared, so that the rest
# of the bus side reads cleared flops directly: the acknowledge and core_up
# synchronisers, or the toggles'
CLEARED_HANDSHAKE = [(f"sync_2ff #(.WIDTH(1), .CLEAR_LAST(0)) u_{name}_sync (",
                      f"sync_2ff #(.WIDTH(1), .CLEAR_LAST(1)) u_{name}_sync (") for name in ("acknowledge", "core_up")]
CLEARED_TOGGLES = ("sync_2ff #(.WIDTH(3), .CLEAR_LAST(0)) u_event_sync (", "sync_2ff #(.WIDTH(3), .CLEAR_LAST(1)) u_event_sync (")

# release 2.1 with the transfer state reading the cleared request directly
DIRECT_REQUEST = ("wire settled           = settle[3] & ~request_seen;", "wire settled           = settle[3] & ~access_request;")

# release 2.1 with the clear left off the first stage of the acknowledge or
# the toggles' synchroniser, or with hresetn setting request_seen
ACKNOWLEDGE_KEPT = ("u_acknowledge_sync (\n    .clk(hclk),\n    .rst_n(bus_rst_n),",
                    "u_acknowledge_sync (\n    .clk(hclk),\n    .rst_n(1'b1),")
TOGGLES_KEPT = ("u_event_sync (\n    .clk(hclk),\n    .rst_n(bus_rst_n),", "u_event_sync (\n    .clk(hclk),\n    .rst_n(1'b1),")
REQUEST_SEEN_SET = ("request_seen <= 1'b0;", "request_seen <= 1'b1;")

# release 2.1 with the core accesses' four-cycle wait after hresetn cut to
# none, or with the events trusted as soon as core_up reads 1; each must
# fail the check that rests on it
SETTLE_EARLY = ("settle <= 4'b0000;", "settle <= 4'b1111;")
EVENTS_EARLY = ("wire       events_trusted = core_up_hclk & core_up_delayed & core_up_settled;",
                "wire       events_trusted = core_up_hclk;")

# each flop of the bus side whose input changed since the last rising hclk
# edge, in a cycle in which the clear landed, takes the input as it was just
# after that edge or as it is now, bit by bit
RESOLVE = """(* techmap_celltype = "$dff" *)
module resolve_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire clear_gate;
  wire last_clock;
  (* init = 1'b0 *) wire sampled;
  wire [WIDTH-1:0] snapshot;
  wire [WIDTH-1:0] choice;
  wire edge_now = CLK == CLK_POLARITY && last_clock != CLK_POLARITY;

  \\$ff #(.WIDTH(1)) last_clock_ff (.D(CLK), .Q(last_clock));
  \\$ff #(.WIDTH(1)) sampled_ff (.D(sampled | edge_now), .Q(sampled));
  \\$ff #(.WIDTH(WIDTH)) snapshot_ff (.D(edge_now ? D : snapshot), .Q(snapshot));
  \\$anyseq #(.WIDTH(WIDTH)) choice_any (.Y(choice));
  \\$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (
    .CLK(CLK), .D(D ^ ((D ^ snapshot) & choice & {WIDTH{sampled & clear_gate}})), .Q(Q));
endmodule

(* techmap_celltype = "$adff" *)
module resolve_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire clear_gate;
  wire last_clock;
  (* init = 1'b0 *) wire sampled;
  wire [WIDTH-1:0] snapshot;
  wire [WIDTH-1:0] choice;
  wire edge_now = CLK == CLK_POLARITY && last_clock != CLK_POLARITY;

  \\$ff #(.WIDTH(1)) last_clock_ff (.D(CLK), .Q(last_clock));
  \\$ff #(.WIDTH(1)) sampled_ff (.D(sampled | edge_now), .Q(sampled));
  \\$ff #(.WIDTH(WIDTH)) snapshot_ff (.D(edge_now ? D : snapshot), .Q(snapshot));
  \\$anyseq #(.WIDTH(WIDTH)) choice_any (.Y(choice));
  \\$adff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .ARST_POLARITY(ARST_POLARITY), .ARST_VALUE(ARST_VALUE))
    _TECHMAP_REPLACE_ (.CLK(CLK), .ARST(ARST), .D(D ^ ((D ^ snapshot) & choice & {WIDTH{sampled & clear_gate}})), .Q(Q));
endmodule
"""

# with --hresetn-resolved the assertion of hresetn lands like the clear, in
# an hclk cycle in which it falls. It is released only on hclk, so it is
# still low at the end of that cycle
HRESETN_LANDED = ("    fell_in_cycle <= fell;\n  end\n", """    fell_in_cycle <= fell;
  end

  reg hresetn_before = 1'b0;
  reg hresetn_fell_in_cycle = 1'b0;
  wire hresetn_fell = (hresetn_fell_in_cycle && !hclk_rose) || (hresetn_before && !hresetn);
  (* keep *) wire hresetn_landed = hresetn_fell && !hresetn;
  (* keep *) wire reset_landed = clear_landed || hresetn_landed;

  always @($global_clock) begin
    hresetn_before <= hresetn;
    hresetn_fell_in_cycle <= hresetn_fell;
  end
""")

# with --hresetn-resolved the stale check keeps its watch mark as one more bit
# of the pending access and of the request fields, loaded by the bus slave's
# own lines, so that the mark resolves per flop with the fields it stands
# for. A mark in the harness loaded on the raising term would be a flop
# outside hresetn that loads from a term that hresetn clears
MARK_DECLARATION = ("  reg         core_error;\n",
                    "  reg         core_error;\n  reg         pending_watched = 1'b0;\n  reg         request_watched = 1'b0;\n")
MARK_PENDING = ("      pending_write <= hwrite;\n", "      pending_write <= hwrite;\n      pending_watched <= watch_choice;\n")
MARK_FIELDS = ("      access_write <= pending_write;\n",
               "      access_write <= pending_write;\n      request_watched <= pending_watched;\n")
MARK_PORT = ("  output wire        settle_done\n);\n",
             "  output wire        settle_done,\n"
             "  input  wire        watch_choice,\n"
             "  output wire        pending_watched_now,\n"
             "  output wire        request_watched_now\n"
             ");\n")
MARK_SHADOW = """  assign pending_watched_now = pending_watched;
  assign request_watched_now = request_watched;
"""
MARK_WIRES = ("  wire        settle_done;\n",
              "  wire        settle_done;\n  wire        watch_choice;\n  wire        pending_watched_now;\n"
              "  wire        request_watched_now;\n")
MARK_CONNECT = ("    .settle_done(settle_done)\n  );\n",
                "    .settle_done(settle_done),\n    .watch_choice(watch_choice),\n"
                "    .pending_watched_now(pending_watched_now),\n    .request_watched_now(request_watched_now)\n  );\n")
RAISED_MARK = """  reg chosen = 1'b0;
  reg fields_watched = 1'b0;

  always @(posedge hclk) begin
    if (request_raised) begin
      fields_watched <= choose && !chosen;
      chosen <= chosen || choose;
    end
  end
"""
FIELD_MARK = """  reg chosen = 1'b0;
  wire fields_watched = request_watched_now;

  assign watch_choice = choose && !chosen;

  always @($global_clock) begin
    if (pending_watched_now)
      chosen <= 1'b1;
  end
"""

# with --hready protocol, hready is this slave's own hreadyout through its
# data phases, as an AHB-Lite multiplexer gives it, and the other slaves'
# response, free after each edge, otherwise. The multiplexer's data-phase
# select is cleared by hresetn with the rest of the bus. With --hready free
# it is free after each edge, also in this slave's wait states. The
# protocol model keeps the free value as the other slaves' response
OTHER_READY = [("  reg        hready;\n", "  reg        other_ready;\n"),
               ("    hready <= next_hready;\n", "    other_ready <= next_hready;\n")]
HREADY_PROTOCOL = ("  ahb_slave u_ahb_slave (\n", """  reg  data_phase;
  wire hready = data_phase ? hreadyout : other_ready;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (hready)
      data_phase <= hsel && htrans[1];
  end

  ahb_slave u_ahb_slave (
""")

HARNESS = """// behavioural model of the reset synchronisers' bypass multiplexer
module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module handshake_proof;

  // either clock may toggle in any step, so the ratio is free and may change
  // from one cycle to the next, and a clock may stop
  (* anyseq *) wire clk_toggle;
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

  // both resets are low at power-up. rst_n falls and rises at any time;
  // hresetn is asserted at any time and released on hclk
  (* anyseq *) wire core_reset;
  (* anyseq *) wire bus_reset;
  (* anyseq *) wire bus_release;
  wire rst_n = !core_reset;
  reg  hresetn;

  always @(posedge hclk or posedge bus_reset) begin
    if (bus_reset)
      hresetn <= 1'b0;
    else
      hresetn <= bus_release;
  end

  initial assume (core_reset && !hresetn);

  // the master's signals change only after a rising hclk edge
  (* anyseq *) wire        next_hsel;
  (* anyseq *) wire [15:0] next_haddr;
  (* anyseq *) wire [1:0]  next_htrans;
  (* anyseq *) wire        next_hwrite;
  (* anyseq *) wire [2:0]  next_hsize;
  (* anyseq *) wire        next_hready;
  (* anyseq *) wire [31:0] next_hwdata;
  reg        hsel;
  reg [15:0] haddr;
  reg [1:0]  htrans;
  reg        hwrite;
  reg [2:0]  hsize;
  reg        hready;
  reg [31:0] hwdata;

  always @(posedge hclk) begin
    hsel <= next_hsel;
    haddr <= next_haddr;
    htrans <= next_htrans;
    hwrite <= next_hwrite;
    hsize <= next_hsize;
    hready <= next_hready;
    hwdata <= next_hwdata;
  end

  (* anyseq *) wire        phase_detecting;
  (* anyseq *) wire        phase_matching;
  (* anyseq *) wire        phase_ransac;
  (* anyseq *) wire        xf_valid;
  (* anyseq *) wire [31:0] bus_rm_read_data;
  (* anyseq *) wire [31:0] kt_port0_word0;
  (* anyseq *) wire [31:0] kt_port0_word1;
  (* anyseq *) wire        choose;
GRANT
  // the clear lands in an hclk cycle when rst_n falls in it, and the
  // resolved flops may then take either value at the cycle's end. A pulse
  // that has ended by then was no shorter than a setup window, so it came
  // too early for that
  reg last_rst_n = 1'b0;
  reg last_clk = 1'b0;
  reg last_hclk = 1'b0;
  reg fell_in_cycle = 1'b0;
  wire clk_rose = clk && !last_clk;
  wire hclk_rose = hclk && !last_hclk;
  wire fell = (fell_in_cycle && !hclk_rose) || (last_rst_n && !rst_n);
  (* keep *) wire clear_landed = fell && !rst_n;

  always @($global_clock) begin
    last_rst_n <= rst_n;
    last_clk <= clk;
    last_hclk <= hclk;
    fell_in_cycle <= fell;
  end

  wire core_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

BUS_RESET
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire [2:0]  register_index;
  wire        register_write;
  wire [3:0]  register_write_data;
  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        core_up;
  wire        core_up_hclk;
  wire        request_raised;
  wire        response_held;
  wire [31:0] response_read_data;
  wire        response_error;
  wire        core_data;
  wire        settle_done;
  wire        request_taken;
  wire        request_decoded;
  wire        decoding;
  wire        start_held;
  wire        event_result_toggle;
  wire        event_skip_toggle;
  wire        event_drop_toggle;

  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
BUS_RST_N    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .register_index(register_index),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .core_up_hclk(core_up_hclk),
    .request_raised(request_raised),
    .response_held(response_held),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .core_data(core_data),
    .settle_done(settle_done)
  );

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .request_taken(request_taken),
    .request_decoded(request_decoded),
    .decoding(decoding),
    .start_held(start_held),
    CORE_TIES
  );

REGISTER_FILE
CHECK
endmodule
""".replace("    CORE_TIES\n", CORE_TIES.replace(".event_result_toggle()", ".event_result_toggle(event_result_toggle)")
            .replace(".event_skip_toggle()", ".event_skip_toggle(event_skip_toggle)")
            .replace(".event_drop_toggle()", ".event_drop_toggle(event_drop_toggle)"))

BUS_RESET = """  wire bus_rst_n;

  reset_sync u_bus_reset (
    .clk(hclk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(bus_rst_n)
  );

"""

REGISTER_FILE = """  wire [31:0] register_read_data;
  wire [3:0]  status_value;
  wire        events_trusted;

  register_file u_register_file (
    .hclk(hclk),
    .hresetn(hresetn),
BUS_RST_N    .register_index(register_index),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .core_up_hclk(core_up_hclk),
    .event_result_toggle(event_result_toggle),
    .event_skip_toggle(event_skip_toggle),
    .event_drop_toggle(event_drop_toggle),
    .pixel_drops_gray(16'd0),
    .irq(),
    .status_value(status_value),
    .events_trusted_now(events_trusted)
  );
"""

NO_REGISTER_FILE = """  (* anyseq *) wire [31:0] register_read_data;
"""

# IRQ_STATUS.core_reset reads 1 by the third rising hclk edge after rst_n
# falls while the core is up, hresetn is high and BUS_STATUS.core_up reads 1,
# unless hresetn is asserted again first
CORE_RESET_CHECK = """  reg       last_hresetn = 1'b0;
  reg       last_core_up = 1'b0;
  reg       last_core_up_hclk = 1'b0;
  reg       owed = 1'b0;
  reg [1:0] owed_edges = 2'd0;

  always @($global_clock) begin
    last_hresetn <= hresetn;
    last_core_up <= core_up;
    last_core_up_hclk <= core_up_hclk;
    if (!hresetn || status_value[3]) begin
      owed <= 1'b0;
    end else if (!owed && last_rst_n && !rst_n && last_hresetn && last_core_up && last_core_up_hclk) begin
      owed <= 1'b1;
      owed_edges <= 2'd0;
    end else if (owed && hclk_rose && owed_edges != 2'd3) begin
      owed_edges <= owed_edges + 2'd1;
    end
  end

  always @(*) begin
    if (owed && owed_edges == 2'd3)
      core_reset_recorded: assert (status_value[3]);
  end
"""

# while rst_n stays high, hreadyout is low for at most LIMIT rounds, a
# round ending once both clocks have risen in it
READY_CHECK = """  reg       clk_in_round = 1'b0;
  reg       hclk_in_round = 1'b0;
  reg [5:0] rounds = 6'd0;

  wire round_ends = (clk_in_round || clk_rose) && (hclk_in_round || hclk_rose);

  always @($global_clock) begin
    if (hreadyout || !rst_n) begin
      clk_in_round <= 1'b0;
      hclk_in_round <= 1'b0;
      rounds <= 6'd0;
    end else if (round_ends) begin
      clk_in_round <= 1'b0;
      hclk_in_round <= 1'b0;
      if (rounds != 6'd63)
        rounds <= rounds + 6'd1;
    end else begin
      clk_in_round <= clk_in_round || clk_rose;
      hclk_in_round <= hclk_in_round || hclk_rose;
    end
  end

  always @(*)
    ready_returns: assert (rounds <= 6'dLIMIT);
"""

# the response of every data phase, as the master samples it at a rising
# hclk edge: an ERROR takes two cycles, a wait state follows only a transfer
# or another wait state, and a data phase that waited and ends OKAY returns
# the core's data
RESPONSE_CHECK = """  reg sampled_once = 1'b0;
  reg was_ready = 1'b1;
  reg was_error = 1'b0;
  reg was_reset = 1'b1;
  reg accepted = 1'b0;

  always @(posedge hclk) begin
    sampled_once <= 1'b1;
    was_ready <= hreadyout;
    was_error <= hresp;
    was_reset <= !hresetn;
    accepted <= hreadyout && hsel && hready && htrans[1];
  end

  always @(*) begin
    if (sampled_once && hresetn && !was_reset) begin
      if (was_error && !was_ready)
        error_second_cycle: assert (hresp && hreadyout);
      if (hresp && hreadyout)
        error_first_cycle: assert (was_error && !was_ready);
      if (!hreadyout)
        wait_in_transfer: assert (!was_ready || accepted);
      if (hreadyout && !hresp && !was_ready)
        okay_from_core: assert (core_data);
    end
  end
"""

# IRQ_STATUS never shows more events of a kind than the core made: a core
# event flips its toggle while the core is out of reset, and each bit that
# rises uses one up. Software may clear the bits at any time
EVENTS_CHECK = """  reg [2:0] last_toggles = 3'b000;
  reg [3:0] last_status = 4'b0000;
  wire [2:0] toggles = {event_drop_toggle, event_skip_toggle, event_result_toggle};
  wire [2:0] made = (toggles ^ last_toggles) & {3{core_rst_n}};
  wire [2:0] recorded = status_value[2:0] & ~last_status[2:0];

  always @($global_clock) begin
    last_toggles <= toggles;
    last_status <= status_value;
  end
""" + "".join(f"""
  reg [1:0] unrecorded_{kind} = 2'd0;

  always @($global_clock) begin
    if (made[{bit}] && !recorded[{bit}] && unrecorded_{kind} != 2'd3)
      unrecorded_{kind} <= unrecorded_{kind} + 2'd1;
    else if (recorded[{bit}] && !made[{bit}])
      unrecorded_{kind} <= unrecorded_{kind} - 2'd1;
  end

  always @(*) begin
    if (recorded[{bit}])
      {kind}_made: assert (unrecorded_{kind} != 2'd0 || made[{bit}]);
  end
""" for bit, kind in enumerate(["result", "frame_skipped", "result_dropped"]))

# request_seen's reset value is never read: the transfer state reads
# request_seen only through settled, which needs settle[3], and settle[3]
# never reads 1 while request_seen still holds the value that hresetn gave it.
# hresetn setting request_seen to 1 in place of 0 therefore changes no output
# (the variant request-seen-set). The mark follows request_seen's own reset
# and its first load on hclk
SEEN_CHECK = """  reg reset_value_held;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      reset_value_held <= 1'b1;
    else
      reset_value_held <= 1'b0;
  end

  always @(*)
    if (settle_done)
      reset_value_never_read: assert (!reset_value_held);
"""

# the toggles' first stage gives the event logic nothing from before or
# during the clear while the events are trusted: a mark that the clear sets
# follows the value through the second stage, toggle_delayed and toggle_last
# (cleared with those two by hresetn), and no mark is left on them while
# events_trusted is high. The value that bus_rst_n gives the first stage
# therefore changes no output. The variant toggles-kept, whose first stage
# keeps sampling through the clear, differs from 2.1 only in marked values
# by the marks' rules; that step is argued here, and not proved
FLUSH_CHECK = """  reg first_marked;
  reg second_marked = 1'b0;
  reg delayed_marked;
  reg last_marked;

  always @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n)
      first_marked <= 1'b1;
    else
      first_marked <= 1'b0;
  end

  always @(posedge hclk)
    second_marked <= first_marked;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      delayed_marked <= 1'b0;
      last_marked <= 1'b0;
    end else begin
      delayed_marked <= second_marked;
      last_marked <= delayed_marked;
    end
  end

  always @(*)
    if (events_trusted)
      clear_flushed: assert (!delayed_marked && !last_marked);
"""

# the register file's shadow output of events_trusted
REGISTER_TRUST_PORT = ("  output wire [3:0]  status_value\n);\n",
                       "  output wire [3:0]  status_value,\n"
                       "  output wire        events_trusted_now\n"
                       ");\n")
REGISTER_TRUST_SHADOW = """  assign events_trusted_now = events_trusted;
"""

EVENT_INPUTS = """  (* anyseq *) wire        result_valid;
  (* anyseq *) wire        frame_skipped_bad;
  (* anyseq *) wire        frame_skipped_overrun;
  (* anyseq *) wire        result_dropped;
"""

CHECKS = ["stale", "core-error", "access", "start-up", "events", "core-reset", "ready", "response",
          "seen-unread", "toggles-flushed", "loads"]
# the checks that rest on lines only release 2.1 has
CHECKS_2_1 = ["seen-unread", "toggles-flushed"]

# every line of release 2.1 outside comments that names request_seen, or the
# toggles after their synchroniser: seen-unread and toggles-flushed rest on
# settled and core_events being their only readers
SEEN_PATTERN = r"^(?!\s*//).*\brequest_seen\b"
SEEN_LINES = [
    "reg         request_seen;",
    "request_seen <= 1'b0;",
    "request_seen <= access_request;",
    "wire settled           = settle[3] & ~request_seen;",
]
TOGGLE_PATTERN = r"^(?!\s*//).*\b(toggle_hclk|toggle_delayed|toggle_last)\b"
TOGGLE_LINES = [
    "reg  [2:0]  toggle_delayed;",
    "reg  [2:0]  toggle_last;",
    "wire [2:0]  toggle_hclk;",
    ".q(toggle_hclk)",
    "toggle_delayed <= 3'b000;",
    "toggle_last <= 3'b000;",
    "toggle_delayed <= toggle_hclk;",
    "toggle_last <= toggle_delayed;",
    "wire [2:0] core_events    = (toggle_delayed ^ toggle_last) & {3{events_trusted}};",
]


# the loads check reads the bus slave and the bus registers joined as in the
# top level, mapped to gates, and follows each hclk flop's input back to
# flops and ports. Of the flops that hresetn leaves alone, at most one bit
# may load from a flop that hresetn clears: a group of them loading on one
# such term could each resolve their own way where the assertion lands
LOADS_SCRIPT = """read_verilog -sv bypass_mux.v sync_2ff.v reset_sync.v ahb_slave.v register_file.v bus_side.v
hierarchy -check -top bus_side
proc
flatten
opt_clean
techmap
opt_clean
write_json bus_side.json
"""
BYPASS_MUX = HARNESS.split("module handshake_proof;")[0]
PORT_PATTERN = r"^\s*(input|output)\s+(?:wire|reg)\s*(\[[^\]]+\])?\s*(\w+)"
FLOP_TYPES = {"$_DFF_P_": None, "$_DFF_PN0_": "R", "$_DFF_PN1_": "R"}
IGNORED_TYPES = {"$scopeinfo"}


def bus_side(slave, register):
    """Joins the bus slave and the bus registers by port name, as the top level does; the other ports are the top's."""
    ports = {}
    for module, text in (("ahb_slave", slave), ("register_file", register)):
        for direction, width, name in re.findall(PORT_PATTERN, text, re.MULTILINE):
            ports.setdefault(name, []).append((module, direction, width))
    declarations, wires = [], []
    for name, uses in ports.items():
        directions = {direction for _, direction, _ in uses}
        width = uses[0][2] + " " if uses[0][2] else ""
        if directions == {"input", "output"}:
            wires.append(f"  wire {width}{name};\n")
        elif directions == {"input"}:
            declarations.append(f"  input  wire {width}{name}")
        elif len(uses) == 1:
            declarations.append(f"  output wire {width}{name}")
        else:
            raise Failure(f"the port {name} is driven by both modules; the loads check must be revised")
    text = "module bus_side (\n" + ",\n".join(declarations) + "\n);\n\n" + "".join(wires)
    for module, instance in (("ahb_slave", "u_ahb_slave"), ("register_file", "u_register_file")):
        connections = [f"    .{name}({name})" for name, uses in ports.items() if module in [use[0] for use in uses]]
        text += f"\n  {module} {instance} (\n" + ",\n".join(connections) + "\n  );\n"
    return text + "\nendmodule\n"


def loads(name, note, files):
    """Lists the hclk flops outside hresetn that load from a flop that hresetn clears: 0 with at most one bit, else 1."""
    work = os.path.join(ROOT, "build", "mutants", name)
    os.makedirs(work, exist_ok=True)
    for file_name, text in {**files, "loads.ys": LOADS_SCRIPT}.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)
    result = subprocess.run(["yosys", "-q", "loads.ys"], cwd=work, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise Failure(f"the bus side in {work} does not build: {(result.stdout + result.stderr).strip()[-400:]}")
    with open(os.path.join(work, "bus_side.json")) as handle:
        module = json.load(handle)["modules"]["bus_side"]

    # bit names, drivers and flops
    names = {}
    # hierarchical names first, so that a flop is named inside its module
    for net, data in sorted(module["netnames"].items(),
                            key=lambda item: (item[1].get("hide_name", 0), "." not in item[0], len(item[0]))):
        for index, bit in enumerate(data["bits"]):
            names.setdefault(bit, net if len(data["bits"]) == 1 else f"{net}[{index}]")
    port_bits = {bit for port in module["ports"].values() for bit in port["bits"]}
    hclk = module["ports"]["hclk"]["bits"][0]
    hresetn = module["ports"]["hresetn"]["bits"][0]
    drivers, flops = {}, []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED_TYPES:
            continue
        if kind in FLOP_TYPES:
            flops.append(cell)
            drivers[cell["connections"]["Q"][0]] = ("flop", cell)
        elif kind.startswith("$_") and not re.search(r"DFF|LATCH|SR_|ALDFF", kind):
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        drivers[bit] = ("gate", cell)
        else:
            raise Failure(f"the cell {cell_name} of type {kind} in {work} is not a gate or a known flop; "
                          "the loads check must be revised")

    def sources(bits):
        """The flops whose outputs reach the bits through gates alone."""
        found, seen, pending = [], set(), list(bits)
        while pending:
            bit = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            kind, cell = drivers.get(bit, (None, None))
            if kind == "flop":
                found.append(cell)
            elif kind == "gate":
                pending += [source for port, direction in cell["port_directions"].items() if direction == "input"
                            for source in cell["connections"][port]]
            elif bit not in port_bits:
                raise Failure(f"the bit {names.get(bit, bit)} in {work} has no driver; the loads check must be revised")
        return found

    def reached(bits):
        """The ports and flop outputs that reach the bits through gates alone."""
        found, pending = set(), list(bits)
        while pending:
            bit = pending.pop()
            if bit in found or isinstance(bit, str):
                continue
            found.add(bit)
            kind, cell = drivers.get(bit, (None, None))
            if kind == "gate":
                pending += [source for port, direction in cell["port_directions"].items() if direction == "input"
                            for source in cell["connections"][port]]
        return found

    def cleared(cell):
        reset = FLOP_TYPES[cell["type"]]
        return reset is not None and hresetn in reached(cell["connections"][reset])

    domain = [cell for cell in flops if cell["connections"]["C"] == [hclk]]
    kept = [cell for cell in domain if not cleared(cell)]
    if len(kept) == len(domain) or not kept:
        raise Failure(f"the bus side in {work} has no hclk flop that hresetn clears, or none that it leaves alone; "
                      "the loads check must be revised")
    readers = []
    for cell in kept:
        terms = sorted({names[source["connections"]["Q"][0]] for source in sources(cell["connections"]["D"])
                        if source in domain and cleared(source)})
        if terms:
            readers.append((names[cell["connections"]["Q"][0]], terms))
    if "u_ahb_slave.access_request" not in [reader for reader, _ in readers]:
        raise Failure(f"the request register in {work} loads from no flop that hresetn clears; "
                      "the loads check must be revised")
    with open(os.path.join(work, "loads.txt"), "w") as handle:
        handle.write(f"{len(domain)} hclk flop bits, {len(kept)} of them outside hresetn\n")
        for reader, terms in readers:
            handle.write(f"{reader} loads from {' '.join(terms)}\n")
    verdict = "PASS" if len(readers) <= 1 else "FAIL"
    print(f"{name}{note}: {verdict}, {len(readers)} of {len(kept)} flop bits outside hresetn load from flops that "
          f"hresetn clears ({', '.join(reader for reader, _ in readers[:6])}{', ...' if len(readers) > 6 else ''}), "
          f"list in {work}/loads.txt")
    return 0 if verdict == "PASS" else 1


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def between(text, start, end, what):
    if text.count(start) != 1 or end not in text.split(start)[1]:
        raise Failure(f"{what} not found once; the proof must be revised")
    return start + text.split(start)[1].split(end)[0]


def resolved_model(name, files, top, ideal, minimum=8, landing="clear_landed"):
    """Flattens the model and resolves every flop of the hclk domain per bit; gives the model as RTLIL.

    minimum is the least number of hclk flops that the check keeps after unused logic is removed, and landing
    the harness's wire that lets them resolve."""
    work = os.path.join(ROOT, "build", "mutants", name)
    os.makedirs(work, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)
    with open(os.path.join(work, "resolve.v"), "w") as handle:
        handle.write(RESOLVE)
    flops = "w:hclk %co:+[CLK] c:$flatten* %i"
    script = "".join(f"read -formal {file_name}\n" for file_name in files) + f"""hierarchy -top {top}
proc
flatten
opt_clean
select -assert-none {flops} t:$dff t:$adff %u %d
select -assert-min {minimum} {flops}
tee -o resolved.txt select -list {flops}
techmap -max_iter 1 -map resolve.v {flops}
write_rtlil model.il
tee -o registers.txt select -list c:$flatten* t:$dff t:$adff t:$ff %u %u %i %co:+[Q] w:* %i
"""
    with open(os.path.join(work, "model.ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "model.ys"], cwd=work, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise Failure(f"the model in {work} does not build: {(result.stdout + result.stderr).strip()[-400:]}")
    with open(os.path.join(work, "model.il")) as handle:
        model = handle.read()
    with open(os.path.join(work, "registers.txt")) as handle:
        registers = sorted(line.split("/", 1)[1] for line in handle.read().split() if "/" in line and "$" not in line)

    # every resolved flop follows the harness's clear_landed
    gates = re.findall(r"^\s*wire (\S*clear_gate)$", model, re.MULTILINE)
    if not gates or model.count("\nmodule ") != 1:
        raise Failure(f"the resolved model in {work} is not one flat module with its gates")
    landed = "1'0" if ideal else "\\" + landing
    connects = "".join(f"  connect {gate} {landed}\n" for gate in gates)
    model = model.rstrip()
    if not model.endswith("\nend"):
        raise Failure(f"the resolved model in {work} does not end with its module")
    with open(os.path.join(work, "resolved.txt")) as handle:
        resolved = handle.read()
    return model[:-len("end")] + connects + "end\n", registers, resolved


def write_counterexample(name, registers, bus_read=True, requests=False):
    """Writes the initial value of every register bit, and the clock, reset, transfer and event steps of the replayed trace.

    bus_read is False for a check that reads no bus signal, whose model keeps none of them. requests adds each edge
    that raises the request, with its fields."""
    run = os.path.join(ROOT, "build", "mutants", name, name)
    trace = os.path.join(run, "engine_0", "trace.vcd")
    signals = ["clk", "hclk", "rst_n", "hresetn", "clear_landed"]
    bus = ["hsel", "hready", "htrans", "hwrite", "hsize", "haddr", "hwdata"]
    events = ["result_valid", "frame_skipped_bad", "frame_skipped_overrun", "result_dropped"]
    fields = ["access_request", "access_write", "access_address", "access_write_data"] if requests else []
    rows = power_up.read_trace(trace, set(registers + signals + bus + events + fields + ["hresetn_landed"]))
    # a check that reads no bus signal keeps neither the bus nor the core clock
    needed = signals + bus if bus_read else [signal for signal in signals if signal != "clk"]
    if not rows or not all(signal in rows[0] for signal in needed):
        raise Failure(f"the trace {trace} lacks the clocks, resets or bus signals")
    lines = [f"{name}: {len(rows)} steps of the trace {trace}", "", "initial value of each register"]
    lines += [f"  {register} = {rows[0][register]}" for register in registers if register in rows[0]]
    lines += ["", "edges by step (a rising edge samples the values of the step before)"]
    write_phase = False
    for step in range(1, len(rows)):
        before, now = rows[step - 1], rows[step]
        changes = [f"{signal} {'rises' if now[signal] == '1' else 'falls'}" for signal in signals[:4]
                   if signal in now and before[signal] != now[signal]]
        if before["hclk"] == "0" and now["hclk"] == "1":
            if before["clear_landed"] == "1":
                changes.append("rst_n fell in the cycle that this edge ends, and each resolved flop took either value")
            if before.get("hresetn_landed") == "1":
                changes.append("hresetn fell in the cycle that this edge ends, and each resolved flop took either value")
            if write_phase:
                changes.append(f"hwdata 0x{int(before['hwdata'], 2):08x}")
            write_phase = False
            if bus_read and before["hsel"] == "1" and before["hready"] == "1" and before["htrans"][0] == "1":
                kind = "write" if before["hwrite"] == "1" else "read"
                changes.append(f"transfer {kind} 0x{int(before['haddr'], 2):04x} hsize {int(before['hsize'], 2)}")
                write_phase = kind == "write"
            if fields and before["access_request"] == "0" and now["access_request"] == "1":
                kind = "write" if now["access_write"] == "1" else "read"
                data = f" data 0x{int(now['access_write_data'], 2):08x}" if kind == "write" else ""
                changes.append(f"request rises, {kind} 0x{int(now['access_address'], 2):04x}{data}")
        if before.get("clk") == "0" and now.get("clk") == "1":
            changes += [event for event in events if before.get(event) == "1"]
        if changes:
            lines.append(f"  {step:4d}  " + ", ".join(changes))
    path = os.path.join(ROOT, "build", "mutants", name, "counterexample.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: counterexample in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder of release 1.2, 2.1 or 2.2")
    parser.add_argument("--check", choices=CHECKS, required=True,
                        help="stale response, core_error mutant, accesses a master made, core_up on time, "
                             "IRQ_STATUS events, IRQ_STATUS.core_reset, hreadyout returns high, one response per access, "
                             "request_seen's reset value never read (2.1), or the toggles' first-stage value from the "
                             "clear never trusted (2.1), or, without a prover, at most one bit of the hclk flops "
                             "outside hresetn loading from flops that it clears")
    parser.add_argument("--variant", choices=["release", "cleared-handshake", "cleared-toggles", "direct-request",
                                              "ack-kept", "toggles-kept", "request-seen-set",
                                              "settle-early", "events-early", "fields-always", "pending-state",
                                              "response-state"],
                        default="release",
                        help="on release 2.1: the RTL as it is, or with both stages cleared in the acknowledge and "
                             "core_up synchronisers, or in the toggles' synchroniser, or with the transfer state "
                             "reading access_request in place of request_seen, or with no clear of the acknowledge "
                             "synchroniser, or of the toggles' synchroniser, or with hresetn setting request_seen to 1, "
                             "or with no wait after hresetn, or with the events trusted as soon as core_up reads 1; "
                             "on release 2.2: the request fields loaded on every edge, or the pending access or the "
                             "response loaded on the transfer state")
    parser.add_argument("--ideal", action="store_true", help="let every flop take the new value where the clear lands")
    parser.add_argument("--hresetn-resolved", action="store_true",
                        help="resolve each hclk flop per bit where the assertion of hresetn lands as well")
    parser.add_argument("--hready", choices=["free", "protocol"],
                        help="hready free after each edge, or this slave's hreadyout through its data phases "
                             "(default: protocol on release 2.2, free on the others)")
    parser.add_argument("--rounds", type=int, default=26, help="bound of the ready check in rounds (default 26)")
    arguments = parser.parse_args()

    slave_path, slave = source(arguments.rtl, "ahb_slave.v")
    core_path, core = source(arguments.rtl, "core_registers.v")
    register_path, register = source(arguments.rtl, "register_file.v")
    release = "2.1" if "bus_rst_n" in slave else "1.2"
    if release == "2.1" and FIELDS_2_2 in slave:
        release = "2.2"
    check_lines(slave_path, slave, SLAVE_PATTERN, SLAVE_LINES[release])
    check_lines(slave_path, slave, STALE_PATTERN[release], STALE_LINES[release])
    check_lines(core_path, core, stale_response.CORE_PATTERN, stale_response.CORE_LINES)
    check_lines(core_path, core, power_up.CORE_PATTERN, power_up.CORE_LINES)
    check_lines(core_path, core, power_up.EVENT_PATTERN, power_up.EVENT_LINES)
    check_lines(register_path, register, REGISTER_PATTERN[release], REGISTER_LINES[release])
    if release == "2.2":
        start, end, reset = EVENT_SYNC_RESET
        instance = between(register, start, end, f"the toggles' synchroniser in {register_path}")
        if [line.strip() for line in instance.splitlines()].count(reset) != 1:
            raise Failure(f"the toggles' synchroniser in {register_path} is not reset by bus_rst_n; the proof must be revised")
    if arguments.check in CHECKS_2_1 and release == "1.2":
        raise Failure(f"the check {arguments.check} rests on lines of release 2.1, and {arguments.rtl} is release 1.2")
    if release != "1.2":
        check_lines(slave_path, slave, SEEN_PATTERN, SEEN_LINES)
        check_lines(register_path, register, TOGGLE_PATTERN, TOGGLE_LINES)
    variant_release = "2.2" if arguments.variant in VARIANTS_2_2 else "2.1"
    if arguments.variant != "release" and release != variant_release:
        raise Failure(f"the variant {arguments.variant} is one of release {variant_release}, and {arguments.rtl} "
                      f"is release {release}")
    if arguments.hresetn_resolved and arguments.ideal:
        raise Failure("--hresetn-resolved and --ideal exclude each other")
    marked = arguments.hresetn_resolved and arguments.check == "stale"

    if arguments.variant == "cleared-handshake":
        for old, new in CLEARED_HANDSHAKE:
            slave = replace_once(slave_path, slave, old, new, "the synchroniser")
    if arguments.variant == "cleared-toggles":
        register = replace_once(register_path, register, *CLEARED_TOGGLES, "the toggles' synchroniser")
    if arguments.variant == "direct-request":
        slave = replace_once(slave_path, slave, *DIRECT_REQUEST, "the settled line")
    if arguments.variant == "ack-kept":
        slave = replace_once(slave_path, slave, *ACKNOWLEDGE_KEPT, "the acknowledge synchroniser's reset")
    if arguments.variant == "toggles-kept":
        register = replace_once(register_path, register, *TOGGLES_KEPT, "the toggles' synchroniser's reset")
    if arguments.variant == "request-seen-set":
        slave = replace_once(slave_path, slave, *REQUEST_SEEN_SET, "the reset of request_seen")
    if arguments.variant == "settle-early":
        slave = replace_once(slave_path, slave, *SETTLE_EARLY, "the reset of settle")
    if arguments.variant == "events-early":
        register = replace_once(register_path, register, *EVENTS_EARLY, "events_trusted")
    if arguments.variant == "fields-always":
        slave = replace_once(slave_path, slave, *FIELDS_ALWAYS, "the request fields' load")
    if arguments.variant == "pending-state":
        slave = replace_once(slave_path, slave, *PENDING_STATE, "the pending access's load")
    if arguments.variant == "response-state":
        slave = replace_once(slave_path, slave, *RESPONSE_STATE, "the response's load")
    if arguments.check == "loads":
        if arguments.hresetn_resolved or arguments.ideal or arguments.hready:
            raise Failure("the loads check reads the RTL alone and takes no --hresetn-resolved, --ideal or --hready")
        variant = "" if arguments.variant == "release" else "_" + arguments.variant.replace("-", "_")
        note = f" on release {release}" + ("" if arguments.variant == "release" else f", {arguments.variant}")
        files = {"bypass_mux.v": BYPASS_MUX, "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
                 "reset_sync.v": source(arguments.rtl, "reset_sync.v")[1], "ahb_slave.v": slave,
                 "register_file.v": register, "bus_side.v": bus_side(slave, register)}
        return loads(f"core_reset_{release.replace('.', '_')}{variant}_loads", note, files)

    slave = replace_once(slave_path, slave, *SLAVE_PORT, "the core_up_hclk port")
    mutant = MUTANT_2_2 if release == "2.2" and arguments.variant != "response-state" else MUTANT
    shadow = SLAVE_SHADOW + (MUTANT_SHADOW.replace("MUTANT_CONDITION", mutant) if arguments.check == "core-error" else "")
    if marked:
        for old, new, what in [(*MARK_DECLARATION, "the core_error register"), (*MARK_PENDING, "the pending access"),
                               (*MARK_FIELDS, "the request fields"), (*MARK_PORT, "the settle_done port")]:
            slave = replace_once(slave_path, slave, old, new, what)
        shadow += MARK_SHADOW
    slave = before_end(slave_path, slave, shadow)
    core = replace_once(core_path, core, *CORE_PORT, "the core_up port")
    core = before_end(core_path, core, CORE_SHADOW)
    register = replace_once(register_path, register, *power_up.REGISTER_PORT, "the irq port")
    register = replace_once(register_path, register, *REGISTER_TRUST_PORT, "the status_value port")
    register = before_end(register_path, register, power_up.REGISTER_SHADOW + REGISTER_TRUST_SHADOW)

    harness = HARNESS.replace("GRANT\n", "  wire        bus_kt_grant = 1'b1;\n" if arguments.check == "ready"
                              else "  (* anyseq *) wire        bus_kt_grant;\n")
    uses_register_file = arguments.check in ("events", "core-reset", "toggles-flushed")
    harness = harness.replace("REGISTER_FILE\n", REGISTER_FILE if uses_register_file else NO_REGISTER_FILE)
    harness = harness.replace("BUS_RESET\n", BUS_RESET if release != "1.2" else "")
    harness = harness.replace("BUS_RST_N", "    .bus_rst_n(bus_rst_n),\n" if release != "1.2" else "")
    if arguments.hresetn_resolved:
        harness = replace_once("the harness", harness, *HRESETN_LANDED, "the clear's landing")
    hready = arguments.hready or ("protocol" if release == "2.2" else "free")
    if hready == "protocol":
        for old, new in OTHER_READY:
            harness = replace_once("the harness", harness, old, new, "the registered hready")
        harness = replace_once("the harness", harness, *HREADY_PROTOCOL, "the bus slave")
    if arguments.check == "stale":
        check = between(stale_response.HARNESS, "  // one request, chosen freely", "endmodule", "the stale-response checks")
        if marked:
            check = replace_once("the stale-response checks", check, RAISED_MARK, FIELD_MARK, "the watch mark")
            harness = replace_once("the harness", harness, *MARK_WIRES, "the settle_done wire")
            harness = replace_once("the harness", harness, *MARK_CONNECT, "the settle_done connection")
    elif arguments.check == "access":
        check = between(power_up.HARNESS, "  // the request rises only on the edge", "COVER_STATE", "the access marks")
        check += "  always @(*) begin\n" + power_up.ACCESS_CHECK + "  end\n"
    elif arguments.check == "start-up":
        check = "  always @(*) begin\n" + power_up.START_CHECK + "  end\n"
    elif arguments.check == "events":
        check = EVENT_INPUTS + EVENTS_CHECK
        for port in ["frame_skipped_bad", "frame_skipped_overrun", "result_valid", "result_dropped"]:
            harness = replace_once("the harness", harness, f".{port}(1'b0)", f".{port}({port})", f"the {port} tie")
    elif arguments.check == "core-reset":
        check = CORE_RESET_CHECK
    elif arguments.check == "ready":
        check = READY_CHECK.replace("LIMIT", str(arguments.rounds))
    elif arguments.check == "response":
        check = RESPONSE_CHECK
    elif arguments.check == "seen-unread":
        check = SEEN_CHECK
    elif arguments.check == "toggles-flushed":
        check = FLUSH_CHECK
    else:
        check = ""
    harness = harness.replace("CHECK\n", check)

    files = {
        "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
        "reset_sync.v": source(arguments.rtl, "reset_sync.v")[1],
        "ahb_slave_shadow.sv": slave,
        "core_registers_shadow.sv": core,
        "register_file_shadow.sv": register,
        "harness.sv": harness,
    }
    variant = "" if arguments.variant == "release" else "_" + arguments.variant.replace("-", "_")
    variant += "_ideal" if arguments.ideal else ""
    variant += "_hresetn" if arguments.hresetn_resolved else ""
    variant += f"_hready_{hready}" if arguments.hready and hready != ("protocol" if release == "2.2" else "free") else ""
    variant += f"_rounds_{arguments.rounds}" if arguments.check == "ready" and arguments.rounds != 26 else ""
    name = f"core_reset_{release.replace('.', '_')}{variant}_{arguments.check.replace('-', '_')}"
    note = f" on release {release}" + ("" if arguments.variant == "release" else f", {arguments.variant}")
    note += ", ideal flops" if arguments.ideal else ""
    note += ", hresetn resolved per flop" if arguments.hresetn_resolved else ""
    note += f", hready {hready}" if hready == "protocol" or release == "2.2" else ""
    # the seen-unread check reads settle alone, which is one flop cell of the
    # bus side once the logic that no check reads is removed
    minimum = 1 if arguments.check == "seen-unread" else 8
    landing = "reset_landed" if arguments.hresetn_resolved else "clear_landed"
    model, registers, resolved = resolved_model(name, files, "handshake_proof", arguments.ideal, minimum, landing)
    verdict = prove(name, {**files, "resolve.v": RESOLVE, "resolved.txt": resolved, "model.il": model}, "handshake_proof", note,
                    multiclock=True, timeout=240, script=["read_rtlil model.il", "prep -top handshake_proof"])
    if verdict == 1:
        stale_response.replay(name)
        write_counterexample(name, registers, arguments.check != "seen-unread", arguments.hresetn_resolved)
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"core_reset: ERROR, {error}")
        sys.exit(2)
