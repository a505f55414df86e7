`timescale 1ns/1ps

module pixel_fifo_tb;

  logic        clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        rst_pin = 1'b0;
  logic        pix_rst_pin = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic [7:0]  pix_data = '0;
  wire         rst_n;
  wire         pix_rst_n;
  wire         pixel_valid;
  wire         pixel_sof;
  wire         pixel_eol;
  wire         pixel_eof;
  wire  [7:0]  pixel_data;
  wire         pixel_link_down;
  wire  [15:0] pixel_drops_gray;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_pin),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  reset_sync u_pixel_reset (
    .clk(pix_clk),
    .rst_n_in(pix_rst_pin),
    .test_mode(1'b0),
    .rst_n_out(pix_rst_n)
  );

  pixel_fifo dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(pixel_valid),
    .pixel_sof(pixel_sof),
    .pixel_eol(pixel_eol),
    .pixel_eof(pixel_eof),
    .pixel_data(pixel_data),
    .pixel_link_down(pixel_link_down),
    .pixel_drops_gray(pixel_drops_gray)
  );

  // the pixel clock drifts against the core clock
  real  pix_half = 12.65;
  logic clk_running = 1'b1;

  always #6.25 clk = clk_running ? ~clk : 1'b0;
  initial begin
    #3.1;
    forever #(pix_half) pix_clk = ~pix_clk;
  end

  int errors = 0;

  // source: pixel n carries n mod 2048 in its flags and data
  int   sent = 0;
  int   pix_edges = 0;
  real  last_disturbance = 0.0;
  logic disturbed = 1'b0;
  logic lossy [int];
  int   source_percent = 100;
  logic source_on = 1'b0;

  always @(posedge pix_clk) begin
    pix_edges <= pix_edges + 1;
  end

  always @(negedge pix_clk) begin
    if (source_on && ($urandom % 100 < source_percent)) begin
      pix_valid = 1'b1;
      {pix_sof, pix_eol, pix_eof, pix_data} = 11'(sent);
      lossy[sent] = disturbed || ($realtime - last_disturbance < 1500.0);
      sent++;
    end else begin
      pix_valid = 1'b0;
      {pix_sof, pix_eol, pix_eof, pix_data} = 11'($urandom);
    end
  end

  // sink: what arrives is the sent order with gaps only where loss is allowed
  int received = 0;
  int next_expected = 0;
  int last_received = -1;
  int lost = 0;
  int output_run = 0;
  int longest_run = 0;

  always @(negedge clk) begin
    if (rst_n && pixel_valid) begin
      logic [10:0] code;
      int n;
      code = {pixel_sof, pixel_eol, pixel_eof, pixel_data};
      n = next_expected;
      while (n < sent && 11'(n) != code) n++;
      if (n >= sent) begin
        $error("%t: pixel %h was never sent after %0d", $realtime, code, next_expected);
        errors++;
      end else begin
        for (int k = next_expected; k < n; k++) begin
          if (!lossy[k]) begin
            $error("%t: pixel %0d lost without a reset", $realtime, k);
            errors++;
          end
          lost++;
        end
        last_received = n;
        next_expected = n + 1;
        received++;
      end
    end
    output_run = pixel_valid ? output_run + 1 : 0;
    if (output_run > longest_run) longest_run = output_run;
  end

  // drop count in binary, read in the pixel domain
  function automatic int drops();
    int value = 0;
    logic b = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      b = b ^ pixel_drops_gray[i];
      value = value | (int'(b) << i);
    end
    return value;
  endfunction

  logic [15:0] drops_before = '0;

  always @(posedge pix_clk) begin
    #0.5;
    if (pix_rst_n && pixel_drops_gray != 16'd0 && $countones(pixel_drops_gray ^ drops_before) > 1) begin
      $error("%t: drop count changed %h to %h", $realtime, drops_before, pixel_drops_gray);
      errors++;
    end
    drops_before = pixel_drops_gray;
  end

  // pixels still in flight when a reset starts may be lost too
  task automatic mark(input logic on);
    disturbed = on;
    last_disturbance = $realtime;
    if (on) begin
      for (int k = (sent > 40) ? sent - 40 : 0; k < sent; k++) begin
        lossy[k] = 1'b1;
      end
    end
  endtask

  task automatic settle();
    // everything sent so far must arrive once the link is quiet
    repeat (40) @(posedge clk);
  endtask

  task automatic expect_all(input string what);
    logic was_on = source_on;
    source_on = 1'b0;
    settle();
    if (next_expected != sent) begin
      $error("%s: %0d pixels sent, up to %0d arrived", what, sent, next_expected);
      errors++;
    end
    source_on = was_on;
  endtask

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int drops_start;
    int first_edge;

    // both resets together, then traffic
    mark(1'b1);
    repeat (4) @(posedge clk);
    rst_pin = 1'b1;
    pix_rst_pin = 1'b1;
    repeat (20) @(posedge pix_clk);
    mark(1'b0);
    #2us;
    source_on = 1'b1;
    #3us;
    source_percent = 60;
    #3us;
    source_percent = 100;
    expect_all("steady traffic");
    if (drops() != 0) begin
      $error("%0d drops in steady traffic", drops());
      errors++;
    end
    if (pixel_link_down) begin
      $error("link down in steady traffic");
      errors++;
    end

    // pixel reset: edges 1 to 7 after the pin rises are ignored, edge 8 is taken
    source_on = 1'b0;
    #200ns;
    @(negedge pix_clk);
    mark(1'b1);
    pix_rst_pin = 1'b0;
    repeat (3) @(negedge pix_clk);
    @(posedge pix_clk);
    #5ns;
    pix_rst_pin = 1'b1;
    mark(1'b0);
    source_on = 1'b1;
    repeat (12) @(posedge pix_clk);
    source_on = 1'b0;
    settle();
    // the pixel of rising edge k after the release is number first_edge + k - 1
    if (last_received < 0 || received == 0 || lost != 7) begin
      $error("after a pixel reset: %0d pixels skipped, expected 7", lost);
      errors++;
    end
    if (drops() != 0) begin
      $error("after a pixel reset: %0d drops, expected 0", drops());
      errors++;
    end
    if (next_expected != sent) begin
      $error("after a pixel reset: pixels from the 8th edge on did not all arrive");
      errors++;
    end
    lost = 0;

    // core held in reset: pixels are dropped and counted
    drops_start = drops();
    @(negedge clk);
    mark(1'b1);
    rst_pin = 1'b0;
    #400ns;
    first_edge = sent;
    source_on = 1'b1;
    repeat (500) @(posedge pix_clk);
    source_on = 1'b0;
    @(negedge pix_clk);
    if (drops() - drops_start != sent - first_edge) begin
      $error("core in reset: %0d drops for %0d pixels", drops() - drops_start, sent - first_edge);
      errors++;
    end
    if (!pixel_link_down) begin
      $error("link not down after a core reset");
      errors++;
    end
    @(negedge clk);
    rst_pin = 1'b1;
    #1us;
    mark(1'b0);
    if (pixel_link_down) begin
      $error("link still down 1 us after the core reset");
      errors++;
    end
    source_on = 1'b1;
    #2us;
    expect_all("after a core reset");

    // short pulses on either reset in mid-traffic
    for (int i = 0; i < 30; i++) begin
      #((200 + $urandom % 900) * 1ns);
      mark(1'b1);
      if (i % 2 == 0) begin
        rst_pin = 1'b0;
        #((1 + $urandom % 30) * 1ns);
        rst_pin = 1'b1;
      end else begin
        pix_rst_pin = 1'b0;
        #((1 + $urandom % 60) * 1ns);
        pix_rst_pin = 1'b1;
      end
      #1us;
      mark(1'b0);
    end
    #2us;
    expect_all("after short resets");

    // resets of any length on both sides, overlapping
    fork
      for (int i = 0; i < 60; i++) begin
        #((1 + $urandom % 700) * 1ns);
        mark(1'b1);
        rst_pin = 1'b0;
        #(($urandom % 200) * 1ns + 0.3ns);
        rst_pin = 1'b1;
        mark(1'b0);
      end
      for (int i = 0; i < 60; i++) begin
        #((1 + $urandom % 700) * 1ns);
        mark(1'b1);
        pix_rst_pin = 1'b0;
        #(($urandom % 200) * 1ns + 0.7ns);
        pix_rst_pin = 1'b1;
        mark(1'b0);
      end
    join
    #3us;
    expect_all("after random resets");
    if (pixel_link_down) begin
      $error("link down after random resets");
      errors++;
    end

    // a stopped core clock fills the FIFO, which then empties one pixel a cycle
    @(negedge clk);
    mark(1'b1);
    clk_running = 1'b0;
    #800ns;
    clk_running = 1'b1;
    mark(1'b0);
    #3us;
    expect_all("after a stopped core clock");
    if (longest_run < 15) begin
      $error("the FIFO gave at most %0d pixels in a row", longest_run);
      errors++;
    end

    // the drop count saturates
    source_on = 1'b0;
    @(negedge clk);
    rst_pin = 1'b0;
    mark(1'b1);
    pix_half = 1.0;
    source_on = 1'b1;
    #140us;
    source_on = 1'b0;
    #20ns;
    if (pixel_drops_gray != 16'h8000) begin
      $error("drop count %h, expected saturation at 8000", pixel_drops_gray);
      errors++;
    end

    $display("%0d pixels sent, %0d received, %0d lost by resets, longest run %0d, %0d errors", sent, received,
             lost, longest_run, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
