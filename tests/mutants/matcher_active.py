#!/usr/bin/env python3
"""Proof that the matcher's mutant with match_keypoints != 0 stuck at 1 changes no output."""

import argparse
import subprocess
import sys

from proof import Failure, before_end, check_lines, prove, replace_once, rtl

# every line of the matcher that names the lane clock's enable, the lane-clocked
# registers or the lanes' results
MATCHER_LINES = [
    "reg        active;",
    "active <= 1'b0;",
    "active <= (match_keypoints != 9'd0);",
    "active <= 1'b0;",
    "wire lane_clk;",
    ".enable(active),",
    ".gated_clk(lane_clk)",
    "reg [31:0] query_descriptor;",
    "reg [9:0]  query_x;",
    "reg [8:0]  query_y;",
    "always @(posedge lane_clk) begin",
    "query_descriptor <= kt_port1_word0;",
    "query_x <= kt_port1_word1[9:0];",
    "query_y <= kt_port1_word1[18:10];",
    "reg [32*GROUPS-1:0] copy_descriptor;",
    "reg [10*GROUPS-1:0] copy_x;",
    "reg [9*GROUPS-1:0]  copy_y;",
    "reg [GROUPS-1:0]    copy_valid;",
    "reg [10*GROUPS-1:0] update_x;",
    "reg [9*GROUPS-1:0]  update_y;",
    "always @(posedge lane_clk) begin",
    "copy_descriptor[32*group +: 32] <= rm_word0;",
    "copy_x[10*group +: 10] <= rm_word1[9:0];",
    "copy_y[9*group +: 9] <= rm_word1[18:10];",
    "copy_valid[group] <= rm_word1[31];",
    "update_x[10*group +: 10] <= copy_x[10*group +: 10];",
    "update_y[9*group +: 9] <= copy_y[9*group +: 9];",
    "wire [6*LANES-1:0]  best_distance;",
    "wire [10*LANES-1:0] best_x;",
    "wire [9*LANES-1:0]  best_y;",
    ".clk(lane_clk),",
    ".query_descriptor(query_descriptor),",
    ".query_x(query_x),",
    ".query_y(query_y),",
    ".entry_descriptor(copy_descriptor[32*(lane/4) +: 32]),",
    ".entry_x(copy_x[10*(lane/4) +: 10]),",
    ".entry_y(copy_y[9*(lane/4) +: 9]),",
    ".entry_valid(copy_valid[lane/4]),",
    ".update_x(update_x[10*(lane/4) +: 10]),",
    ".update_y(update_y[9*(lane/4) +: 9]),",
    ".best_distance(best_distance[6*lane +: 6]),",
    ".best_x(best_x[10*lane +: 10]),",
    ".best_y(best_y[9*lane +: 9])",
    "reg  [5:0] result_distance;",
    "reg  [9:0] result_x;",
    "reg  [8:0] result_y;",
    "result_distance = 6'd0;",
    "result_x = 10'd0;",
    "result_y = 9'd0;",
    "result_distance = best_distance[6*lane_index +: 6];",
    "result_x = best_x[10*lane_index +: 10];",
    "result_y = best_y[9*lane_index +: 9];",
    "wire matched = ~(&result_distance) & (result_distance <= match_max_distance);",
    "word_distance <= matched ? result_distance : 6'd0;",
    "word_x <= matched ? result_x : 10'd0;",
    "word_y <= matched ? result_y : 9'd0;",
]
MATCHER_PATTERN = (r"\b(active|lane_clk|query_descriptor|query_x|query_y|copy_descriptor|copy_x|copy_y|copy_valid"
                   r"|update_x|update_y|best_distance|best_x|best_y|result_distance|result_x|result_y)\b")

# every register of a lane, and how each is written
LANE_LINES = [
    "output reg  [9:0]  best_x,",
    "output reg  [8:0]  best_y",
    "reg        load_token;",
    "reg        first_token;",
    "reg        wrapped;",
    "reg [31:0] descriptor;",
    "reg [9:0]  position_x;",
    "reg [8:0]  position_y;",
    "reg [5:0]  distance;",
    "reg        candidate;",
    "reg [6:0]  best_key;",
    "reg [5:0] ones;",
    "load_token <= 1'b0;",
    "first_token <= 1'b0;",
    "load_token <= load_chain_in;",
    "first_token <= first_chain_in;",
    "descriptor <= query_descriptor;",
    "position_x <= query_x;",
    "position_y <= query_y;",
    "distance <= ones;",
    "candidate <= 1'b0;",
    "candidate <= in_window;",
    "wrapped <= 1'b0;",
    "wrapped <= after_wrap;",
    "best_key <= candidate ? key : 7'h7f;",
    "best_x <= update_x;",
    "best_y <= update_y;",
]
LANE_PATTERN = r"<=|\breg\b"

STATE_PORT = ("  output reg  [8:0]  best_y\n);",
              "  output reg  [8:0]  best_y,\n  output wire [86:0] lane_state\n);")
STATE = """
  assign lane_state = {load_token, first_token, wrapped, descriptor, position_x, position_y,
                       distance, candidate, best_key, best_x, best_y};
"""
TAKE = "  wire       take = first_token | (candidate & (key < best_key));\n"
# with the fault a lane's first token no longer reloads its result
FAULT_TAKE = "  wire       take = candidate & (key < best_key);\n"

# two lanes from any states, equal from step 4 after a load token and a first token
HARNESS = """module matcher_active_proof (
  input wire clk
);

  (* anyseq *) wire        load_chain_in;
  (* anyseq *) wire        first_chain_in;
  (* anyseq *) wire [31:0] query_descriptor;
  (* anyseq *) wire [9:0]  query_x;
  (* anyseq *) wire [8:0]  query_y;
  (* anyseq *) wire [9:0]  window_x;
  (* anyseq *) wire [8:0]  window_y;
  (* anyseq *) wire [31:0] entry_descriptor;
  (* anyseq *) wire [9:0]  entry_x;
  (* anyseq *) wire [8:0]  entry_y;
  (* anyseq *) wire        entry_valid;
  (* anyseq *) wire [9:0]  update_x;
  (* anyseq *) wire [8:0]  update_y;
  (* anyseq *) wire        update_entry_zero;

  wire [86:0] design_state;
  wire [86:0] mutant_state;

  reg [2:0] step = 3'd0;

  always @(posedge clk) begin
    if (step != 3'd7)
      step <= step + 3'd1;
  end

  always @(*) begin
    if (step == 3'd0)
      assume (load_chain_in);
    if (step == 3'd2)
      assume (first_chain_in);
    if (step >= 3'd4)
      same_state: assert (design_state == mutant_state);
  end

  match_lane u_design (
    .clk(clk),
    .rst_n(1'b1),
    .load_chain_in(load_chain_in),
    .load_chain_out(),
    .first_chain_in(first_chain_in),
    .first_chain_out(),
    .query_descriptor(query_descriptor),
    .query_x(query_x),
    .query_y(query_y),
    .window_x(window_x),
    .window_y(window_y),
    .entry_descriptor(entry_descriptor),
    .entry_x(entry_x),
    .entry_y(entry_y),
    .entry_valid(entry_valid),
    .update_x(update_x),
    .update_y(update_y),
    .update_entry_zero(update_entry_zero),
    .best_distance(),
    .best_x(),
    .best_y(),
    .lane_state(design_state)
  );

  match_lane u_mutant (
    .clk(clk),
    .rst_n(1'b1),
    .load_chain_in(load_chain_in),
    .load_chain_out(),
    .first_chain_in(first_chain_in),
    .first_chain_out(),
    .query_descriptor(query_descriptor),
    .query_x(query_x),
    .query_y(query_y),
    .window_x(window_x),
    .window_y(window_y),
    .entry_descriptor(entry_descriptor),
    .entry_x(entry_x),
    .entry_y(entry_y),
    .entry_valid(entry_valid),
    .update_x(update_x),
    .update_y(update_y),
    .update_entry_zero(update_entry_zero),
    .best_distance(),
    .best_x(),
    .best_y(),
    .lane_state(mutant_state)
  );

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", action="store_true", help="let a lane keep its result past its first token, which must fail")
    arguments = parser.parse_args()

    matcher_path, matcher = rtl("matcher.v")
    lane_path, lane = rtl("match_lane.v")
    check_lines(matcher_path, matcher, MATCHER_PATTERN, MATCHER_LINES)
    check_lines(lane_path, lane, LANE_PATTERN, LANE_LINES)

    lane = replace_once(lane_path, lane, STATE_PORT[0], STATE_PORT[1], "the last port of the lane")
    lane = replace_once(lane_path, lane, TAKE, FAULT_TAKE if arguments.fault else TAKE, "the take rule")
    lane = before_end(lane_path, lane, STATE)
    files = {"match_lane_state.sv": lane, "harness.sv": HARNESS}
    return prove("matcher_active", files, "matcher_active_proof", " with the fault" if arguments.fault else "",
                 engine="smtbmc yices", depth=10)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"matcher_active: ERROR, {error}")
        sys.exit(2)
