module booth_multiplier_tb;

  integer errors = 0;
  integer checks = 0;

  // small widths, every input pair
  reg  [5:0]  small_a;
  reg  [5:0]  small_b;
  reg  [6:0]  odd_a;
  reg  [4:0]  odd_b;
  reg  [7:0]  wide_a;
  reg  [2:0]  narrow_b;
  reg  [3:0]  tiny_a;
  reg         tiny_b;

  wire [11:0] signed_sum;
  wire [11:0] signed_carry;
  wire [12:0] unsigned_sum;
  wire [12:0] unsigned_carry;
  wire [11:0] odd_sum;
  wire [11:0] odd_carry;
  wire [13:0] narrow_sum;
  wire [13:0] narrow_carry;
  wire [5:0]  tiny_sum;
  wire [5:0]  tiny_carry;

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(6), .MULTIPLIER_WIDTH(6), .MULTIPLIER_SIGNED(1),
    .OUTPUT_WIDTH(12), .FINAL_ADDER(0)
  ) u_signed (.multiplicand(small_a), .multiplier(small_b), .sum(signed_sum), .carry(signed_carry));

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(6), .MULTIPLIER_WIDTH(6), .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(13), .FINAL_ADDER(1)
  ) u_unsigned (.multiplicand(small_a), .multiplier(small_b), .sum(unsigned_sum), .carry(unsigned_carry));

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(7), .MULTIPLIER_WIDTH(5), .MULTIPLIER_SIGNED(1),
    .OUTPUT_WIDTH(12), .FINAL_ADDER(1)
  ) u_odd (.multiplicand(odd_a), .multiplier(odd_b), .sum(odd_sum), .carry(odd_carry));

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(3), .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(14), .FINAL_ADDER(0)
  ) u_narrow (.multiplicand(wide_a), .multiplier(narrow_b), .sum(narrow_sum), .carry(narrow_carry));

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(4), .MULTIPLIER_WIDTH(1), .MULTIPLIER_SIGNED(1),
    .OUTPUT_WIDTH(6), .FINAL_ADDER(0)
  ) u_tiny (.multiplicand(tiny_a), .multiplier(tiny_b), .sum(tiny_sum), .carry(tiny_carry));

  // the widths of the design
  reg  [23:0] coefficient;
  reg  [9:0]  position_x;
  reg  [8:0]  position_y;
  reg  [10:0] difference;

  wire [35:0] x_sum;
  wire [35:0] x_carry;
  wire [35:0] y_sum;
  wire [35:0] y_carry;
  wire [34:0] solver_sum;
  wire [34:0] solver_carry;

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24), .MULTIPLIER_WIDTH(10), .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(36), .FINAL_ADDER(0)
  ) u_lane_x (.multiplicand(coefficient), .multiplier(position_x), .sum(x_sum), .carry(x_carry));

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24), .MULTIPLIER_WIDTH(9), .MULTIPLIER_SIGNED(0),
    .OUTPUT_WIDTH(36), .FINAL_ADDER(0)
  ) u_lane_y (.multiplicand(coefficient), .multiplier(position_y), .sum(y_sum), .carry(y_carry));

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(24), .MULTIPLIER_WIDTH(11), .MULTIPLIER_SIGNED(1),
    .OUTPUT_WIDTH(35), .FINAL_ADDER(1)
  ) u_solver (.multiplicand(coefficient), .multiplier(difference), .sum(solver_sum), .carry(solver_carry));

  task automatic check(input string name, input longint got, input longint expected, input integer width);
    longint mask;
    begin
      mask = (longint'(1) << width) - 1;
      checks = checks + 1;
      if ((got & mask) != (expected & mask)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("MISMATCH %s: got %0h expected %0h", name, got & mask, expected & mask);
      end
    end
  endtask

  task automatic check_design_widths;
    longint a;
    begin
      #1;
      a = longint'($signed(coefficient));
      check("lane x", longint'(x_sum) + longint'(x_carry), a * longint'(position_x), 36);
      check("lane y", longint'(y_sum) + longint'(y_carry), a * longint'(position_y), 36);
      check("solver", longint'(solver_sum), a * longint'($signed(difference)), 35);
      check("solver carry", longint'(solver_carry), 0, 35);
    end
  endtask

  integer i;
  integer j;
  integer k;

  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      for (j = 0; j < 64; j = j + 1) begin
        small_a = i;
        small_b = j;
        #1;
        check("6x6 signed", longint'(signed_sum) + longint'(signed_carry),
              longint'($signed(small_a)) * longint'($signed(small_b)), 12);
        check("6x6 unsigned", longint'(unsigned_sum),
              longint'($signed(small_a)) * longint'(small_b), 13);
        check("6x6 unsigned carry", longint'(unsigned_carry), 0, 13);
      end
    end

    for (i = 0; i < 128; i = i + 1) begin
      for (j = 0; j < 32; j = j + 1) begin
        odd_a = i;
        odd_b = j;
        #1;
        check("7x5 signed", longint'(odd_sum), longint'($signed(odd_a)) * longint'($signed(odd_b)), 12);
      end
    end

    for (i = 0; i < 256; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        wide_a = i;
        narrow_b = j;
        #1;
        check("8x3 unsigned", longint'(narrow_sum) + longint'(narrow_carry),
              longint'($signed(wide_a)) * longint'(narrow_b), 14);
      end
    end

    for (i = 0; i < 16; i = i + 1) begin
      for (j = 0; j < 2; j = j + 1) begin
        tiny_a = i;
        tiny_b = j;
        #1;
        check("4x1 signed", longint'(tiny_sum) + longint'(tiny_carry),
              longint'($signed(tiny_a)) * longint'($signed(tiny_b)), 6);
      end
    end

    // extremes of the design widths
    for (i = 0; i < 6; i = i + 1) begin
      for (j = 0; j < 6; j = j + 1) begin
        case (i)
          0: coefficient = 24'h800000;
          1: coefficient = 24'h7fffff;
          2: coefficient = 24'h000000;
          3: coefficient = 24'hffffff;
          4: coefficient = 24'h400000;
          default: coefficient = 24'h000001;
        endcase
        case (j)
          0: begin position_x = 10'h3ff; position_y = 9'h1ff; difference = 11'h400; end
          1: begin position_x = 10'h000; position_y = 9'h000; difference = 11'h3ff; end
          2: begin position_x = 10'h200; position_y = 9'h100; difference = 11'h7ff; end
          3: begin position_x = 10'h001; position_y = 9'h001; difference = 11'h001; end
          4: begin position_x = 10'h155; position_y = 9'h0aa; difference = 11'h555; end
          default: begin position_x = 10'h2aa; position_y = 9'h155; difference = 11'h2aa; end
        endcase
        check_design_widths();
      end
    end

    for (k = 0; k < 200000; k = k + 1) begin
      coefficient = $urandom;
      position_x = $urandom;
      position_y = $urandom;
      difference = $urandom;
      check_design_widths();
    end

    $display("booth_multiplier: %0d checks, %0d mismatches", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
