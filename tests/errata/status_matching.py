#!/usr/bin/env python3
"""Proof that a STATUS read never shows matching while the registered frame has no keypoints."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))

from proof import ROOT, Failure, before_end, check_lines, prove, replace_once

# every line of the core registers that names the read data, its acknowledge, the decode or the held request
CORE_LINES = [
    "output reg         access_acknowledge,",
    "output reg  [31:0] access_read_data,",
    "reg         held_write;",
    "reg  [15:2] held_address;",
    "held_write <= access_write;",
    "held_address <= access_address[15:2];",
    "wire register_window = (held_address[15:8] == 8'h00);",
    "wire map_window      = (held_address[15:12] == 4'h1);",
    "wire table_window    = (held_address[15:11] == 5'b00100);",
    "case (held_address[7:2])",
    "wire decode_now     = (state == STATE_DECODE) & request_clk;",
    "wire register_store = decode_now & register_window & held_write & register_mapped & register_writable;",
    "wire register_error = ~register_mapped | (held_write & ~register_writable);",
    "wire map_refused    = held_write & map_locked;",
    "wire table_refused  = held_write | registering;",
    "access_acknowledge <= 1'b0;",
    "access_acknowledge <= 1'b0;",
    "bus_rm_write <= held_write;",
    "access_acknowledge <= 1'b1;",
    "access_acknowledge <= 1'b1;",
    "access_acknowledge <= 1'b1;",
    "access_acknowledge <= 1'b1;",
    "if (decode_now) begin",
    "access_read_data <= register_value;",
    "access_read_data <= held_address[2] ? kt_port0_word1 : kt_port0_word0;",
    "access_read_data <= bus_rm_read_data;",
    "assign bus_rm_index = held_address[11:3];",
    "assign bus_rm_word = held_address[2];",
    "assign bus_kt_index = held_address[10:3];",
    "case (held_address[7:2])",
]
CORE_PATTERN = r"\b(access_read_data|access_acknowledge|held_address|held_write|decode_now)\b"

# frame_control gives the phase and the registered count from one bank
CONTROL_LINES = [
    "output wire [8:0]  registered_keypoints,",
    "output reg         phase_matching,",
    "reg [8:0]  keypoints;",
    "keypoints <= 9'd0;",
    "keypoints <= frame_keypoints;",
    "assign match_keypoints = keypoints;",
    "assign ransac_keypoints = keypoints;",
    "assign registered_keypoints = keypoints;",
    "phase_matching <= 1'b0;",
    "phase_matching <= 1'b1;",
    "phase_matching <= 1'b0;",
    "assign registration_busy = phase_matching | phase_ransac;",
]
CONTROL_PATTERN = r"\b(registered_keypoints|phase_matching|keypoints)\b"

CORE_PORT = ("  output reg         core_up,\n",
             "  output reg         core_up,\n  output wire        decode_sampled,\n  output wire        status_sampled,\n")

STATUS_ADDRESS = "6'h11"

SHADOW = """
  assign decode_sampled = decode_now;
  assign status_sampled = decode_now && register_window && !held_write && held_address[7:2] == STATUS;
"""

# the count is taken on the edge that samples STATUS, and compared with the
# value that the core then holds for the bus
HARNESS = """module status_matching_proof;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire        rst_n;
  (* anyseq *) wire        access_request;
  (* anyseq *) wire        access_write;
  (* anyseq *) wire [15:0] access_address;
  (* anyseq *) wire [31:0] access_write_data;
  (* anyseq *) wire        frame_start;
  (* anyseq *) wire        frame_end;
  (* anyseq *) wire        frame_bad;
  (* anyseq *) wire        frame_overrun;
  (* anyseq *) wire [8:0]  frame_keypoints;
  (* anyseq *) wire        match_done;
  (* anyseq *) wire [8:0]  match_total;
  (* anyseq *) wire        ransac_done;
  (* anyseq *) wire        xf_valid;
  (* anyseq *) wire [31:0] bus_rm_read_data;
  (* anyseq *) wire        bus_kt_grant;
  (* anyseq *) wire [31:0] kt_port0_word0;
  (* anyseq *) wire [31:0] kt_port0_word1;

  initial assume (!rst_n);

  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        decode_sampled;
  wire        status_sampled;
  wire        phase_detecting;
  wire        phase_matching;
  wire        phase_ransac;
  wire        frame_registered;
  wire [8:0]  registered_keypoints;
  wire [8:0]  registered_matches;
  wire        frame_skipped_bad;
  wire        frame_skipped_overrun;
  wire        result_valid;
  wire [9:0]  cfg_window_x;
  wire [8:0]  cfg_window_y;
  wire [5:0]  cfg_max_distance;
  wire [7:0]  cfg_tolerance;
  wire [15:0] cfg_seed;

  frame_control u_frame_control (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_bad(frame_bad),
    .frame_overrun(frame_overrun),
    .frame_keypoints(frame_keypoints),
    .cfg_window_x(cfg_window_x),
    .cfg_window_y(cfg_window_y),
    .cfg_max_distance(cfg_max_distance),
    .cfg_tolerance(cfg_tolerance),
    .cfg_seed(cfg_seed),
    .registration_busy(),
    .match_start(),
    .match_keypoints(),
    .match_window_x(),
    .match_window_y(),
    .match_max_distance(),
    .match_done(match_done),
    .match_total(match_total),
    .ransac_start(),
    .ransac_keypoints(),
    .ransac_matches(),
    .ransac_tolerance(),
    .ransac_seed(),
    .ransac_done(ransac_done),
    .result_valid(result_valid),
    .frame_skipped_bad(frame_skipped_bad),
    .frame_skipped_overrun(frame_skipped_overrun),
    .frame_registered(frame_registered),
    .registered_keypoints(registered_keypoints),
    .registered_matches(registered_matches),
    .phase_detecting(phase_detecting),
    .phase_matching(phase_matching),
    .phase_ransac(phase_ransac)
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
    .core_up(),
    .decode_sampled(decode_sampled),
    .status_sampled(status_sampled),
    .event_result_toggle(),
    .event_skip_toggle(),
    .event_drop_toggle(),
    .cfg_enable(),
    .cfg_map_ready(),
    .cfg_vessel_threshold(),
    .cfg_window_x(cfg_window_x),
    .cfg_window_y(cfg_window_y),
    .cfg_max_distance(cfg_max_distance),
    .cfg_tolerance(cfg_tolerance),
    .cfg_seed(cfg_seed),
    .phase_detecting(phase_detecting),
    .phase_matching(phase_matching),
    .phase_ransac(phase_ransac),
    .xf_valid(xf_valid),
    .frame_registered(frame_registered),
    .registered_keypoints(registered_keypoints),
    .registered_matches(registered_matches),
    .frame_skipped_bad(frame_skipped_bad),
    .frame_skipped_overrun(frame_skipped_overrun),
    .result_valid(result_valid),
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
    .bus_rm_read_data(bus_rm_read_data),
    .bus_kt_read(),
    .bus_kt_index(),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1)
  );

  // last decode and the keypoint count at its edge
  reg status_held = 1'b0;
  reg frame_empty = 1'b0;

  always @(posedge clk) begin
    if (decode_sampled) begin
      status_held <= status_sampled;
      frame_empty <= registered_keypoints == 9'd0;
    end
  end

  always @(*) begin
    if (rst_n && access_acknowledge && status_held && frame_empty)
      no_matching_without_keypoints: assert (!access_read_data[1]);
  end

endmodule
"""


def source(directory, name):
    path = os.path.join(directory, name)
    with open(path) as handle:
        return path, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: the project's rtl/)")
    arguments = parser.parse_args()

    core_path, core = source(arguments.rtl, "core_registers.v")
    control_path, control = source(arguments.rtl, "frame_control.v")
    check_lines(core_path, core, CORE_PATTERN, CORE_LINES)
    check_lines(control_path, control, CONTROL_PATTERN, CONTROL_LINES)

    core = replace_once(core_path, core, CORE_PORT[0], CORE_PORT[1], "the core_up port")
    core = before_end(core_path, core, SHADOW.replace("STATUS", STATUS_ADDRESS))
    files = {
        "sync_2ff.v": source(arguments.rtl, "sync_2ff.v")[1],
        "core_registers_shadow.sv": core,
        "frame_control.v": control,
        "harness.sv": HARNESS,
    }
    verdict = prove("status_matching", files, "status_matching_proof", multiclock=True)
    if verdict == 1:
        # the multiclock trace of the unbounded run does not replay, so a
        # bounded run names the assertion and writes the trace
        prove("status_matching_trace", files, "status_matching_proof", " (trace)", mode="bmc",
              engine="smtbmc yices", multiclock=True, depth=40)
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"status_matching: ERROR, {error}")
        sys.exit(2)
