module frame_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_start,
  input  wire        frame_end,
  input  wire        frame_bad,
  input  wire        frame_overrun,
  input  wire [8:0]  frame_keypoints,
  input  wire [9:0]  cfg_window_x,
  input  wire [8:0]  cfg_window_y,
  input  wire [5:0]  cfg_max_distance,
  input  wire [7:0]  cfg_tolerance,
  input  wire [15:0] cfg_seed,
  output wire        registration_busy,
  output reg         match_start,
  output wire [8:0]  match_keypoints,
  output wire [9:0]  match_window_x,
  output wire [8:0]  match_window_y,
  output wire [5:0]  match_max_distance,
  input  wire        match_done,
  input  wire [8:0]  match_total,
  output reg         ransac_start,
  output wire [8:0]  ransac_keypoints,
  output wire [8:0]  ransac_matches,
  output wire [7:0]  ransac_tolerance,
  output wire [15:0] ransac_seed,
  input  wire        ransac_done,
  output reg         result_valid,
  output reg         frame_skipped_bad,
  output reg         frame_skipped_overrun,
  output wire        frame_registered,
  output wire [8:0]  registered_keypoints,
  output wire [8:0]  registered_matches,
  output wire        phase_detecting,
  output reg         phase_matching,
  output reg         phase_ransac
);

  // detection bank
  // A frame cut by a new start of frame ends in the same cycle as the new
  // frame starts, so the registration bank takes the old values.
  reg        frame_open;
  reg [9:0]  detection_window_x;
  reg [8:0]  detection_window_y;
  reg [5:0]  detection_max_distance;
  reg [7:0]  detection_tolerance;
  reg [15:0] detection_seed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end else if (frame_end) begin
      frame_open <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_window_x <= 10'd0;
      detection_window_y <= 9'd0;
      detection_max_distance <= 6'd0;
      detection_tolerance <= 8'd0;
      detection_seed <= 16'd0;
    end else if (frame_start) begin
      detection_window_x <= cfg_window_x;
      detection_window_y <= cfg_window_y;
      detection_max_distance <= cfg_max_distance;
      detection_tolerance <= cfg_tolerance;
      detection_seed <= cfg_seed;
    end
  end

  assign phase_detecting = frame_open;

  // frame end
  // A frame that ends while the last one is registered is skipped here too,
  // so that the registration bank never changes under the matcher or RANSAC.
  wire skip_bad = frame_end & frame_bad;
  wire skip_overrun = frame_end & ~frame_bad & (frame_overrun | registration_busy);
  wire accept = frame_end & ~frame_bad & ~frame_overrun & ~registration_busy;

  // registration bank
  reg [8:0]  keypoints;
  reg [8:0]  match_count;
  reg [9:0]  window_x;
  reg [8:0]  window_y;
  reg [5:0]  max_distance;
  reg [7:0]  tolerance;
  reg [15:0] seed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keypoints <= 9'd0;
      window_x <= 10'd0;
      window_y <= 9'd0;
      max_distance <= 6'd0;
      tolerance <= 8'd0;
      seed <= 16'd0;
    end else if (accept) begin
      keypoints <= frame_keypoints;
      window_x <= detection_window_x;
      window_y <= detection_window_y;
      max_distance <= detection_max_distance;
      tolerance <= detection_tolerance;
      seed <= detection_seed;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      match_count <= 9'd0;
    else if (match_done)
      match_count <= match_total;
  end

  assign match_keypoints = keypoints;
  assign match_window_x = window_x;
  assign match_window_y = window_y;
  assign match_max_distance = max_distance;
  assign ransac_keypoints = keypoints;
  assign ransac_matches = match_count;
  assign ransac_tolerance = tolerance;
  assign ransac_seed = seed;
  assign registered_keypoints = keypoints;
  assign registered_matches = match_count;

  // registration sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_matching <= 1'b0;
      phase_ransac <= 1'b0;
      match_start <= 1'b0;
      ransac_start <= 1'b0;
      result_valid <= 1'b0;
      frame_skipped_bad <= 1'b0;
      frame_skipped_overrun <= 1'b0;
    end else begin
      if (accept)
        phase_matching <= 1'b1;
      else if (match_done)
        phase_matching <= 1'b0;
      if (match_done)
        phase_ransac <= 1'b1;
      else if (ransac_done)
        phase_ransac <= 1'b0;
      match_start <= accept;
      ransac_start <= match_done;
      result_valid <= ransac_done;
      frame_skipped_bad <= skip_bad;
      frame_skipped_overrun <= skip_overrun;
    end
  end

  assign registration_busy = phase_matching | phase_ransac;
  assign frame_registered = result_valid;

endmodule
