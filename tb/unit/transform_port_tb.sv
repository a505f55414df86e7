`timescale 1ns/1ps

module transform_port_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        result_valid = 1'b0;
  logic [23:0] result_a = 24'd0;
  logic [23:0] result_b = 24'd0;
  logic [23:0] result_c = 24'd0;
  logic [23:0] result_d = 24'd0;
  logic [23:0] result_e = 24'd0;
  logic [23:0] result_f = 24'd0;
  logic [8:0]  result_inliers = 9'd0;
  logic        xf_ready = 1'b0;
  wire         result_dropped;
  wire         xf_valid;
  wire  [23:0] xf_a;
  wire  [23:0] xf_b;
  wire  [23:0] xf_c;
  wire  [23:0] xf_d;
  wire  [23:0] xf_e;
  wire  [23:0] xf_f;
  wire  [8:0]  xf_inliers;

  always #(6.25) clk = ~clk;

  transform_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(result_valid),
    .result_a(result_a),
    .result_b(result_b),
    .result_c(result_c),
    .result_d(result_d),
    .result_e(result_e),
    .result_f(result_f),
    .result_inliers(result_inliers),
    .result_dropped(result_dropped),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_a(xf_a),
    .xf_b(xf_b),
    .xf_c(xf_c),
    .xf_d(xf_d),
    .xf_e(xf_e),
    .xf_f(xf_f),
    .xf_inliers(xf_inliers)
  );

  int failures = 0;
  int checks = 0;

  task automatic fail(input string text);
    failures++;
    $display("[%0t] FAIL %s", $time, text);
  endtask

  // model of the port, advanced at every rising edge
  logic         model_valid = 1'b0;
  logic [152:0] model_data = '0;
  logic         model_dropped = 1'b0;
  int           sent = 0;
  int           taken = 0;
  int           dropped = 0;
  int           dropped_seen = 0;
  int           same_cycle_loads = 0;
  logic [152:0] previous_data;
  logic         previous_valid = 1'b0;

  wire [152:0] port_data = {xf_a, xf_b, xf_c, xf_d, xf_e, xf_f, xf_inliers};
  wire [152:0] result_data = {result_a, result_b, result_c, result_d, result_e, result_f, result_inliers};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_valid <= 1'b0;
      model_dropped <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      checks++;
      if (xf_valid !== model_valid) begin
        fail($sformatf("xf_valid %0d, expected %0d", xf_valid, model_valid));
      end
      if (model_valid && port_data !== model_data) begin
        fail("held result differs from the one loaded");
      end
      if (previous_valid && xf_valid && port_data !== previous_data) begin
        fail("data changed while xf_valid was high and not taken");
      end
      if (result_dropped !== model_dropped) begin
        fail($sformatf("result_dropped %0d, expected %0d", result_dropped, model_dropped));
      end
      if (result_dropped) begin
        dropped_seen++;
      end
      previous_valid <= xf_valid && !xf_ready;
      previous_data <= port_data;

      model_dropped <= 1'b0;
      if (model_valid && xf_ready) begin
        taken++;
      end
      if (result_valid) begin
        sent++;
        if (!model_valid || xf_ready) begin
          model_valid <= 1'b1;
          model_data <= result_data;
          if (model_valid) begin
            same_cycle_loads++;
          end
        end else begin
          model_dropped <= 1'b1;
          dropped++;
        end
      end else if (xf_ready) begin
        model_valid <= 1'b0;
      end
    end
  end

  // stimulus changes on the falling edge, away from the sampling edge
  task automatic send_result();
    @(negedge clk);
    result_valid <= 1'b1;
    result_a <= $urandom;
    result_b <= $urandom;
    result_c <= $urandom;
    result_d <= $urandom;
    result_e <= $urandom;
    result_f <= $urandom;
    result_inliers <= $urandom;
    @(negedge clk);
    result_valid <= 1'b0;
    result_a <= $urandom;
    result_b <= $urandom;
    result_c <= $urandom;
    result_d <= $urandom;
    result_e <= $urandom;
    result_f <= $urandom;
    result_inliers <= $urandom;
  endtask

  int ready_percent = 50;

  always @(negedge clk) begin
    xf_ready <= ($urandom % 100) < ready_percent;
  end

  initial begin
    int gap;
    repeat (3) @(posedge clk);
    checks++;
    if (xf_valid !== 1'b0 || port_data !== '0 || result_dropped !== 1'b0) begin
      fail("outputs not cleared in reset");
    end
    #(1.0);
    rst_n = 1'b1;

    // results against a scan controller that takes them at random
    for (int i = 0; i < 3000; i++) begin
      ready_percent = (i < 1000) ? 50 : ((i < 2000) ? 5 : 95);
      gap = $urandom % 6;
      repeat (gap) @(posedge clk);
      send_result();
    end
    repeat (200) @(posedge clk);

    // a result held while the core is reset
    ready_percent = 0;
    repeat (2) @(posedge clk);
    send_result();
    repeat (3) @(posedge clk);
    checks++;
    if (xf_valid !== 1'b1) begin
      fail("result not held without xf_ready");
    end
    #(2.0);
    rst_n = 1'b0;
    #(1.0);
    checks++;
    if (xf_valid !== 1'b0) begin
      fail("xf_valid not low as soon as rst_n falls");
    end
    ready_percent = 100;
    repeat (3) @(posedge clk);
    checks++;
    if (xf_valid !== 1'b0) begin
      fail("xf_valid not low during reset");
    end
    #(1.0);
    rst_n = 1'b1;

    // a result in the first cycle after the reset
    @(negedge clk);
    result_valid <= 1'b1;
    result_a <= 24'h123456;
    @(negedge clk);
    result_valid <= 1'b0;
    checks++;
    if (xf_valid !== 1'b1 || xf_a !== 24'h123456) begin
      fail($sformatf("result in the first cycle after reset not presented: %0d %06x", xf_valid, xf_a));
    end
    repeat (10) @(posedge clk);

    $display("%0d results sent, %0d taken, %0d dropped, %0d loaded in the cycle of a take",
             sent, taken, dropped, same_cycle_loads);
    checks++;
    if (dropped == 0 || same_cycle_loads == 0 || dropped_seen != dropped) begin
      fail("drops or same-cycle loads not exercised");
    end
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
