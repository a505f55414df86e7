`timescale 1ns/1ps

module scan_tb;

  localparam integer PERIOD = 50;
  localparam integer MAX_CYCLES = 65536;

  // shift clocks, in phase
  logic tester_clock = 1'b0;

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // pins held for shift
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  genoa_lre dut (
    .clk(tester_clock),
    .rst_n(1'b1),
    .pix_clk(tester_clock),
    .pix_rst_n(1'b1),
    .pix_valid(1'b0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_eof(1'b0),
    .pix_data(8'h00),
    .hclk(tester_clock),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hready(1'b1),
    .hwdata(32'h0000_0000),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .irq(),
    .xf_valid(),
    .xf_ready(1'b0),
    .xf_a(),
    .xf_b(),
    .xf_c(),
    .xf_d(),
    .xf_e(),
    .xf_f(),
    .xf_inliers(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stream in, scan outputs out
  logic [7:0] stream [0:MAX_CYCLES-1];
  string stream_file;
  string capture_file;
  integer cycles;
  integer capture;
  integer cycle;

  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "scan_tb: +stream=FILE is missing");
    if (!$value$plusargs("capture=%s", capture_file)) $fatal(1, "scan_tb: +capture=FILE is missing");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_tb: +cycles=N is missing");
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "scan_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    $readmemh(stream_file, stream, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) $fatal(1, "scan_tb: cannot write %s", capture_file);

    // each bit is driven a quarter period before the edge that takes it, and
    // the outputs are strobed at the same point, after the edge before
    scan_in = stream[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge tester_clock);
      #(PERIOD * 3 / 4);
      $fwrite(capture, "%02x\n", scan_out);
      if (cycle + 1 < cycles) scan_in = stream[cycle + 1];
    end

    $fclose(capture);
    $display("scan_tb: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
