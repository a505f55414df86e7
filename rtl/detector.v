module detector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        datapath_enable,
  input  wire        vessel_column_valid,
  input  wire [23:0] vessel_column,
  input  wire [2:0]  vessel_column_pairs,
  input  wire [9:0]  vessel_column_x,
  input  wire [8:0]  vessel_column_y,
  input  wire        vessel_column_sof,
  input  wire        vessel_column_eof,
  input  wire        vessel_column_fault,
  input  wire        cfg_enable,
  input  wire        cfg_map_ready,
  input  wire [7:0]  cfg_vessel_threshold,
  input  wire        registration_busy,
  output reg         frame_start,
  output reg         frame_end,
  output reg         frame_bad,
  output reg         frame_overrun,
  output reg  [8:0]  frame_keypoints,
  output reg         kp_write,
  output reg  [7:0]  kp_index,
  output reg  [31:0] kp_word0,
  output wire [31:0] kp_word1
);

  wire datapath_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  reg [7:0] threshold;

  // suppression window

  reg [23:0] left;
  reg [23:0] centre;
  reg [23:0] right;

  wire [7:0] peak = centre[15:8];

  wire maximum = (peak > threshold)
               & (peak > left[23:16])
               & (peak > centre[23:16])
               & (peak > right[23:16])
               & (peak > left[15:8])
               & (peak >= right[15:8])
               & (peak >= left[7:0])
               & (peak >= centre[7:0])
               & (peak >= right[7:0]);

  // the descriptor reaches five columns past the centre, so the suppression
  // result waits two columns for it
  reg        candidate_near;
  reg [7:0]  candidate_near_value;
  reg        candidate;
  reg [7:0]  candidate_value;
  reg [10:0] above_bits;
  reg [10:0] below_bits;
  reg [9:0]  along_bits;
  reg [9:0]  newest_x;
  reg [8:0]  newest_y;

  always @(posedge datapath_clk) begin
    if (vessel_column_valid) begin
      left <= centre;
      centre <= right;
      right <= vessel_column;
      candidate_near <= maximum;
      candidate_near_value <= peak;
      candidate <= candidate_near;
      candidate_value <= candidate_near_value;
      above_bits <= {vessel_column_pairs[0], above_bits[10:1]};
      below_bits <= {vessel_column_pairs[1], below_bits[10:1]};
      along_bits <= {vessel_column_pairs[2], along_bits[9:1]};
      newest_x <= vessel_column_x;
      newest_y <= vessel_column_y;
    end
  end

  // column events

  reg step;
  reg event_sof;
  reg event_eof;
  reg event_fault;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      event_sof <= 1'b0;
      event_eof <= 1'b0;
      event_fault <= 1'b0;
    end else begin
      step <= vessel_column_valid;
      event_sof <= vessel_column_sof;
      event_eof <= vessel_column_eof;
      event_fault <= vessel_column_fault;
    end
  end

  // keypoint decision for the centre at (newest_x - 5, newest_y - 3)

  reg       frame_open;
  reg       end_pending;
  reg       pending_bad;
  reg       overrun;
  reg [8:0] count;

  wire in_border = (newest_x >= 10'd21) & (newest_x <= 10'd1012)
                 & (newest_y >= 9'd19) & (newest_y <= 9'd498);

  wire found = step & candidate & in_border & frame_open;
  wire keypoint_write = found & ~overrun & ~registration_busy & ~count[8] & ~event_fault;

  wire opening = event_sof & cfg_enable & cfg_map_ready;
  wire closing = event_eof | event_fault;
  wire cut     = frame_open & event_sof;
  wire ends    = frame_open & ~event_sof & closing;
  wire bad     = cut | (ends & event_fault) | (end_pending & pending_bad);
  wire overran = ((cut | ends) & overrun) | ((cut | ends | end_pending) & registration_busy);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      end_pending <= 1'b0;
      pending_bad <= 1'b0;
      overrun <= 1'b0;
      count <= 9'd0;
      threshold <= 8'd0;
    end else begin
      if (event_sof) begin
        frame_open <= opening & ~closing;
      end else if (closing) begin
        frame_open <= 1'b0;
      end
      end_pending <= opening & closing;
      pending_bad <= event_fault;
      if (opening) begin
        overrun <= 1'b0;
        count <= 9'd0;
        threshold <= cfg_vessel_threshold;
      end else begin
        if (found && registration_busy) begin
          overrun <= 1'b1;
        end
        if (keypoint_write) begin
          count <= count + 9'd1;
        end
      end
    end
  end

  // frame_end of a frame cut by a new start of frame comes in the same cycle
  // as the new frame's frame_start; a frame's own end is always later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_bad <= 1'b0;
      frame_overrun <= 1'b0;
      frame_keypoints <= 9'd0;
    end else begin
      frame_start <= opening;
      frame_end <= cut | ends | end_pending;
      if (cut || ends || end_pending) begin
        frame_bad <= bad;
        frame_overrun <= overran & ~bad;
        frame_keypoints <= end_pending ? 9'd0 : count;
      end
    end
  end

  // keypoint write

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_write <= 1'b0;
      kp_index <= 8'd0;
    end else begin
      kp_write <= keypoint_write;
      if (keypoint_write) begin
        kp_index <= count[7:0];
      end
    end
  end

  reg [26:0] keypoint_place;

  always @(posedge datapath_clk) begin
    if (keypoint_write) begin
      kp_word0 <= {along_bits, below_bits, above_bits};
      keypoint_place <= {candidate_value, newest_y - 9'd3, newest_x - 10'd5};
    end
  end

  assign kp_word1 = {5'd0, keypoint_place};

endmodule
