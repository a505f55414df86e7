`timescale 1ns/1ps

module xprop_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real CLK_PERIOD = 12.5;
  localparam real PIX_PERIOD = 25.0;

  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_BUS_STATUS = 16'h0010;
  localparam [15:0] REG_VESSEL_THRESHOLD = 16'h0048;
  localparam [31:0] BLOCK_ID = 32'h4C524531;

  localparam integer WAIT_LIMIT = 100;

  localparam [1:0] TRANS_IDLE = 2'b00;
  localparam [1:0] TRANS_NONSEQ = 2'b10;

  // clocks, out of phase with each other as in mode func
  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(3.1);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(1.7);
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // resets are unknown at power-up
  logic rst_n = 1'bx;
  logic pix_rst_n = 1'bx;
  logic hresetn = 1'bx;

  // bus master, a single slave, so hready is the slave's own hreadyout
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'h0000;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'h0000_0000;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  wire         xf_valid;
  wire  [23:0] xf_a;
  wire  [23:0] xf_b;
  wire  [23:0] xf_c;
  wire  [23:0] xf_d;
  wire  [23:0] xf_e;
  wire  [23:0] xf_f;
  wire  [8:0]  xf_inliers;
  wire  [7:0]  scan_out;

  genoa_lre dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_valid(1'b0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_eof(1'b0),
    .pix_data(8'h00),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .xf_valid(xf_valid),
    .xf_ready(1'b0),
    .xf_a(xf_a),
    .xf_b(xf_b),
    .xf_c(xf_c),
    .xf_d(xf_d),
    .xf_e(xf_e),
    .xf_f(xf_f),
    .xf_inliers(xf_inliers),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // monitors, armed once every reset has been released; each names its first
  // few failures and counts the rest
  localparam integer REPORTS = 5;

  logic   armed = 1'b0;
  integer failures = 0;
  integer bus_failures = 0;
  integer core_failures = 0;
  integer bus_checks = 0;
  integer core_checks = 0;

  always @(posedge hclk) begin
    if (armed) begin
      bus_checks = bus_checks + 1;
      if ($isunknown({hreadyout, hresp, irq})) begin
        failures = failures + 1;
        bus_failures = bus_failures + 1;
        if (bus_failures <= REPORTS)
          $error("xprop: at %0t hreadyout %b, hresp %b, irq %b", $realtime, hreadyout, hresp, irq);
      end
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      core_checks = core_checks + 1;
      if ($isunknown(xf_valid) || (xf_valid && $isunknown({xf_a, xf_b, xf_c, xf_d, xf_e, xf_f, xf_inliers}))) begin
        failures = failures + 1;
        core_failures = core_failures + 1;
        if (core_failures <= REPORTS)
          $error("xprop: at %0t xf_valid %b with transform data %s", $realtime, xf_valid,
                 $isunknown({xf_a, xf_b, xf_c, xf_d, xf_e, xf_f, xf_inliers}) ? "unknown" : "known");
      end
    end
  end

  // one read transfer; the bus is driven 1 ns after a rising edge of hclk and
  // strobed 5 ns before the edge that ends the data phase
  logic [31:0] read_data;
  logic        read_error;

  task automatic bus_read(input [15:0] address);
    integer waited;
    logic   ready;
    read_data = {32{1'bx}};
    read_error = 1'bx;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'b010;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge hclk);
      waited = waited + 1;
    end
    #1;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    if (waited == WAIT_LIMIT) begin
      failures = failures + 1;
      $error("xprop: the read of 0x%04h was not taken in %0d cycles", address, WAIT_LIMIT);
      return;
    end
    waited = 0;
    ready = 1'b0;
    while (!ready && waited < WAIT_LIMIT) begin
      #(HCLK_PERIOD - 6.0);
      ready = (hreadyout === 1'b1);
      read_data = hrdata;
      read_error = hresp;
      @(posedge hclk);
      #1;
      waited = waited + 1;
    end
    if (!ready) begin
      failures = failures + 1;
      $error("xprop: the read of 0x%04h had no response in %0d cycles", address, WAIT_LIMIT);
    end
  endtask

  // a read that must end OKAY with known data
  task automatic read_known(input [15:0] address);
    bus_read(address);
    $display("xprop: %0t: read 0x%04h gave 0x%08h, hresp %b", $realtime, address, read_data, read_error);
    if (read_error !== 1'b0) begin
      failures = failures + 1;
      $error("xprop: the read of 0x%04h ended with hresp %b", address, read_error);
    end else if ($isunknown(read_data)) begin
      failures = failures + 1;
      $error("xprop: the read of 0x%04h gave hrdata %h in an OKAY data phase", address, read_data);
    end
  endtask

  task automatic read_value(input [15:0] address, input [31:0] expected);
    read_known(address);
    if (!$isunknown(read_data) && read_data !== expected) begin
      failures = failures + 1;
      $error("xprop: the read of 0x%04h gave 0x%08h, expected 0x%08h", address, read_data, expected);
    end
  endtask

  integer polls;

  initial begin
    #(100000.0);
    $error("xprop: FAIL: no end after 100 us");
    $finish;
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // every reset asserted, then released: the core and pixel resets apart from
    // any edge, hresetn just after an edge of hclk
    #(2.0);
    rst_n = 1'b0;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    #(11.4);
    pix_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // a few cycles of each clock
    repeat (12) @(posedge hclk);
    armed = 1'b1;

    read_value(REG_ID, BLOCK_ID);

    // a core register once the core answers
    polls = 0;
    read_data = 32'h0;
    read_error = 1'b0;
    while (read_data[0] !== 1'b1 && read_error === 1'b0 && polls < 50) begin
      read_known(REG_BUS_STATUS);
      polls = polls + 1;
    end
    if (read_error !== 1'b0) begin
      $error("xprop: BUS_STATUS could not be read");
    end else if (read_data[0] !== 1'b1) begin
      failures = failures + 1;
      $error("xprop: BUS_STATUS.core_up did not rise in %0d reads", polls);
    end else begin
      read_value(REG_VESSEL_THRESHOLD, 32'd64);
    end

    repeat (20) @(posedge hclk);
    $display("xprop: %0d bus-clock and %0d core-clock checks, %0d failures", bus_checks, core_checks, failures);
    if (failures != 0) $error("xprop: FAIL");
    else $display("xprop: PASS");
    $finish;
  end

endmodule
