#!/usr/bin/env python3
"""Proof that the mutant of core_registers.v:236, bus_kt_read left high by a refused table read, changes no output."""

import argparse
import subprocess
import sys

from proof import Failure, before_end, check_lines, prove, replace_once, rtl

# every line that names the bus's table read, the port-0 grant, read and capture
CORE_LINES = [
    "output reg         bus_kt_read,",
    "input  wire        bus_kt_grant,",
    "input  wire [31:0] kt_port0_word0,",
    "input  wire [31:0] kt_port0_word1",
    "bus_kt_read <= 1'b0;",
    "bus_kt_read <= 1'b0;",
    "bus_kt_read <= 1'b1;",
    "bus_kt_read <= 1'b0;",
    "end else if (bus_kt_grant) begin",
    "bus_kt_read <= 1'b0;",
    "access_read_data <= held_address[2] ? kt_port0_word1 : kt_port0_word0;",
]
CORE_PATTERN = r"\b(bus_kt_read|bus_kt_grant|kt_port0_word0|kt_port0_word1)\b"

TABLE_LINES = [
    "input  wire        bus_kt_read,",
    "output wire        bus_kt_grant,",
    "output reg  [31:0] kt_port0_word0,",
    "output reg  [31:0] kt_port0_word1,",
    "wire       write0 = kp_write | mw_write;",
    "assign bus_kt_grant = bus_kt_read & ~write0 & ~rv_read0;",
    "wire       read0 = rv_read0 | bus_kt_grant;",
    "reg  [7:0] address0;",
    "address0 = kp_index;",
    "address0 = mw_index;",
    "address0 = rv_index0;",
    "address0 = bus_kt_index;",
    ".port0_enable(write0 | read0),",
    ".port0_write(write0),",
    ".port0_address(address0),",
    ".port0_enable(kp_write | read0),",
    ".port0_address(address0),",
    "reg port0_read;",
    "port0_read <= 1'b0;",
    "port0_read <= read0;",
    "if (port0_read) begin",
    "kt_port0_word0 <= port0_data0;",
    "kt_port0_word1 <= port0_data1;",
    "write_read_apart: assert (!(write0 & read1 & (address0 == address1)));",
]
TABLE_PATTERN = r"\b(read0|port0_read|bus_kt_grant|bus_kt_read|kt_port0_word0|kt_port0_word1|address0|write0)\b"

# the RANSAC readers take a port-0 word at the third edge after rv_read0 is set
RANSAC_LINES = [
    "output reg          rv_read0,",
    "input  wire [31:0]  kt_port0_word0,",
    "input  wire [31:0]  kt_port0_word1,",
    "reg  [3:0] samples_after;",
    "reg        lane_issue0;",
    "samples_after <= 4'd0;",
    "rv_read0 <= 1'b0;",
    "lane_issue0 <= 1'b0;",
    "samples_after <= {samples_after[2:0], samples_first};",
    "rv_read0 <= verify_even | samples_first | samples_after[0];",
    "lane_issue0 <= verify_even;",
    "else if (samples_after[0])",
    "if (samples_after[2]) begin",
    "held_map0 <= kt_port0_word0[18:0];",
    "held_frame0 <= kt_port0_word1[18:0];",
    "if (samples_after[3]) begin",
    "held_map2 <= kt_port0_word0[18:0];",
    "held_frame2 <= kt_port0_word1[18:0];",
    ".issue(lane_issue0),",
    ".entry_matched(kt_port0_word0[31]),",
    ".map_x(kt_port0_word0[9:0]),",
    ".map_y(kt_port0_word0[18:10]),",
    ".frame_x(kt_port0_word1[9:0]),",
    ".frame_y(kt_port0_word1[18:10]),",
]
RANSAC_PATTERN = r"\b(rv_read0|samples_after|lane_issue0|kt_port0_word0|kt_port0_word1)\b"

LANE_LINES = [
    "input  wire        issue,",
    "input  wire        entry_matched,",
    "input  wire [9:0]  map_x,",
    "input  wire [8:0]  map_y,",
    "input  wire [9:0]  frame_x,",
    "input  wire [8:0]  frame_y,",
    "reg issue_sram;",
    "reg issue_capture;",
    "issue_sram <= 1'b0;",
    "issue_capture <= 1'b0;",
    "issue_sram <= issue;",
    "issue_capture <= issue_sram;",
    "reg       transport_valid;",
    "transport_valid <= 1'b0;",
    "transport_valid <= issue_capture;",
    "transport_matched <= entry_matched;",
    "transport_map_x <= map_x;",
    "transport_map_y <= map_y;",
    "transport_frame_x <= frame_x;",
    "transport_frame_y <= frame_y;",
    "product_valid <= transport_valid;",
    "read_reaches_counter: assert (counting == $past(issue, 5));",
]
LANE_PATTERN = r"\b(issue|issue_sram|issue_capture|transport_valid|entry_matched|map_x|map_y|frame_x|frame_y)\b"

CORE_PORT = ("  output reg         bus_kt_read,\n",
             "  output reg         bus_kt_read,\n  output reg         bus_kt_read_mutant,\n  output wire        table_word_taken,\n")

# bus_kt_read_mutant follows every assignment of bus_kt_read, with the
# refused read's clear inverted as the mutant has it
CORE_SHADOW = """
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_kt_read_mutant <= 1'b0;
    end else if (state == STATE_IDLE || state == STATE_HOLD) begin
    end else if (!request_clk) begin
      bus_kt_read_mutant <= 1'b0;
    end else if (state == STATE_DECODE) begin
      if (!(map_window && !map_refused) && table_window && !table_refused)
        bus_kt_read_mutant <= 1'b1;
    end else if (state == STATE_TABLE_REQUEST) begin
      if (registering)
        bus_kt_read_mutant <= 1'b1;
      else if (bus_kt_grant)
        bus_kt_read_mutant <= 1'b0;
    end
  end

  // the access sequence reads the grant only here, where both requests agree
  always @(*) begin
    if (rst_n) begin
      design_request_kept: assert (!bus_kt_read || bus_kt_read_mutant);
      if (state == STATE_TABLE_REQUEST)
        same_request: assert (bus_kt_read == bus_kt_read_mutant);
    end
  end

  assign table_word_taken = (state == STATE_READ_DATA) && request_clk && !map_window;
"""

# the keypoint table's own checks assume its clients; here the clients are free
TABLE_CHECKS = """  // one client a port, the bus aside
  always @(posedge clk) begin
    if (rst_n) begin
      port0_one_client: assert (!((kp_write & mw_write) | (kp_write & rv_read0) | (mw_write & rv_read0)));
      port1_one_client: assert (!(mq_read & rv_read1));
      write_read_apart: assert (!(write0 & read1 & (address0 == address1)));
    end
  end
"""

# port-0 data at the pins are free; what is proved is which read each capture holds
SRAM = """module sram_256x32 (
  input  wire        clk,
  input  wire        port0_enable,
  input  wire        port0_write,
  input  wire [7:0]  port0_address,
  input  wire [31:0] port0_write_data,
  output wire [31:0] port0_read_data,
  input  wire        port1_enable,
  input  wire [7:0]  port1_address,
  output wire [31:0] port1_read_data
);

  (* anyseq *) wire [31:0] port0_data;
  (* anyseq *) wire [31:0] port1_data;

  assign port0_read_data = port0_data;
  assign port1_read_data = port1_data;

endmodule
"""

# a capture of a read that the mutant alone makes is marked, and must never be taken
HARNESS = """module table_read_proof;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire        rst_n;
  (* anyseq *) wire        access_request;
  (* anyseq *) wire        access_write;
  (* anyseq *) wire [15:0] access_address;
  (* anyseq *) wire [31:0] access_write_data;
  (* anyseq *) wire        phase_detecting;
  (* anyseq *) wire        phase_matching;
  (* anyseq *) wire        phase_ransac;
  (* anyseq *) wire        xf_valid;
  (* anyseq *) wire        kp_write;
  (* anyseq *) wire [7:0]  kp_index;
  (* anyseq *) wire [31:0] kp_word0;
  (* anyseq *) wire [31:0] kp_word1;
  (* anyseq *) wire        mw_write;
  (* anyseq *) wire [7:0]  mw_index;
  (* anyseq *) wire [31:0] mw_word0;
  (* anyseq *) wire        mq_read;
  (* anyseq *) wire [7:0]  mq_index;
  (* anyseq *) wire        rv_read0;
  (* anyseq *) wire [7:0]  rv_index0;
  (* anyseq *) wire        rv_read1;
  (* anyseq *) wire [7:0]  rv_index1;

  wire        bus_kt_read;
  wire        bus_kt_read_mutant;
  wire [7:0]  bus_kt_index;
  wire        bus_kt_grant;
  wire [31:0] kt_port0_word0;
  wire [31:0] kt_port0_word1;
  wire        table_word_taken;

  initial assume (!rst_n);

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(),
    .access_read_data(),
    .access_error(),
    .core_up(),
    .event_result_toggle(),
    .event_skip_toggle(),
    .event_drop_toggle(),
    .cfg_enable(),
    .cfg_map_ready(),
    .cfg_vessel_threshold(),
    .cfg_window_x(),
    .cfg_window_y(),
    .cfg_max_distance(),
    .cfg_tolerance(),
    .cfg_seed(),
    .phase_detecting(phase_detecting),
    .phase_matching(phase_matching),
    .phase_ransac(phase_ransac),
    .xf_valid(xf_valid),
    .frame_registered(1'b0),
    .registered_keypoints(9'd0),
    .registered_matches(9'd0),
    .frame_skipped_bad(1'b0),
    .frame_skipped_overrun(1'b0),
    .result_valid(1'b0),
    .result_a(24'd0),
    .result_b(24'd0),
    .result_c(24'd0),
    .result_d(24'd0),
    .result_e(24'd0),
    .result_f(24'd0),
    .result_inliers(9'd0),
    .result_dropped(1'b0),
    .bus_rm_enable(),
    .bus_rm_write(),
    .bus_rm_index(),
    .bus_rm_word(),
    .bus_rm_write_data(),
    .bus_rm_read_data(32'd0),
    .bus_kt_read(bus_kt_read),
    .bus_kt_read_mutant(bus_kt_read_mutant),
    .table_word_taken(table_word_taken),
    .bus_kt_index(bus_kt_index),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1)
  );

  keypoint_table u_keypoint_table (
    .clk(clk),
    .rst_n(rst_n),
    .kp_write(kp_write),
    .kp_index(kp_index),
    .kp_word0(kp_word0),
    .kp_word1(kp_word1),
    .mw_write(mw_write),
    .mw_index(mw_index),
    .mw_word0(mw_word0),
    .mq_read(mq_read),
    .mq_index(mq_index),
    .rv_read0(rv_read0),
    .rv_index0(rv_index0),
    .rv_read1(rv_read1),
    .rv_index1(rv_index1),
    .bus_kt_read(bus_kt_read),
    .bus_kt_index(bus_kt_index),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1),
    .kt_port1_word0(),
    .kt_port1_word1()
  );

  // the table's port-0 read and capture, repeated for the mutant's request
  wire write0 = kp_write | mw_write;
  wire read0_design = rv_read0 | bus_kt_grant;
  wire read0_mutant = rv_read0 | (bus_kt_read_mutant & ~write0 & ~rv_read0);
  reg  captured_design;
  reg  captured_mutant;
  reg  marked = 1'b0;
  reg  [READERS:0] reader_line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_design <= 1'b0;
      captured_mutant <= 1'b0;
      reader_line <= 0;
    end else begin
      captured_design <= read0_design;
      captured_mutant <= read0_mutant;
      reader_line <= {reader_line[READERS-1:0], rv_read0};
    end
  end

  always @(posedge clk) begin
    if (captured_mutant)
      marked <= !captured_design;
  end

  always @(*) begin
    if (rst_n) begin
      design_reads_kept: assert (!read0_design || read0_mutant);
      design_captures_kept: assert (!captured_design || captured_mutant);
      if (table_word_taken)
        bus_word_unmarked: assert (!marked);
      if (reader_line[READERS])
        ransac_word_unmarked: assert (!marked);
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", action="store_true", help="let the RANSAC readers take the word a cycle late, which must fail")
    arguments = parser.parse_args()

    core_path, core = rtl("core_registers.v")
    table_path, table = rtl("keypoint_table.v")
    ransac_path, ransac = rtl("ransac.v")
    lane_path, lane = rtl("verify_lane.v")
    check_lines(core_path, core, CORE_PATTERN, CORE_LINES)
    check_lines(table_path, table, TABLE_PATTERN, TABLE_LINES)
    check_lines(ransac_path, ransac, RANSAC_PATTERN, RANSAC_LINES)
    check_lines(lane_path, lane, LANE_PATTERN, LANE_LINES)

    core = replace_once(core_path, core, CORE_PORT[0], CORE_PORT[1], "the bus_kt_read port")
    core = before_end(core_path, core, CORE_SHADOW)
    table = replace_once(table_path, table, TABLE_CHECKS, "", "the table's own checks")
    # reader_line[1] is set in the cycle before the third edge after rv_read0
    readers = 2 if arguments.fault else 1
    files = {
        "core_registers_shadow.sv": core,
        "sync_2ff.v": rtl("sync_2ff.v")[1],
        "keypoint_table.sv": table,
        "sram_256x32.v": SRAM,
        "harness.sv": HARNESS.replace("READERS", str(readers)),
    }
    if arguments.fault:
        # a bounded run names the assertion that fails
        return prove("table_read", files, "table_read_proof", " with the fault", mode="bmc", engine="smtbmc yices",
                     multiclock=True, depth=60)
    return prove("table_read", files, "table_read_proof", multiclock=True)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"table_read: ERROR, {error}")
        sys.exit(2)
