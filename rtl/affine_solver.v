module affine_solver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [9:0]  frame_x0,
  input  wire [8:0]  frame_y0,
  input  wire [9:0]  map_x0,
  input  wire [8:0]  map_y0,
  input  wire [9:0]  frame_x1,
  input  wire [8:0]  frame_y1,
  input  wire [9:0]  map_x1,
  input  wire [8:0]  map_y1,
  input  wire [9:0]  frame_x2,
  input  wire [8:0]  frame_y2,
  input  wire [9:0]  map_x2,
  input  wire [8:0]  map_y2,
  output reg  [23:0] coefficient_a,
  output reg  [23:0] coefficient_b,
  output reg  [23:0] coefficient_c,
  output reg  [23:0] coefficient_d,
  output reg  [23:0] coefficient_e,
  output reg  [23:0] coefficient_f,
  output reg         degenerate,
  output wire        busy
);

  // schedule, in steps after start
  localparam [6:0] LOAD_DETERMINANT = 7'd5;
  localparam [6:0] DIVIDE_A = 7'd7;
  localparam [6:0] DIVIDE_B = 7'd32;
  localparam [6:0] DIVIDE_D = 7'd57;
  localparam [6:0] DIVIDE_E = 7'd82;
  localparam [6:0] QUOTIENT_E = 7'd107;
  localparam [6:0] LOAD_C = 7'd62;
  localparam [6:0] LOAD_F = 7'd111;

  reg  [6:0] step;

  assign busy = (step != 7'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
    end else begin
      if (start)
        step <= 7'd1;
      else if (step == LOAD_F)
        step <= 7'd0;
      else if (step != 7'd0)
        step <= step + 7'd1;
    end
  end

  // differences and base point
  reg signed [10:0] dx1;
  reg signed [10:0] dy1;
  reg signed [10:0] dx2;
  reg signed [10:0] dy2;
  reg signed [10:0] du1;
  reg signed [10:0] dv1;
  reg signed [10:0] du2;
  reg signed [10:0] dv2;
  reg        [9:0]  base_x;
  reg        [8:0]  base_y;
  reg        [9:0]  base_u;
  reg        [8:0]  base_v;

  always @(posedge clk) begin
    if (start) begin
      dx1 <= {1'b0, frame_x1} - {1'b0, frame_x0};
      dy1 <= {2'b00, frame_y1} - {2'b00, frame_y0};
      dx2 <= {1'b0, frame_x2} - {1'b0, frame_x0};
      dy2 <= {2'b00, frame_y2} - {2'b00, frame_y0};
      du1 <= {1'b0, map_x1} - {1'b0, map_x0};
      dv1 <= {2'b00, map_y1} - {2'b00, map_y0};
      du2 <= {1'b0, map_x2} - {1'b0, map_x0};
      dv2 <= {2'b00, map_y2} - {2'b00, map_y0};
      base_x <= frame_x0;
      base_y <= frame_y0;
      base_u <= map_x0;
      base_v <= map_y0;
    end
  end

  // multiplier operands
  // det = dx1 dy2 - dx2 dy1, na = du1 dy2 - du2 dy1, nb = dx1 du2 - dx2 du1,
  // nd = dv1 dy2 - dv2 dy1, ne = dx1 dv2 - dx2 dv1, each numerator made just
  // before its division; then a x0 + b y0 for c and d x0 + e y0 for f.
  reg [23:0] wide_next;
  reg [10:0] narrow_next;

  always @(*) begin
    case (step)
      7'd1: begin
        wide_next = {{13{dx1[10]}}, dx1};
        narrow_next = dy2;
      end
      7'd2: begin
        wide_next = {{13{dx2[10]}}, dx2};
        narrow_next = dy1;
      end
      7'd3: begin
        wide_next = {{13{du1[10]}}, du1};
        narrow_next = dy2;
      end
      7'd4: begin
        wide_next = {{13{du2[10]}}, du2};
        narrow_next = dy1;
      end
      7'd28: begin
        wide_next = {{13{dx1[10]}}, dx1};
        narrow_next = du2;
      end
      7'd29: begin
        wide_next = {{13{dx2[10]}}, dx2};
        narrow_next = du1;
      end
      7'd53: begin
        wide_next = {{13{dv1[10]}}, dv1};
        narrow_next = dy2;
      end
      7'd54: begin
        wide_next = {{13{dv2[10]}}, dv2};
        narrow_next = dy1;
      end
      7'd58: begin
        wide_next = coefficient_a;
        narrow_next = {1'b0, base_x};
      end
      7'd59: begin
        wide_next = coefficient_b;
        narrow_next = {2'b00, base_y};
      end
      7'd78: begin
        wide_next = {{13{dx1[10]}}, dx1};
        narrow_next = dv2;
      end
      7'd79: begin
        wide_next = {{13{dx2[10]}}, dx2};
        narrow_next = dv1;
      end
      7'd83: begin
        wide_next = coefficient_d;
        narrow_next = {1'b0, base_x};
      end
      7'd108: begin
        wide_next = coefficient_e;
        narrow_next = {2'b00, base_y};
      end
      default: begin
        wide_next = 24'd0;
        narrow_next = 11'd0;
      end
    endcase
  end

  reg  [23:0] wide_operand;
  reg  [10:0] narrow_operand;
  wire [34:0] product_sum;
  reg  [34:0] product;

  always @(posedge clk) begin
    wide_operand <= wide_next;
    narrow_operand <= narrow_next;
    product <= product_sum;
  end

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(11),
    .MULTIPLIER_SIGNED(1),
    .OUTPUT_WIDTH(35),
    .FINAL_ADDER(1)
  ) u_multiplier (
    .multiplicand(wide_operand),
    .multiplier(narrow_operand),
    .sum(product_sum),
    .carry()
  );

  // accumulator, two steps after each operand pair
  // c and f start from u0 2^22 + 2^10 and v0 2^22 + 2^10, so that bits 34:11
  // of the result are rnd(u0 2^22 - a x0 - b y0) and its f counterpart.
  reg  [34:0] accumulator;
  wire [34:0] offset_u = {3'b000, base_u, 11'b0, 1'b1, 10'b0};
  wire [34:0] offset_v = {4'b0000, base_v, 11'b0, 1'b1, 10'b0};

  reg take_product;
  reg take_difference;
  reg [34:0] minuend;

  always @(*) begin
    take_product = 1'b0;
    take_difference = 1'b0;
    minuend = accumulator;
    case (step)
      7'd3, 7'd5, 7'd30, 7'd55, 7'd80:
        take_product = 1'b1;
      7'd4, 7'd6, 7'd31, 7'd56, 7'd61, 7'd81, 7'd110:
        take_difference = 1'b1;
      7'd60: begin
        take_difference = 1'b1;
        minuend = offset_u;
      end
      7'd85: begin
        take_difference = 1'b1;
        minuend = offset_v;
      end
      default: ;
    endcase
  end

  always @(posedge clk) begin
    if (take_product)
      accumulator <= product;
    else if (take_difference)
      accumulator <= minuend - product;
  end

  // determinant, kept as sign and magnitude; |det| < 2^20
  reg        determinant_negative;
  reg [19:0] determinant;

  wire [19:0] accumulator_low = accumulator[19:0];
  wire [19:0] determinant_magnitude = accumulator[34] ? (20'd0 - accumulator_low) : accumulator_low;

  always @(posedge clk) begin
    if (step == LOAD_DETERMINANT) begin
      determinant_negative <= accumulator[34];
      determinant <= determinant_magnitude;
    end
  end

  // restoring division of |n| 2^22 by |det|, one quotient bit a step
  // |n| >= 4 |det| would give a quotient of 2^24 or more, so it is flagged at
  // the load and the 24 bits that follow cannot wrap.
  wire division_load = (step == DIVIDE_A) | (step == DIVIDE_B) | (step == DIVIDE_D) | (step == DIVIDE_E);
  wire division_end = (step == DIVIDE_B) | (step == DIVIDE_D) | (step == DIVIDE_E) | (step == QUOTIENT_E);

  wire [21:0] numerator_low = accumulator[21:0];
  wire [21:0] numerator_magnitude = accumulator[34] ? (22'd0 - numerator_low) : numerator_low;

  reg        quotient_negative;
  reg        quotient_fault;
  reg [19:0] remainder;
  reg [23:0] quotient;

  wire [20:0] trial = {remainder, quotient[23]};
  wire        trial_fits = trial >= {1'b0, determinant};
  wire [19:0] trial_rest = trial[19:0] - determinant;

  always @(posedge clk) begin
    if (division_load) begin
      quotient_negative <= accumulator[34] ^ determinant_negative;
      quotient_fault <= numerator_magnitude >= {determinant, 2'b00};
      remainder <= numerator_magnitude[21:2];
      quotient <= {numerator_magnitude[1:0], 22'd0};
    end else begin
      remainder <= trial_fits ? trial_rest : trial[19:0];
      quotient <= {quotient[22:0], trial_fits};
    end
  end

  // sign and range: -2^23 is the only magnitude of 2^23 that fits
  wire [23:0] quotient_signed = quotient_negative ? (24'd0 - quotient) : quotient;
  wire        quotient_overflow = quotient_fault | (quotient[23] & (~quotient_negative | (|quotient[22:0])));

  always @(posedge clk) begin
    if (step == DIVIDE_B)
      coefficient_a <= quotient_signed;
    if (step == DIVIDE_D)
      coefficient_b <= quotient_signed;
    if (step == DIVIDE_E)
      coefficient_d <= quotient_signed;
    if (step == QUOTIENT_E)
      coefficient_e <= quotient_signed;
    if (step == LOAD_C)
      coefficient_c <= accumulator[34:11];
    if (step == LOAD_F)
      coefficient_f <= accumulator[34:11];
  end

  // A zero determinant fails the first range check of every division, so it
  // needs no test of its own. c and f are built from the 24-bit a, b, d and e
  // and stay within 4,091 pixels, so they cannot leave their format.
  always @(posedge clk) begin
    if (start)
      degenerate <= 1'b0;
    else if (division_end & quotient_overflow)
      degenerate <= 1'b1;
  end

endmodule
