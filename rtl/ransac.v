module ransac (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ransac_start,
  input  wire [8:0]   ransac_keypoints,
  input  wire [8:0]   ransac_matches,
  input  wire [7:0]   ransac_tolerance,
  input  wire [15:0]  ransac_seed,
  input  wire [255:0] matched_map,
  output reg          rv_read0,
  output reg  [7:0]   rv_index0,
  output reg          rv_read1,
  output reg  [7:0]   rv_index1,
  input  wire [31:0]  kt_port0_word0,
  input  wire [31:0]  kt_port0_word1,
  input  wire [31:0]  kt_port1_word0,
  input  wire [31:0]  kt_port1_word1,
  output reg          ransac_done,
  output reg  [23:0]  result_a,
  output reg  [23:0]  result_b,
  output reg  [23:0]  result_c,
  output reg  [23:0]  result_d,
  output reg  [23:0]  result_e,
  output reg  [23:0]  result_f,
  output reg  [8:0]   result_inliers
);

  // Window n of 0 to 66 draws hypothesis n, solves n - 1 and verifies n - 2,
  // so every unit works one hypothesis apart and all share one window count.
  localparam [6:0] LAST_DRAW = 7'd63;
  localparam [6:0] FIRST_SOLVE = 7'd1;
  localparam [6:0] LAST_SOLVE = 7'd64;
  localparam [6:0] FIRST_VERIFY = 7'd2;
  localparam [6:0] LAST_VERIFY = 7'd65;
  localparam [6:0] FIRST_SELECT = 7'd3;
  localparam [6:0] LAST_WINDOW = 7'd66;
  localparam [7:0] HANDOVER_CYCLE = 8'd2;
  localparam [7:0] SHORTEST_LAST = 8'd123;
  localparam [23:0] ONE = 24'h400000;

  wire run = ransac_start & (ransac_matches >= 9'd3);

  // control and clock gate
  reg  busy;
  wire finish;
  wire datapath_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ransac_done <= 1'b0;
    end else begin
      ransac_done <= (ransac_start & ~run) | finish;
      if (run)
        busy <= 1'b1;
      else if (ransac_start | finish)
        busy <= 1'b0;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ransac_start | busy),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // frame settings
  reg  [8:0] keypoints;
  reg  [7:0] tolerance;
  reg  [7:0] window_last;
  reg  [7:0] sample_cycle;

  wire [7:0] pairs = ransac_keypoints[8:1] + {7'd0, ransac_keypoints[0]};
  wire [7:0] fitted_last = pairs + 8'd3;
  wire [7:0] chosen_last = (fitted_last > SHORTEST_LAST) ? fitted_last : SHORTEST_LAST;

  always @(posedge datapath_clk) begin
    if (run) begin
      keypoints <= ransac_keypoints;
      tolerance <= ransac_tolerance;
      window_last <= chosen_last;
      sample_cycle <= chosen_last - 8'd2;
    end
  end

  // window and cycle counts
  reg  [6:0] window;
  reg  [7:0] cycle;

  always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 7'd0;
      cycle <= 8'd0;
    end else if (run) begin
      window <= 7'd0;
      cycle <= 8'd0;
    end else if (busy) begin
      if (cycle == window_last) begin
        window <= window + 7'd1;
        cycle <= 8'd0;
      end else begin
        cycle <= cycle + 8'd1;
      end
    end
  end

  wire drawing = busy & (window <= LAST_DRAW);
  wire solving = busy & (window >= FIRST_SOLVE) & (window <= LAST_SOLVE);
  wire verifying = busy & (window >= FIRST_VERIFY) & (window <= LAST_VERIFY);
  wire handover = (cycle == HANDOVER_CYCLE);
  wire selecting = busy & handover & (window >= FIRST_SELECT);

  assign finish = busy & handover & (window == LAST_WINDOW);

  // sampler
  wire [7:0] sample0;
  wire [7:0] sample1;
  wire [7:0] sample2;
  wire       sampler_busy;

  match_sampler u_sampler (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .load(run),
    .seed(ransac_seed),
    .match_count(ransac_matches),
    .matched_map(matched_map),
    .start(drawing & (cycle == 8'd0)),
    .sample0(sample0),
    .sample1(sample1),
    .sample2(sample2),
    .busy(sampler_busy)
  );

  // keypoint table reads
  // Verify reads take the first ceil(K/2) cycles of a window, lane 0 the even
  // entries on port 0 and lane 1 the odd ones on port 1. The three samples of
  // the window's draw are read in its last two cycles and are held for the
  // solver as they arrive in the first two cycles of the next window.
  wire [8:0] even_entry = {cycle, 1'b0};
  wire [8:0] odd_entry = {cycle, 1'b1};
  wire       verify_even = verifying & (even_entry < keypoints);
  wire       verify_odd = verifying & (odd_entry < keypoints);
  wire       samples_first = drawing & (cycle == sample_cycle);

  reg  [3:0] samples_after;
  reg        lane_issue0;
  reg        lane_issue1;

  always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_after <= 4'd0;
      rv_read0 <= 1'b0;
      rv_read1 <= 1'b0;
      lane_issue0 <= 1'b0;
      lane_issue1 <= 1'b0;
    end else begin
      samples_after <= {samples_after[2:0], samples_first};
      rv_read0 <= verify_even | samples_first | samples_after[0];
      rv_read1 <= verify_odd | samples_first;
      lane_issue0 <= verify_even;
      lane_issue1 <= verify_odd;
    end
  end

  always @(posedge datapath_clk) begin
    if (verify_even)
      rv_index0 <= even_entry[7:0];
    else if (samples_first)
      rv_index0 <= sample0;
    else if (samples_after[0])
      rv_index0 <= sample2;
    if (verify_odd)
      rv_index1 <= odd_entry[7:0];
    else if (samples_first)
      rv_index1 <= sample1;
  end

  // samples held for the solver
  reg [18:0] held_map0;
  reg [18:0] held_frame0;
  reg [18:0] held_map1;
  reg [18:0] held_frame1;
  reg [18:0] held_map2;
  reg [18:0] held_frame2;

  always @(posedge datapath_clk) begin
    if (samples_after[2]) begin
      held_map0 <= kt_port0_word0[18:0];
      held_frame0 <= kt_port0_word1[18:0];
      held_map1 <= kt_port1_word0[18:0];
      held_frame1 <= kt_port1_word1[18:0];
    end
    if (samples_after[3]) begin
      held_map2 <= kt_port0_word0[18:0];
      held_frame2 <= kt_port0_word1[18:0];
    end
  end

  // solver
  wire        solver_start = solving & handover;
  wire [23:0] solved_a;
  wire [23:0] solved_b;
  wire [23:0] solved_c;
  wire [23:0] solved_d;
  wire [23:0] solved_e;
  wire [23:0] solved_f;
  wire        solved_degenerate;
  wire        solver_busy;

  affine_solver u_solver (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .start(solver_start),
    .frame_x0(held_frame0[9:0]),
    .frame_y0(held_frame0[18:10]),
    .map_x0(held_map0[9:0]),
    .map_y0(held_map0[18:10]),
    .frame_x1(held_frame1[9:0]),
    .frame_y1(held_frame1[18:10]),
    .map_x1(held_map1[9:0]),
    .map_y1(held_map1[18:10]),
    .frame_x2(held_frame2[9:0]),
    .frame_y2(held_frame2[18:10]),
    .map_x2(held_map2[9:0]),
    .map_y2(held_map2[18:10]),
    .coefficient_a(solved_a),
    .coefficient_b(solved_b),
    .coefficient_c(solved_c),
    .coefficient_d(solved_d),
    .coefficient_e(solved_e),
    .coefficient_f(solved_f),
    .degenerate(solved_degenerate),
    .busy(solver_busy)
  );

  // hypothesis under verify
  // It is taken in the window's third cycle: the previous hypothesis has left
  // the final add by then and its count is final, and the first entry of this
  // one reaches the multipliers a cycle later.
  wire       take_hypothesis = verifying & handover;

  reg [23:0] verify_a;
  reg [23:0] verify_b;
  reg [23:0] verify_c;
  reg [23:0] verify_d;
  reg [23:0] verify_e;
  reg [23:0] verify_f;
  reg        verify_degenerate;

  always @(posedge datapath_clk) begin
    if (take_hypothesis) begin
      verify_a <= solved_a;
      verify_b <= solved_b;
      verify_c <= solved_c;
      verify_d <= solved_d;
      verify_e <= solved_e;
      verify_f <= solved_f;
      verify_degenerate <= solved_degenerate;
    end
  end

  // verify lanes
  wire [7:0] inliers0;
  wire [7:0] inliers1;

  verify_lane u_lane0 (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .issue(lane_issue0),
    .entry_matched(kt_port0_word0[31]),
    .map_x(kt_port0_word0[9:0]),
    .map_y(kt_port0_word0[18:10]),
    .frame_x(kt_port0_word1[9:0]),
    .frame_y(kt_port0_word1[18:10]),
    .coefficient_a(verify_a),
    .coefficient_b(verify_b),
    .coefficient_c(verify_c),
    .coefficient_d(verify_d),
    .coefficient_e(verify_e),
    .coefficient_f(verify_f),
    .tolerance(tolerance),
    .count_clear(handover),
    .inliers(inliers0)
  );

  verify_lane u_lane1 (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .issue(lane_issue1),
    .entry_matched(kt_port1_word0[31]),
    .map_x(kt_port1_word0[9:0]),
    .map_y(kt_port1_word0[18:10]),
    .frame_x(kt_port1_word1[9:0]),
    .frame_y(kt_port1_word1[18:10]),
    .coefficient_a(verify_a),
    .coefficient_b(verify_b),
    .coefficient_c(verify_c),
    .coefficient_d(verify_d),
    .coefficient_e(verify_e),
    .coefficient_f(verify_f),
    .tolerance(tolerance),
    .count_clear(handover),
    .inliers(inliers1)
  );

  // best select, from the identity with a count of zero
  wire [8:0] count = {1'b0, inliers0} + {1'b0, inliers1};
  wire       better = selecting & ~verify_degenerate & (count > result_inliers);

  always @(posedge datapath_clk) begin
    if (ransac_start) begin
      result_a <= ONE;
      result_b <= 24'd0;
      result_c <= 24'd0;
      result_d <= 24'd0;
      result_e <= ONE;
      result_f <= 24'd0;
      result_inliers <= 9'd0;
    end else if (better) begin
      result_a <= verify_a;
      result_b <= verify_b;
      result_c <= verify_c;
      result_d <= verify_d;
      result_e <= verify_e;
      result_f <= verify_f;
      result_inliers <= count;
    end
  end

  // the solver and the sampler must be done before their results are used
  always @(posedge clk) begin
    if (rst_n) begin
      if (take_hypothesis)
        solved_in_time: assert (!solver_busy);
      if (samples_first)
        drawn_in_time: assert (!sampler_busy);
    end
  end

endmodule
