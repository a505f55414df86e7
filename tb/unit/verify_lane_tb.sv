`timescale 1ns/1ps

module verify_lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        issue = 1'b0;
  logic        entry_matched = 1'b0;
  logic [9:0]  map_x = 10'd0;
  logic [8:0]  map_y = 9'd0;
  logic [9:0]  frame_x = 10'd0;
  logic [8:0]  frame_y = 9'd0;
  logic [23:0] coefficient [0:5];
  logic [7:0]  tolerance = 8'd2;
  logic        count_clear = 1'b0;
  wire  [7:0]  inliers;

  always #6.25 clk = ~clk;

  verify_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .entry_matched(entry_matched),
    .map_x(map_x),
    .map_y(map_y),
    .frame_x(frame_x),
    .frame_y(frame_y),
    .coefficient_a(coefficient[0]),
    .coefficient_b(coefficient[1]),
    .coefficient_c(coefficient[2]),
    .coefficient_d(coefficient[3]),
    .coefficient_e(coefficient[4]),
    .coefficient_f(coefficient[5]),
    .tolerance(tolerance),
    .count_clear(count_clear),
    .inliers(inliers)
  );

  // entries: matched, map x, map y, frame x, frame y
  logic       matched [0:127];
  logic [9:0] entry_u [0:127];
  logic [8:0] entry_v [0:127];
  logic [9:0] entry_x [0:127];
  logic [8:0] entry_y [0:127];

  function automatic longint widen(logic [23:0] value);
    widen = longint'($signed(value));
  endfunction

  function automatic longint predicted(integer n, integer axis);
    begin
      if (axis == 0)
        predicted = ((widen(coefficient[0]) * longint'(entry_x[n]) + widen(coefficient[1]) * longint'(entry_y[n]) + 1024) >>> 11)
                    + widen(coefficient[2]);
      else
        predicted = ((widen(coefficient[3]) * longint'(entry_x[n]) + widen(coefficient[4]) * longint'(entry_y[n]) + 1024) >>> 11)
                    + widen(coefficient[5]);
    end
  endfunction

  function automatic integer reference_count(integer entries);
    integer n;
    longint px;
    longint py;
    longint limit;
    begin
      reference_count = 0;
      limit = longint'(tolerance) <<< 11;
      for (n = 0; n < entries; n = n + 1) begin
        px = predicted(n, 0);
        py = predicted(n, 1);
        px = px - (longint'(entry_u[n]) <<< 11);
        py = py - (longint'(entry_v[n]) <<< 11);
        if (matched[n] && px <= limit && px >= -limit && py <= limit && py >= -limit)
          reference_count = reference_count + 1;
      end
    end
  endfunction

  // the read path ahead of the lane, SRAM input register and capture, and
  // the entry in each stage of the lane
  integer in_sram = -1;
  integer in_capture = -1;
  integer in_transport = -1;
  integer in_product = -1;
  integer in_sum = -1;
  integer issued = -1;
  integer predictions = 0;
  integer prediction_errors = 0;

  always @(posedge clk) begin
    in_sum <= in_product;
    in_product <= in_transport;
    in_transport <= in_capture;
    in_capture <= in_sram;
    in_sram <= issued;
    if (dut.counting != (in_sum >= 0)) begin
      prediction_errors = prediction_errors + 1;
      $display("MISMATCH entry %0d reached the compare stage out of step", in_sum);
    end else if (dut.counting) begin
      predictions = predictions + 1;
      if (longint'($signed(dut.predicted_x)) != predicted(in_sum, 0) ||
          longint'($signed(dut.predicted_y)) != predicted(in_sum, 1)) begin
        prediction_errors = prediction_errors + 1;
        if (prediction_errors <= 10)
          $display("MISMATCH entry %0d predicted (%0d, %0d), expected (%0d, %0d)", in_sum,
                   $signed(dut.predicted_x), $signed(dut.predicted_y), predicted(in_sum, 0), predicted(in_sum, 1));
      end
    end
  end

  always @(*) begin
    if (in_capture >= 0) begin
      entry_matched = matched[in_capture];
      map_x = entry_u[in_capture];
      map_y = entry_v[in_capture];
      frame_x = entry_x[in_capture];
      frame_y = entry_y[in_capture];
    end else begin
      entry_matched = 1'bx;
      map_x = 10'bx;
      map_y = 9'bx;
      frame_x = 10'bx;
      frame_y = 9'bx;
    end
  end

  integer hypotheses = 0;
  integer errors = 0;
  integer total_inliers = 0;

  task automatic verify(input integer entries, input bit gaps);
    integer n;
    integer expected;
    begin
      expected = reference_count(entries);
      @(negedge clk);
      count_clear = 1'b1;
      @(negedge clk);
      count_clear = 1'b0;
      for (n = 0; n < entries; n = n + 1) begin
        issue = 1'b1;
        issued = n;
        @(negedge clk);
        if (gaps && $urandom_range(0, 3) == 0) begin
          issue = 1'b0;
          issued = -1;
          @(negedge clk);
        end
      end
      issue = 1'b0;
      issued = -1;
      repeat (6) @(negedge clk);
      hypotheses = hypotheses + 1;
      total_inliers = total_inliers + expected;
      if (inliers != expected) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("MISMATCH hypothesis %0d: %0d inliers, expected %0d", hypotheses, inliers, expected);
      end
    end
  endtask

  // entries that a transform maps close to their map points
  task automatic fill_fitted(input integer entries, input integer spread);
    integer n;
    longint u;
    longint v;
    begin
      for (n = 0; n < entries; n = n + 1) begin
        entry_x[n] = $urandom_range(0, 1023);
        entry_y[n] = $urandom_range(0, 511);
        u = predicted(n, 0);
        v = predicted(n, 1);
        u = (u >>> 11) + $urandom_range(0, 2 * spread) - spread;
        v = (v >>> 11) + $urandom_range(0, 2 * spread) - spread;
        entry_u[n] = (u < 0) ? 10'd0 : (u > 1023) ? 10'd1023 : u[9:0];
        entry_v[n] = (v < 0) ? 9'd0 : (v > 511) ? 9'd511 : v[8:0];
        matched[n] = ($urandom_range(0, 7) != 0);
      end
    end
  endtask

  task automatic random_coefficients;
    begin
      coefficient[0] = $urandom_range(0, 32'h7fffff) - 32'h400000 + 32'h400000 * $urandom_range(0, 1);
      coefficient[1] = $urandom_range(0, 32'h1fffff) - 32'h100000;
      coefficient[2] = $urandom_range(0, 32'h1fffff) - 32'h100000;
      coefficient[3] = $urandom_range(0, 32'h1fffff) - 32'h100000;
      coefficient[4] = $urandom_range(0, 32'h7fffff) - 32'h400000 + 32'h400000 * $urandom_range(0, 1);
      coefficient[5] = $urandom_range(0, 32'h1fffff) - 32'h100000;
    end
  endtask

  integer n;
  integer round;

  initial begin
    coefficient[0] = 24'h400000;
    coefficient[1] = 24'd0;
    coefficient[2] = 24'd0;
    coefficient[3] = 24'd0;
    coefficient[4] = 24'h400000;
    coefficient[5] = 24'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // identity: map points exactly TOL and TOL + 1 pixels away, both axes
    for (round = 0; round < 4; round = round + 1) begin
      tolerance = (round == 3) ? 8'd255 : round * 3;
      for (n = 0; n < 128; n = n + 1) begin
        entry_x[n] = 300 + n;
        entry_y[n] = 260 + n;
        entry_u[n] = 300 + n + ((n % 4 == 0) ? tolerance : (n % 4 == 1) ? -tolerance : (n % 4 == 2) ? tolerance + 1 : 0);
        entry_v[n] = 260 + n + ((n % 4 == 3) ? -(tolerance + 1) : (n % 8 < 4) ? tolerance : -tolerance);
        matched[n] = (n % 16 != 5);
      end
      verify(128, 1'b0);
    end

    // translation by half pixels
    coefficient[2] = 24'h000400;
    coefficient[5] = 24'hfffc00;
    tolerance = 8'd1;
    for (n = 0; n < 128; n = n + 1) begin
      entry_x[n] = n * 7;
      entry_y[n] = n * 3;
      entry_u[n] = n * 7 + (n % 3) - 1;
      entry_v[n] = n * 3 + (n % 5) - 2;
      matched[n] = 1'b1;
    end
    verify(128, 1'b0);

    // extreme coefficients and positions
    coefficient[0] = 24'h800000;
    coefficient[1] = 24'h7fffff;
    coefficient[2] = 24'h7fffff;
    coefficient[3] = 24'h7fffff;
    coefficient[4] = 24'h800000;
    coefficient[5] = 24'h800000;
    tolerance = 8'd255;
    for (n = 0; n < 128; n = n + 1) begin
      entry_x[n] = (n % 2) ? 10'd1023 : 10'd0;
      entry_y[n] = (n % 3) ? 9'd511 : 9'd0;
      entry_u[n] = $urandom_range(0, 1023);
      entry_v[n] = $urandom_range(0, 511);
      matched[n] = 1'b1;
    end
    verify(128, 1'b1);

    // random transforms with entries near them
    for (round = 0; round < 300; round = round + 1) begin
      random_coefficients();
      tolerance = $urandom_range(0, 6);
      fill_fitted(128, $urandom_range(0, 8));
      verify($urandom_range(1, 128), round % 2);
    end

    $display("verify_lane: %0d hypotheses, %0d inliers, %0d count mismatches, %0d predictions, %0d prediction mismatches",
             hypotheses, total_inliers, errors, predictions, prediction_errors);
    if (errors == 0 && prediction_errors == 0 && predictions > 0)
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
