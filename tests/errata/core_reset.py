#!/usr/bin/env python3
"""Proofs of the bus-to-core handshake with rst_n, hresetn and both clocks free, the core's reset landing at any time against hclk."""

import argparse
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

# the bus registers' event logic; only the toggles' synchroniser differs
REGISTER_LINES = {
    "1.2": power_up.REGISTER_LINES,
    "2.1": [line for line in power_up.REGISTER_LINES if line != ".rst_n(1'b1),"] + [".rst_n(bus_rst_n),"],
}
REGISTER_PATTERN = power_up.REGISTER_PATTERN.replace(r"\.rst_n\(1'b1\)", r"\.rst_n\((1'b1|bus_rst_n)\)")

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
          "seen-unread", "toggles-flushed"]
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


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def between(text, start, end, what):
    if text.count(start) != 1 or end not in text.split(start)[1]:
        raise Failure(f"{what} not found once; the proof must be revised")
    return start + text.split(start)[1].split(end)[0]


def resolved_model(name, files, top, ideal, minimum=8):
    """Flattens the model and resolves every flop of the hclk domain per bit; gives the model as RTLIL.

    minimum is the least number of hclk flops that the check keeps after unused logic is removed."""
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
    landed = "1'0" if ideal else "\\clear_landed"
    connects = "".join(f"  connect {gate} {landed}\n" for gate in gates)
    model = model.rstrip()
    if not model.endswith("\nend"):
        raise Failure(f"the resolved model in {work} does not end with its module")
    with open(os.path.join(work, "resolved.txt")) as handle:
        resolved = handle.read()
    return model[:-len("end")] + connects + "end\n", registers, resolved


def write_counterexample(name, registers, bus_read=True):
    """Writes the initial value of every register bit, and the clock, reset, transfer and event steps of the replayed trace.

    bus_read is False for a check that reads no bus signal, whose model keeps none of them."""
    run = os.path.join(ROOT, "build", "mutants", name, name)
    trace = os.path.join(run, "engine_0", "trace.vcd")
    signals = ["clk", "hclk", "rst_n", "hresetn", "clear_landed"]
    bus = ["hsel", "hready", "htrans", "hwrite", "hsize", "haddr", "hwdata"]
    events = ["result_valid", "frame_skipped_bad", "frame_skipped_overrun", "result_dropped"]
    rows = power_up.read_trace(trace, set(registers + signals + bus + events))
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
            if write_phase:
                changes.append(f"hwdata 0x{int(before['hwdata'], 2):08x}")
            write_phase = False
            if bus_read and before["hsel"] == "1" and before["hready"] == "1" and before["htrans"][0] == "1":
                kind = "write" if before["hwrite"] == "1" else "read"
                changes.append(f"transfer {kind} 0x{int(before['haddr'], 2):04x} hsize {int(before['hsize'], 2)}")
                write_phase = kind == "write"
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
    parser.add_argument("--rtl", required=True, help="RTL folder of release 1.2 or 2.1")
    parser.add_argument("--check", choices=CHECKS, required=True,
                        help="stale response, core_error mutant, accesses a master made, core_up on time, "
                             "IRQ_STATUS events, IRQ_STATUS.core_reset, hreadyout returns high, one response per access, "
                             "request_seen's reset value never read (2.1), or the toggles' first-stage value from the "
                             "clear never trusted (2.1)")
    parser.add_argument("--variant", choices=["release", "cleared-handshake", "cleared-toggles", "direct-request",
                                              "ack-kept", "toggles-kept", "request-seen-set",
                                              "settle-early", "events-early"],
                        default="release",
                        help="on release 2.1: the RTL as it is, or with both stages cleared in the acknowledge and "
                             "core_up synchronisers, or in the toggles' synchroniser, or with the transfer state "
                             "reading access_request in place of request_seen, or with no clear of the acknowledge "
                             "synchroniser, or of the toggles' synchroniser, or with hresetn setting request_seen to 1, "
                             "or with no wait after hresetn, or with the events trusted as soon as core_up reads 1")
    parser.add_argument("--ideal", action="store_true", help="let every flop take the new value where the clear lands")
    parser.add_argument("--rounds", type=int, default=26, help="bound of the ready check in rounds (default 26)")
    arguments = parser.parse_args()

    slave_path, slave = source(arguments.rtl, "ahb_slave.v")
    core_path, core = source(arguments.rtl, "core_registers.v")
    register_path, register = source(arguments.rtl, "register_file.v")
    release = "2.1" if "bus_rst_n" in slave else "1.2"
    check_lines(slave_path, slave, SLAVE_PATTERN, SLAVE_LINES[release])
    check_lines(slave_path, slave, stale_response.SLAVE_PATTERN, stale_response.SLAVE_LINES)
    check_lines(core_path, core, stale_response.CORE_PATTERN, stale_response.CORE_LINES)
    check_lines(core_path, core, power_up.CORE_PATTERN, power_up.CORE_LINES)
    check_lines(core_path, core, power_up.EVENT_PATTERN, power_up.EVENT_LINES)
    check_lines(register_path, register, REGISTER_PATTERN, REGISTER_LINES[release])
    if arguments.check in CHECKS_2_1 and release != "2.1":
        raise Failure(f"the check {arguments.check} rests on lines of release 2.1, and {arguments.rtl} is release 1.2")
    if release == "2.1":
        check_lines(slave_path, slave, SEEN_PATTERN, SEEN_LINES)
        check_lines(register_path, register, TOGGLE_PATTERN, TOGGLE_LINES)
    if arguments.variant != "release" and release != "2.1":
        raise Failure(f"the variant {arguments.variant} is one of release 2.1, and {arguments.rtl} is release 1.2")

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
    slave = replace_once(slave_path, slave, *SLAVE_PORT, "the core_up_hclk port")
    shadow = SLAVE_SHADOW + (MUTANT_SHADOW.replace("MUTANT_CONDITION", MUTANT) if arguments.check == "core-error" else "")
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
    harness = harness.replace("BUS_RESET\n", BUS_RESET if release == "2.1" else "")
    harness = harness.replace("BUS_RST_N", "    .bus_rst_n(bus_rst_n),\n" if release == "2.1" else "")
    if arguments.check == "stale":
        check = between(stale_response.HARNESS, "  // one request, chosen freely", "endmodule", "the stale-response checks")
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
    variant += f"_rounds_{arguments.rounds}" if arguments.check == "ready" and arguments.rounds != 26 else ""
    name = f"core_reset_{release.replace('.', '_')}{variant}_{arguments.check.replace('-', '_')}"
    note = f" on release {release}" + ("" if arguments.variant == "release" else f", {arguments.variant}")
    note += ", ideal flops" if arguments.ideal else ""
    # the seen-unread check reads settle alone, which is one flop cell of the
    # bus side once the logic that no check reads is removed
    minimum = 1 if arguments.check == "seen-unread" else 8
    model, registers, resolved = resolved_model(name, files, "handshake_proof", arguments.ideal, minimum)
    verdict = prove(name, {**files, "resolve.v": RESOLVE, "resolved.txt": resolved, "model.il": model}, "handshake_proof", note,
                    multiclock=True, timeout=240, script=["read_rtlil model.il", "prep -top handshake_proof"])
    if verdict == 1:
        stale_response.replay(name)
        write_counterexample(name, registers, arguments.check != "seen-unread")
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"core_reset: ERROR, {error}")
        sys.exit(2)
