module matcher #(
  parameter LANES = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         match_start,
  input  wire [8:0]   match_keypoints,
  input  wire [9:0]   match_window_x,
  input  wire [8:0]   match_window_y,
  input  wire [5:0]   match_max_distance,
  output reg          match_done,
  output reg  [255:0] matched_map,
  output reg  [8:0]   match_total,
  output reg          mq_read,
  output reg  [7:0]   mq_index,
  input  wire [31:0]  kt_port1_word0,
  input  wire [31:0]  kt_port1_word1,
  output reg          mw_write,
  output reg  [7:0]   mw_index,
  output wire [31:0]  mw_word0,
  output reg          rm_read,
  output reg  [8:0]   rm_index,
  input  wire [31:0]  rm_word0,
  input  wire [31:0]  rm_word1
);

  localparam GROUPS = (LANES + 3) / 4;

  // Each lane starts its own 512-entry window when the stream reaches the
  // entry numbered like the lane, so lane l holds keypoints l, l + LANES, ...
  // and query loads and write-backs come one a cycle in keypoint order, with
  // no double buffer in the lanes. The stream stops after the step that
  // writes back the last keypoint.
  //
  // A step's cycles, counted from its query read (mq_read): 1 map read,
  // 3 query staged, 4 map word in the copies and lane distance,
  // 5 lane update and write-back select, 6 write-back at the table,
  // 7 matched map and total.

  reg        active;
  reg        streaming;
  reg [8:0]  entry;
  reg [8:0]  query;

  wire       start = (entry < LANES);
  wire       load = start & (query < match_keypoints);
  wire       write_back = start & (query >= LANES);
  wire       last = write_back & (query == match_keypoints + LANES - 1);

  reg       issued;
  reg [8:0] issued_entry;
  reg [4:0] seed_line;
  reg [5:0] zero_line;
  reg [5:0] write_line;
  reg [5:0] last_line;

  wire load_seed = seed_line[2];
  wire first_seed = seed_line[4];
  wire update_zero = zero_line[5];
  wire update_write = write_line[5];
  wire last_update = last_line[5];

  // stream issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      streaming <= 1'b0;
      entry <= 9'd0;
      query <= 9'd0;
    end else if (match_start) begin
      active <= (match_keypoints != 9'd0);
      streaming <= (match_keypoints != 9'd0);
      entry <= 9'd0;
      query <= 9'd0;
    end else begin
      if (last_update)
        active <= 1'b0;
      if (streaming) begin
        entry <= entry + 9'd1;
        query <= query + {8'd0, start};
        if (last)
          streaming <= 1'b0;
      end
    end
  end

  // step pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mq_read <= 1'b0;
      mq_index <= 8'd0;
      issued <= 1'b0;
      issued_entry <= 9'd0;
      rm_read <= 1'b0;
      rm_index <= 9'd0;
      seed_line <= 5'd0;
      zero_line <= 6'd0;
      write_line <= 6'd0;
      last_line <= 6'd0;
    end else begin
      mq_read <= streaming & load;
      mq_index <= query[7:0];
      issued <= streaming;
      issued_entry <= entry;
      rm_read <= issued;
      rm_index <= issued_entry;
      seed_line <= {seed_line[3:0], streaming & load & (entry == 9'd0)};
      zero_line <= {zero_line[4:0], streaming & (entry == 9'd0)};
      write_line <= {write_line[4:0], streaming & write_back};
      last_line <= {last_line[4:0], streaming & last};
    end
  end

  // lane clock
  wire lane_clk;

  clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // query staging
  reg [31:0] query_descriptor;
  reg [9:0]  query_x;
  reg [8:0]  query_y;

  always @(posedge lane_clk) begin
    query_descriptor <= kt_port1_word0;
    query_x <= kt_port1_word1[9:0];
    query_y <= kt_port1_word1[18:10];
  end

  // reference word copies, one for every four lanes
  reg [32*GROUPS-1:0] copy_descriptor;
  reg [10*GROUPS-1:0] copy_x;
  reg [9*GROUPS-1:0]  copy_y;
  reg [GROUPS-1:0]    copy_valid;
  reg [10*GROUPS-1:0] update_x;
  reg [9*GROUPS-1:0]  update_y;

  integer group;

  always @(posedge lane_clk) begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      copy_descriptor[32*group +: 32] <= rm_word0;
      copy_x[10*group +: 10] <= rm_word1[9:0];
      copy_y[9*group +: 9] <= rm_word1[18:10];
      copy_valid[group] <= rm_word1[31];
      update_x[10*group +: 10] <= copy_x[10*group +: 10];
      update_y[9*group +: 9] <= copy_y[9*group +: 9];
    end
  end

  // lanes
  wire [LANES:0] load_chain;
  wire [LANES:0] first_chain;
  wire [6*LANES-1:0]  best_distance;
  wire [10*LANES-1:0] best_x;
  wire [9*LANES-1:0]  best_y;

  assign load_chain[0] = load_seed;
  assign first_chain[0] = first_seed;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      match_lane u_lane (
        .clk(lane_clk),
        .rst_n(rst_n),
        .load_chain_in(load_chain[lane]),
        .load_chain_out(load_chain[lane+1]),
        .first_chain_in(first_chain[lane]),
        .first_chain_out(first_chain[lane+1]),
        .query_descriptor(query_descriptor),
        .query_x(query_x),
        .query_y(query_y),
        .window_x(match_window_x),
        .window_y(match_window_y),
        .entry_descriptor(copy_descriptor[32*(lane/4) +: 32]),
        .entry_x(copy_x[10*(lane/4) +: 10]),
        .entry_y(copy_y[9*(lane/4) +: 9]),
        .entry_valid(copy_valid[lane/4]),
        .update_x(update_x[10*(lane/4) +: 10]),
        .update_y(update_y[9*(lane/4) +: 9]),
        .update_entry_zero(update_zero),
        .best_distance(best_distance[6*lane +: 6]),
        .best_x(best_x[10*lane +: 10]),
        .best_y(best_y[9*lane +: 9])
      );
    end
  endgenerate

  // write-back
  reg        last_write;
  reg        word_matched;
  reg  [5:0] word_distance;
  reg  [9:0] word_x;
  reg  [8:0] word_y;
  reg  [3:0] result_lane;
  reg  [7:0] result_index;
  reg  [5:0] result_distance;
  reg  [9:0] result_x;
  reg  [8:0] result_y;
  integer    lane_index;

  always @(*) begin
    result_distance = 6'd0;
    result_x = 10'd0;
    result_y = 9'd0;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      if (result_lane == lane_index[3:0]) begin
        result_distance = best_distance[6*lane_index +: 6];
        result_x = best_x[10*lane_index +: 10];
        result_y = best_y[9*lane_index +: 9];
      end
    end
  end

  // distance 63 marks a lane that saw no candidate
  wire matched = ~(&result_distance) & (result_distance <= match_max_distance);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_lane <= 4'd0;
      result_index <= 8'd0;
      mw_write <= 1'b0;
      mw_index <= 8'd0;
      match_total <= 9'd0;
      match_done <= 1'b0;
      last_write <= 1'b0;
    end else if (match_start) begin
      result_lane <= 4'd0;
      result_index <= 8'd0;
      mw_write <= 1'b0;
      match_total <= 9'd0;
      match_done <= (match_keypoints == 9'd0);
      last_write <= 1'b0;
    end else begin
      mw_write <= update_write;
      last_write <= last_update;
      match_done <= last_write;
      if (update_write) begin
        result_lane <= (result_lane == LANES - 1) ? 4'd0 : result_lane + 4'd1;
        result_index <= result_index + 8'd1;
        mw_index <= result_index;
      end
      if (mw_write)
        match_total <= match_total + {8'd0, word_matched};
    end
  end

  // match word, all zeros when unmatched
  always @(posedge clk) begin
    if (update_write) begin
      word_matched <= matched;
      word_distance <= matched ? result_distance : 6'd0;
      word_x <= matched ? result_x : 10'd0;
      word_y <= matched ? result_y : 9'd0;
    end
  end

  assign mw_word0 = {word_matched, word_distance, 6'd0, word_y, word_x};

  // matched-entry map
  integer index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_map <= 256'd0;
    end else if (match_start) begin
      matched_map <= 256'd0;
    end else if (mw_write) begin
      for (index = 0; index < 256; index = index + 1) begin
        if (mw_index == index[7:0])
          matched_map[index] <= word_matched;
      end
    end
  end

endmodule
