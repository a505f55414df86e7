module verify_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        issue,
  input  wire        entry_matched,
  input  wire [9:0]  map_x,
  input  wire [8:0]  map_y,
  input  wire [9:0]  frame_x,
  input  wire [8:0]  frame_y,
  input  wire [23:0] coefficient_a,
  input  wire [23:0] coefficient_b,
  input  wire [23:0] coefficient_c,
  input  wire [23:0] coefficient_d,
  input  wire [23:0] coefficient_e,
  input  wire [23:0] coefficient_f,
  input  wire [7:0]  tolerance,
  input  wire        count_clear,
  output reg  [7:0]  inliers
);

  // carries of the columns below bit 35
  function [34:0] majority;
    input [34:0] first;
    input [34:0] second;
    input [34:0] third;
    begin
      majority = (first & second) | (first & third) | (second & third);
    end
  endfunction

  // read in flight: SRAM input register, then capture register at the pins
  reg issue_sram;
  reg issue_capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_sram <= 1'b0;
      issue_capture <= 1'b0;
    end else begin
      issue_sram <= issue;
      issue_capture <= issue_sram;
    end
  end

  // transport from the edge channel
  reg       transport_valid;
  reg       transport_matched;
  reg [9:0] transport_map_x;
  reg [8:0] transport_map_y;
  reg [9:0] transport_frame_x;
  reg [8:0] transport_frame_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      transport_valid <= 1'b0;
    else
      transport_valid <= issue_capture;
  end

  always @(posedge clk) begin
    transport_matched <= entry_matched;
    transport_map_x <= map_x;
    transport_map_y <= map_y;
    transport_frame_x <= frame_x;
    transport_frame_y <= frame_y;
  end

  // booth recoding and compression
  // Each multiplier leaves its product as a carry-save pair, and a 4:2
  // compressor joins the pairs of a x and b y (and of d x and e y), so the
  // stage ends on one pair for each axis.
  wire [35:0] ax_sum;
  wire [35:0] ax_carry;
  wire [35:0] by_sum;
  wire [35:0] by_carry;
  wire [35:0] dx_sum;
  wire [35:0] dx_carry;
  wire [35:0] ey_sum;
  wire [35:0] ey_carry;

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(10),
    .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(36),
    .FINAL_ADDER(0)
  ) u_ax (
    .multiplicand(coefficient_a),
    .multiplier(transport_frame_x),
    .sum(ax_sum),
    .carry(ax_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(9),
    .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(36),
    .FINAL_ADDER(0)
  ) u_by (
    .multiplicand(coefficient_b),
    .multiplier(transport_frame_y),
    .sum(by_sum),
    .carry(by_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(10),
    .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(36),
    .FINAL_ADDER(0)
  ) u_dx (
    .multiplicand(coefficient_d),
    .multiplier(transport_frame_x),
    .sum(dx_sum),
    .carry(dx_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(9),
    .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(36),
    .FINAL_ADDER(0)
  ) u_ey (
    .multiplicand(coefficient_e),
    .multiplier(transport_frame_y),
    .sum(ey_sum),
    .carry(ey_carry)
  );

  // the two products of each axis merged into one carry-save pair
  wire [35:0] x_across = {majority(ax_sum[34:0], ax_carry[34:0], by_sum[34:0]), 1'b0};
  wire [35:0] x_first = ax_sum ^ ax_carry ^ by_sum;
  wire [35:0] x_sum = x_first ^ by_carry ^ x_across;
  wire [35:0] x_carry = {majority(x_first[34:0], by_carry[34:0], x_across[34:0]), 1'b0};

  wire [35:0] y_across = {majority(dx_sum[34:0], dx_carry[34:0], ey_sum[34:0]), 1'b0};
  wire [35:0] y_first = dx_sum ^ dx_carry ^ ey_sum;
  wire [35:0] y_sum = y_first ^ ey_carry ^ y_across;
  wire [35:0] y_carry = {majority(y_first[34:0], ey_carry[34:0], y_across[34:0]), 1'b0};

  reg        product_valid;
  reg        product_matched;
  reg [9:0]  product_map_x;
  reg [8:0]  product_map_y;
  reg [35:0] x_sum_q;
  reg [35:0] x_carry_q;
  reg [35:0] y_sum_q;
  reg [35:0] y_carry_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= transport_valid;
  end

  always @(posedge clk) begin
    product_matched <= transport_matched;
    product_map_x <= transport_map_x;
    product_map_y <= transport_map_y;
    x_sum_q <= x_sum;
    x_carry_q <= x_carry;
    y_sum_q <= y_sum;
    y_carry_q <= y_carry;
  end

  // final add
  // Both translations enter as the row {c, 1, 10'b0}: c is in units of 2^-11
  // and the 1 at bit 10 is the rounding half, which together give
  // floor((a x + b y + 2^10) / 2^11) + c in bits 35:11.
  wire [35:0] offset_x = {coefficient_c[23], coefficient_c, 1'b1, 10'b0};
  wire [35:0] offset_y = {coefficient_f[23], coefficient_f, 1'b1, 10'b0};

  wire [35:0] x_last_sum = x_sum_q ^ x_carry_q ^ offset_x;
  wire [35:0] x_last_carry = {majority(x_sum_q[34:0], x_carry_q[34:0], offset_x[34:0]), 1'b0};
  wire [35:0] x_total = x_last_sum + x_last_carry;

  wire [35:0] y_last_sum = y_sum_q ^ y_carry_q ^ offset_y;
  wire [35:0] y_last_carry = {majority(y_sum_q[34:0], y_carry_q[34:0], offset_y[34:0]), 1'b0};
  wire [35:0] y_total = y_last_sum + y_last_carry;

  reg        counting;
  reg        sum_matched;
  reg [9:0]  sum_map_x;
  reg [8:0]  sum_map_y;
  reg [24:0] predicted_x;
  reg [24:0] predicted_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      counting <= 1'b0;
    else
      counting <= product_valid;
  end

  always @(posedge clk) begin
    sum_matched <= product_matched;
    sum_map_x <= product_map_x;
    sum_map_y <= product_map_y;
    predicted_x <= x_total[35:11];
    predicted_y <= y_total[35:11];
  end

  // compare and count
  // The window is u - TOL to u + TOL whole pixels. Its low end can be
  // negative and its high end needs all 11 bits, so each is widened by its
  // own kind before the signed compare.
  wire [10:0] low_x = {1'b0, sum_map_x} - {3'b000, tolerance};
  wire [10:0] high_x = {1'b0, sum_map_x} + {3'b000, tolerance};
  wire [10:0] low_y = {2'b00, sum_map_y} - {3'b000, tolerance};
  wire [10:0] high_y = {2'b00, sum_map_y} + {3'b000, tolerance};

  wire signed [24:0] predicted_x_signed = predicted_x;
  wire signed [24:0] predicted_y_signed = predicted_y;
  wire signed [24:0] low_x_scaled = {{3{low_x[10]}}, low_x, 11'b0};
  wire signed [24:0] high_x_scaled = {3'b000, high_x, 11'b0};
  wire signed [24:0] low_y_scaled = {{3{low_y[10]}}, low_y, 11'b0};
  wire signed [24:0] high_y_scaled = {3'b000, high_y, 11'b0};

  wire inside_x = (predicted_x_signed >= low_x_scaled) & (predicted_x_signed <= high_x_scaled);
  wire inside_y = (predicted_y_signed >= low_y_scaled) & (predicted_y_signed <= high_y_scaled);
  wire inlier = counting & sum_matched & inside_x & inside_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inliers <= 8'd0;
    else if (count_clear)
      inliers <= 8'd0;
    else if (inlier)
      inliers <= inliers + 8'd1;
  end

  // The counter takes an entry six clocks after its address register, one
  // inside the seven that the verify path is allowed. The check waits out
  // five clocks after a reset, which empties the pipeline.
  always @(posedge clk) begin
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)) begin
      read_reaches_counter: assert (counting == $past(issue, 5));
    end
  end

endmodule
