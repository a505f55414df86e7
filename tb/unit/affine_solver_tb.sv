`timescale 1ns/1ps

module affine_solver_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [9:0] frame_x [0:2];
  logic [8:0] frame_y [0:2];
  logic [9:0] map_x [0:2];
  logic [8:0] map_y [0:2];

  wire [23:0] coefficient_a;
  wire [23:0] coefficient_b;
  wire [23:0] coefficient_c;
  wire [23:0] coefficient_d;
  wire [23:0] coefficient_e;
  wire [23:0] coefficient_f;
  wire        degenerate;
  wire        busy;

  always #6.25 clk = ~clk;

  affine_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .frame_x0(frame_x[0]),
    .frame_y0(frame_y[0]),
    .map_x0(map_x[0]),
    .map_y0(map_y[0]),
    .frame_x1(frame_x[1]),
    .frame_y1(frame_y[1]),
    .map_x1(map_x[1]),
    .map_y1(map_y[1]),
    .frame_x2(frame_x[2]),
    .frame_y2(frame_y[2]),
    .map_x2(map_x[2]),
    .map_y2(map_y[2]),
    .coefficient_a(coefficient_a),
    .coefficient_b(coefficient_b),
    .coefficient_c(coefficient_c),
    .coefficient_d(coefficient_d),
    .coefficient_e(coefficient_e),
    .coefficient_f(coefficient_f),
    .degenerate(degenerate),
    .busy(busy)
  );

  // the specification's formulas
  longint expected [0:5];
  bit     expected_degenerate;

  function automatic longint divide(longint numerator, longint divisor);
    longint magnitude;
    begin
      magnitude = ((numerator < 0 ? -numerator : numerator) <<< 22) / (divisor < 0 ? -divisor : divisor);
      divide = ((numerator < 0) != (divisor < 0)) ? -magnitude : magnitude;
    end
  endfunction

  task automatic reference;
    longint x0, y0, u0, v0;
    longint dx1, dy1, dx2, dy2, du1, du2, dv1, dv2, det;
    integer index;
    begin
      x0 = frame_x[0];
      y0 = frame_y[0];
      u0 = map_x[0];
      v0 = map_y[0];
      dx1 = longint'(frame_x[1]) - x0;
      dy1 = longint'(frame_y[1]) - y0;
      dx2 = longint'(frame_x[2]) - x0;
      dy2 = longint'(frame_y[2]) - y0;
      du1 = longint'(map_x[1]) - u0;
      du2 = longint'(map_x[2]) - u0;
      dv1 = longint'(map_y[1]) - v0;
      dv2 = longint'(map_y[2]) - v0;
      det = dx1 * dy2 - dx2 * dy1;
      expected_degenerate = (det == 0);
      if (det != 0) begin
        expected[0] = divide(du1 * dy2 - du2 * dy1, det);
        expected[1] = divide(dx1 * du2 - dx2 * du1, det);
        expected[3] = divide(dv1 * dy2 - dv2 * dy1, det);
        expected[4] = divide(dx1 * dv2 - dx2 * dv1, det);
        expected[2] = ((u0 <<< 22) - expected[0] * x0 - expected[1] * y0 + 1024) >>> 11;
        expected[5] = ((v0 <<< 22) - expected[3] * x0 - expected[4] * y0 + 1024) >>> 11;
        for (index = 0; index < 6; index = index + 1)
          if (expected[index] < -longint'(1 << 23) || expected[index] > longint'((1 << 23) - 1))
            expected_degenerate = 1'b1;
      end
    end
  endtask

  integer cases = 0;
  integer errors = 0;
  integer valid_cases = 0;
  integer longest = 0;

  function automatic longint widen(logic [23:0] value);
    widen = longint'($signed(value));
  endfunction

  task automatic solve_case(input integer x0, y0, u0, v0, x1, y1, u1, v1, x2, y2, u2, v2);
    integer cycles;
    longint got [0:5];
    integer index;
    bit wrong;
    begin
      frame_x[0] = x0;
      frame_y[0] = y0;
      map_x[0] = u0;
      map_y[0] = v0;
      frame_x[1] = x1;
      frame_y[1] = y1;
      map_x[1] = u1;
      map_y[1] = v1;
      frame_x[2] = x2;
      frame_y[2] = y2;
      map_x[2] = u2;
      map_y[2] = v2;
      reference();
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (busy) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (cycles > longest)
        longest = cycles;
      got[0] = widen(coefficient_a);
      got[1] = widen(coefficient_b);
      got[2] = widen(coefficient_c);
      got[3] = widen(coefficient_d);
      got[4] = widen(coefficient_e);
      got[5] = widen(coefficient_f);
      wrong = (degenerate != expected_degenerate);
      if (!expected_degenerate) begin
        valid_cases = valid_cases + 1;
        for (index = 0; index < 6; index = index + 1)
          if (got[index] != expected[index])
            wrong = 1'b1;
      end
      cases = cases + 1;
      if (wrong) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("MISMATCH (%0d,%0d)->(%0d,%0d) (%0d,%0d)->(%0d,%0d) (%0d,%0d)->(%0d,%0d): got %0d %0d %0d %0d %0d %0d degenerate %0d, expected %0d %0d %0d %0d %0d %0d degenerate %0d",
                   x0, y0, u0, v0, x1, y1, u1, v1, x2, y2, u2, v2,
                   got[0], got[1], got[2], got[3], got[4], got[5], degenerate,
                   expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected_degenerate);
      end
      $display("SOLVE %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               x0, y0, u0, v0, x1, y1, u1, v1, x2, y2, u2, v2,
               got[0], got[1], got[2], got[3], got[4], got[5], degenerate);
    end
  endtask

  // a frame triple mapped by a random affine transform, clipped to the map
  task automatic fitted_case(input integer spread);
    integer x [0:2];
    integer y [0:2];
    integer u [0:2];
    integer v [0:2];
    real a, b, c, d, e, f;
    integer index;
    begin
      a = ($urandom_range(0, 4000) - 2000) / 1000.0 * spread / 4.0;
      b = ($urandom_range(0, 4000) - 2000) / 1000.0 * spread / 4.0;
      d = ($urandom_range(0, 4000) - 2000) / 1000.0 * spread / 4.0;
      e = ($urandom_range(0, 4000) - 2000) / 1000.0 * spread / 4.0;
      c = $urandom_range(0, 1023);
      f = $urandom_range(0, 511);
      for (index = 0; index < 3; index = index + 1) begin
        x[index] = $urandom_range(0, 1023);
        y[index] = $urandom_range(0, 511);
        u[index] = $rtoi(a * (x[index] - 512) + b * (y[index] - 256) + c) + $urandom_range(0, 4) - 2;
        v[index] = $rtoi(d * (x[index] - 512) + e * (y[index] - 256) + f) + $urandom_range(0, 4) - 2;
        u[index] = (u[index] < 0) ? 0 : (u[index] > 1023) ? 1023 : u[index];
        v[index] = (v[index] < 0) ? 0 : (v[index] > 511) ? 511 : v[index];
      end
      solve_case(x[0], y[0], u[0], v[0], x[1], y[1], u[1], v[1], x[2], y[2], u[2], v[2]);
    end
  endtask

  integer round;

  initial begin
    frame_x[0] = 0;
    frame_y[0] = 0;
    map_x[0] = 0;
    map_y[0] = 0;
    frame_x[1] = 0;
    frame_y[1] = 0;
    map_x[1] = 0;
    map_y[1] = 0;
    frame_x[2] = 0;
    frame_y[2] = 0;
    map_x[2] = 0;
    map_y[2] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // collinear frame points: zero determinant
    solve_case(100, 100, 120, 90, 200, 200, 230, 180, 300, 300, 340, 270);
    solve_case(5, 7, 5, 7, 5, 7, 9, 9, 600, 400, 600, 400);

    // one outlier gives b = -8.0
    solve_case(200, 100, 200, 100, 800, 120, 800, 120, 500, 160, 100, 400);

    // a = 2.0 exactly, one step past the format
    solve_case(100, 100, 110, 105, 101, 100, 112, 105, 300, 101, 320, 300);

    // a = -2.0 fits, and the identity and its mirror
    solve_case(10, 10, 500, 20, 11, 10, 498, 20, 10, 11, 500, 21);
    solve_case(0, 0, 0, 0, 1023, 0, 1023, 0, 0, 511, 0, 511);
    solve_case(0, 0, 1023, 511, 1023, 0, 0, 511, 0, 511, 1023, 0);
    solve_case(1023, 511, 0, 0, 0, 0, 1023, 511, 1023, 0, 0, 511);

    // largest determinant and magnitudes near the limits
    solve_case(0, 0, 0, 0, 1023, 0, 1023, 511, 0, 511, 0, 511);
    solve_case(0, 511, 1023, 0, 1023, 0, 0, 511, 1023, 511, 1023, 511);
    solve_case(512, 256, 512, 256, 513, 256, 514, 256, 512, 257, 512, 254);
    solve_case(512, 256, 512, 256, 513, 256, 510, 256, 512, 257, 512, 258);

    // random triples, most of them out of range
    for (round = 0; round < 1500; round = round + 1)
      solve_case($urandom_range(0, 1023), $urandom_range(0, 511), $urandom_range(0, 1023), $urandom_range(0, 511),
                 $urandom_range(0, 1023), $urandom_range(0, 511), $urandom_range(0, 1023), $urandom_range(0, 511),
                 $urandom_range(0, 1023), $urandom_range(0, 511), $urandom_range(0, 1023), $urandom_range(0, 511));

    // random triples close to an affine map
    for (round = 0; round < 1500; round = round + 1)
      fitted_case($urandom_range(1, 4));

    // close together, so that the quotients are large
    for (round = 0; round < 500; round = round + 1)
      solve_case(500 + $urandom_range(0, 4), 200 + $urandom_range(0, 4), 500 + $urandom_range(0, 8), 200 + $urandom_range(0, 8),
                 500 + $urandom_range(0, 4), 200 + $urandom_range(0, 4), 500 + $urandom_range(0, 8), 200 + $urandom_range(0, 8),
                 500 + $urandom_range(0, 4), 200 + $urandom_range(0, 4), 500 + $urandom_range(0, 8), 200 + $urandom_range(0, 8));

    $display("affine_solver: %0d cases, %0d within range, %0d mismatches, longest solve %0d cycles",
             cases, valid_cases, errors, longest);
    if (errors == 0 && longest <= 120)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
