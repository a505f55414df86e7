module hessian (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        datapath_enable,
  input  wire        column_valid,
  input  wire [39:0] column_pixels,
  input  wire [3:0]  column_tag,
  output wire        vessel_valid,
  output reg  [7:0]  vessel,
  output reg  [2:0]  vessel_pairs,
  output wire [3:0]  vessel_tag
);

  wire datapath_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // valid and markers, one stage per datapath stage

  reg [5:0] valid;
  reg [3:0] tag [0:5];

  integer stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
      for (stage = 0; stage < 6; stage = stage + 1) begin
        tag[stage] <= 4'd0;
      end
    end else begin
      valid <= {valid[4:0], column_valid};
      tag[0] <= column_tag;
      for (stage = 1; stage < 6; stage = stage + 1) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  assign vessel_valid = valid[5];
  assign vessel_tag = tag[5];

  // column register; rows y-4 (top) to y

  reg [7:0] top;
  reg [7:0] upper;
  reg [7:0] centre;
  reg [7:0] lower;
  reg [7:0] bottom;

  always @(posedge datapath_clk) begin
    if (column_valid) begin
      top <= column_pixels[7:0];
      upper <= column_pixels[15:8];
      centre <= column_pixels[23:16];
      lower <= column_pixels[31:24];
      bottom <= column_pixels[39:32];
    end
  end

  // column sums: binomial smoothing, second difference, odd difference

  wire [11:0] smooth = {4'd0, top} + {4'd0, bottom} + {2'd0, upper, 2'd0} + {2'd0, lower, 2'd0}
                     + {2'd0, centre, 2'd0} + {3'd0, centre, 1'b0};
  wire [9:0]  second = {2'd0, top} + {2'd0, bottom} - {1'b0, centre, 1'b0};
  wire [9:0]  odd    = {2'd0, lower} + {2'd0, bottom} - {2'd0, top} - {2'd0, upper};

  // window of five columns, index 0 newest

  reg [11:0] smooth_window [0:4];
  reg [9:0]  second_window [0:4];
  reg [9:0]  odd_window [0:4];
  reg [7:0]  previous_upper;

  always @(posedge datapath_clk) begin
    if (valid[0]) begin
      smooth_window[0] <= smooth;
      second_window[0] <= second;
      odd_window[0] <= odd;
      for (stage = 1; stage < 5; stage = stage + 1) begin
        smooth_window[stage] <= smooth_window[stage - 1];
        second_window[stage] <= second_window[stage - 1];
        odd_window[stage] <= odd_window[stage - 1];
      end
      previous_upper <= upper;
    end
  end

  // descriptor comparisons of this column, rows y-4 to y-2 around row y-3
  reg [2:0] pairs [1:4];

  always @(posedge datapath_clk) begin
    pairs[1] <= {previous_upper > upper, upper > centre, upper > top};
    for (stage = 2; stage < 5; stage = stage + 1) begin
      pairs[stage] <= pairs[stage - 1];
    end
  end

  // second derivatives and trace

  wire signed [13:0] s0 = $signed({2'b00, smooth_window[0]});
  wire signed [13:0] s2 = $signed({2'b00, smooth_window[2]});
  wire signed [13:0] s4 = $signed({2'b00, smooth_window[4]});
  wire signed [13:0] e0 = {{4{second_window[0][9]}}, second_window[0]};
  wire signed [13:0] e1 = {{4{second_window[1][9]}}, second_window[1]};
  wire signed [13:0] e2 = {{4{second_window[2][9]}}, second_window[2]};
  wire signed [13:0] e3 = {{4{second_window[3][9]}}, second_window[3]};
  wire signed [13:0] e4 = {{4{second_window[4][9]}}, second_window[4]};
  wire signed [11:0] f0 = {{2{odd_window[0][9]}}, odd_window[0]};
  wire signed [11:0] f1 = {{2{odd_window[1][9]}}, odd_window[1]};
  wire signed [11:0] f3 = {{2{odd_window[3][9]}}, odd_window[3]};
  wire signed [11:0] f4 = {{2{odd_window[4][9]}}, odd_window[4]};

  reg signed [13:0] dxx;
  reg signed [13:0] dyy;
  reg        [12:0] half_trace;
  reg signed [11:0] half_dxy;

  // the trace is always even (both second derivatives have the parity of the
  // four corner pixels), so half of it is kept; 13 bits hold it when positive
  wire [13:0] trace = s0 + s4 - (s2 <<< 1) + e0 + e4 + (e1 <<< 2) + (e3 <<< 2) + (e2 <<< 2) + (e2 <<< 1);

  always @(posedge datapath_clk) begin
    dxx <= s0 + s4 - (s2 <<< 1);
    dyy <= e0 + e4 + (e1 <<< 2) + (e3 <<< 2) + (e2 <<< 2) + (e2 <<< 1);
    half_trace <= trace[13:1];
    half_dxy <= f0 + f1 - f3 - f4;
  end

  // partial products; a positive response needs dxx >= 0 and dyy >= 0
  // (with either at 0, det <= 0), so the products take them unsigned. Bit 1
  // of a square is always 0 and is not stored, nor are the two bits that
  // floor(tr * tr / 16) drops. The high part of half_dxy^2 is never
  // negative, because both factors share a sign
  reg               positive;
  reg        [19:0] product_low;
  reg        [18:0] product_high;
  reg signed [17:0] square_low;
  reg        [16:0] square_high;
  reg        [17:0] trace_low;
  reg        [18:0] trace_high;


  wire signed [18:0] square_low_full = half_dxy * $signed({1'b0, half_dxy[5:0]});
  wire signed [17:0] square_high_full = half_dxy * $signed(half_dxy[11:6]);
  wire        [19:0] trace_low_full = half_trace * half_trace[6:0];

  always @(posedge datapath_clk) begin
    positive <= ~dxx[13] & ~dyy[13];
    product_low <= dxx[12:0] * dyy[6:0];
    product_high <= dxx[12:0] * dyy[12:7];
    square_low <= {square_low_full[18:2], square_low_full[0]};
    square_high <= square_high_full[16:0];
    trace_low <= trace_low_full[19:2];
    trace_high <= half_trace * half_trace[12:7];
  end

  // response r = dxx dyy - dxy^2 - floor(tr^2 / 16), with dxy = 2 half_dxy
  // and floor(tr^2 / 16) = floor(half_trace^2 / 4)

  reg        positive_response;
  reg [27:10] response;

  wire [27:0] product = {8'd0, product_low} + {2'd0, product_high, 7'd0};
  wire [27:0] square_sum = {{7{square_low[17]}}, square_low[17:1], 1'b0, square_low[0], 2'b00}
                         + {3'd0, square_high, 8'd0};
  wire [27:0] quarter_trace_square = {10'd0, trace_low} + {4'd0, trace_high, 5'd0};
  wire [27:0] response_sum = product - square_sum - quarter_trace_square;

  always @(posedge datapath_clk) begin
    positive_response <= positive;
    response <= response_sum[27:10];
  end

  // vesselness, saturated to 8 bits

  always @(posedge datapath_clk) begin
    if (!positive_response || response[27]) begin
      vessel <= 8'd0;
    end else if (response[26:18] != 9'd0) begin
      vessel <= 8'd255;
    end else begin
      vessel <= response[17:10];
    end
    vessel_pairs <= pairs[4];
  end

endmodule
