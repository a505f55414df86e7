`timescale 1ns/1ps

module keypoint_table_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.25 clk = ~clk;

  reg         kp_write = 1'b0;
  reg  [7:0]  kp_index = 8'd0;
  reg  [31:0] kp_word0 = 32'd0;
  reg  [31:0] kp_word1 = 32'd0;
  reg         mw_write = 1'b0;
  reg  [7:0]  mw_index = 8'd0;
  reg  [31:0] mw_word0 = 32'd0;
  reg         mq_read = 1'b0;
  reg  [7:0]  mq_index = 8'd0;
  reg         rv_read0 = 1'b0;
  reg  [7:0]  rv_index0 = 8'd0;
  reg         rv_read1 = 1'b0;
  reg  [7:0]  rv_index1 = 8'd0;
  reg         bus_kt_read = 1'b0;
  reg  [7:0]  bus_kt_index = 8'd0;
  wire        bus_kt_grant;
  wire [31:0] kt_port0_word0;
  wire [31:0] kt_port0_word1;
  wire [31:0] kt_port1_word0;
  wire [31:0] kt_port1_word1;

  keypoint_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .kp_write(kp_write),
    .kp_index(kp_index),
    .kp_word0(kp_word0),
    .kp_word1(kp_word1),
    .mw_write(mw_write),
    .mw_index(mw_index),
    .mw_word0(mw_word0),
    .mq_read(mq_read),
    .mq_index(mq_index),
    .rv_read0(rv_read0),
    .rv_index0(rv_index0),
    .rv_read1(rv_read1),
    .rv_index1(rv_index1),
    .bus_kt_read(bus_kt_read),
    .bus_kt_index(bus_kt_index),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1),
    .kt_port1_word0(kt_port1_word0),
    .kt_port1_word1(kt_port1_word1)
  );

  integer errors = 0;
  integer seed = 1;
  string  test = "traffic";

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  // table model and capture scoreboard
  reg [31:0] word0 [0:255];
  reg [31:0] word1 [0:255];
  reg [255:0] known0 = 256'd0;
  reg [255:0] known1 = 256'd0;

  reg        port0_issued = 1'b0;
  reg        port0_due = 1'b0;
  reg [7:0]  port0_issued_index;
  reg [7:0]  port0_due_index;
  reg        port1_issued = 1'b0;
  reg        port1_due = 1'b0;
  reg [7:0]  port1_issued_index;
  reg [7:0]  port1_due_index;
  reg [31:0] port0_issued_data0;
  reg [31:0] port0_issued_data1;
  reg [31:0] port0_due_data0;
  reg [31:0] port0_due_data1;
  reg [1:0]  port0_issued_known;
  reg [1:0]  port0_due_known;
  reg [31:0] port1_issued_data0;
  reg [31:0] port1_issued_data1;
  reg [31:0] port1_due_data0;
  reg [31:0] port1_due_data1;
  reg [1:0]  port1_issued_known;
  reg [1:0]  port1_due_known;
  reg [31:0] port0_held0;
  reg [31:0] port0_held1;
  reg [31:0] port1_held0;
  reg [31:0] port1_held1;
  reg        port0_ever = 1'b0;
  reg        port1_ever = 1'b0;

  integer bus_reads = 0;
  integer bus_waits = 0;
  integer port0_reads = 0;
  integer port1_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reg expect_grant;
      reg port0_read;

      // captures loaded at the last edge, or held
      if (port0_due) begin
        if (port0_due_known[0] && kt_port0_word0 !== port0_due_data0)
          fail($sformatf("port 0 word 0 of %0d: %h, expected %h", port0_due_index, kt_port0_word0, port0_due_data0));
        if (port0_due_known[1] && kt_port0_word1 !== port0_due_data1)
          fail($sformatf("port 0 word 1 of %0d: %h, expected %h", port0_due_index, kt_port0_word1, port0_due_data1));
        port0_held0 = kt_port0_word0;
        port0_held1 = kt_port0_word1;
        port0_ever = 1'b1;
      end else if (port0_ever && (kt_port0_word0 !== port0_held0 || kt_port0_word1 !== port0_held1)) begin
        fail("port 0 capture changed without a read");
      end
      if (port1_due) begin
        if (port1_due_known[0] && kt_port1_word0 !== port1_due_data0)
          fail($sformatf("port 1 word 0 of %0d: %h, expected %h", port1_due_index, kt_port1_word0, port1_due_data0));
        if (port1_due_known[1] && kt_port1_word1 !== port1_due_data1)
          fail($sformatf("port 1 word 1 of %0d: %h, expected %h", port1_due_index, kt_port1_word1, port1_due_data1));
        port1_held0 = kt_port1_word0;
        port1_held1 = kt_port1_word1;
        port1_ever = 1'b1;
      end else if (port1_ever && (kt_port1_word0 !== port1_held0 || kt_port1_word1 !== port1_held1)) begin
        fail("port 1 capture changed without a read");
      end

      // the bus waits for every other port 0 client
      expect_grant = bus_kt_read & ~kp_write & ~mw_write & ~rv_read0;
      if (bus_kt_grant !== expect_grant)
        fail($sformatf("bus_kt_grant %b, expected %b", bus_kt_grant, expect_grant));
      if (bus_kt_read && !bus_kt_grant)
        bus_waits = bus_waits + 1;
      if (bus_kt_grant)
        bus_reads = bus_reads + 1;

      port0_read = rv_read0 | expect_grant;
      port0_due <= port0_issued;
      port0_due_index <= port0_issued_index;
      port0_due_data0 <= port0_issued_data0;
      port0_due_data1 <= port0_issued_data1;
      port0_due_known <= port0_issued_known;
      port0_issued <= port0_read;
      port0_issued_index <= rv_read0 ? rv_index0 : bus_kt_index;
      port0_issued_data0 <= word0[rv_read0 ? rv_index0 : bus_kt_index];
      port0_issued_data1 <= word1[rv_read0 ? rv_index0 : bus_kt_index];
      port0_issued_known <= {known1[rv_read0 ? rv_index0 : bus_kt_index], known0[rv_read0 ? rv_index0 : bus_kt_index]};
      port1_due <= port1_issued;
      port1_due_index <= port1_issued_index;
      port1_due_data0 <= port1_issued_data0;
      port1_due_data1 <= port1_issued_data1;
      port1_due_known <= port1_issued_known;
      port1_issued <= mq_read | rv_read1;
      port1_issued_index <= mq_read ? mq_index : rv_index1;
      port1_issued_data0 <= word0[mq_read ? mq_index : rv_index1];
      port1_issued_data1 <= word1[mq_read ? mq_index : rv_index1];
      port1_issued_known <= {known1[mq_read ? mq_index : rv_index1], known0[mq_read ? mq_index : rv_index1]};
      if (port0_read)
        port0_reads = port0_reads + 1;
      if (mq_read | rv_read1)
        port1_reads = port1_reads + 1;

      if (kp_write) begin
        word0[kp_index] = kp_word0;
        word1[kp_index] = kp_word1;
        known0[kp_index] = 1'b1;
        known1[kp_index] = 1'b1;
      end
      if (mw_write) begin
        word0[mw_index] = mw_word0;
        known0[mw_index] = 1'b1;
      end
    end else begin
      port0_issued <= 1'b0;
      port0_due <= 1'b0;
      port1_issued <= 1'b0;
      port1_due <= 1'b0;
      port0_ever = 1'b0;
      port1_ever = 1'b0;
    end
  end

  // random clients, one a port, and never a write and a port 1 read of one entry
  task automatic drive_cycle(input integer bus_share);
    integer port0_choice;
    integer port1_choice;
    reg [7:0] write_index;
    @(negedge clk);
    kp_write = 1'b0;
    mw_write = 1'b0;
    rv_read0 = 1'b0;
    mq_read = 1'b0;
    rv_read1 = 1'b0;
    port0_choice = $urandom(seed) % 8;
    port1_choice = $urandom(seed + 1) % 4;
    seed = seed + 2;
    write_index = 8'($urandom(seed));
    seed = seed + 1;
    case (port0_choice)
      0, 1: begin
        kp_write = 1'b1;
        kp_index = write_index;
        kp_word0 = $urandom(seed);
        kp_word1 = $urandom(seed + 1);
      end
      2: begin
        mw_write = 1'b1;
        mw_index = write_index;
        mw_word0 = $urandom(seed + 2);
      end
      3, 4: begin
        rv_read0 = 1'b1;
        rv_index0 = 8'($urandom(seed + 3));
      end
      default: ;
    endcase
    seed = seed + 4;
    case (port1_choice)
      0: begin
        mq_read = 1'b1;
        mq_index = 8'($urandom(seed));
        if ((kp_write | mw_write) && mq_index == write_index)
          mq_index = mq_index + 8'd1;
      end
      1: begin
        rv_read1 = 1'b1;
        rv_index1 = 8'($urandom(seed));
        if ((kp_write | mw_write) && rv_index1 == write_index)
          rv_index1 = rv_index1 + 8'd1;
      end
      default: ;
    endcase
    seed = seed + 1;
    if (!bus_kt_read && ($urandom(seed) % 100) < bus_share) begin
      bus_kt_read = 1'b1;
      bus_kt_index = 8'($urandom(seed + 1));
    end
    seed = seed + 2;
  endtask

  // the bus drops its request after the cycle of its grant
  always @(posedge clk) begin
    if (bus_kt_grant)
      bus_kt_read <= 1'b0;
  end

  task automatic idle_cycle();
    @(negedge clk);
    kp_write = 1'b0;
    mw_write = 1'b0;
    rv_read0 = 1'b0;
    mq_read = 1'b0;
    rv_read1 = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    if (test == "collide") begin
      // two port 0 clients in one cycle must trip the assertion
      @(negedge clk);
      kp_write = 1'b1;
      mw_write = 1'b1;
      idle_cycle();
      repeat (2) @(posedge clk);
      $display("BENCH FAIL the port assertion did not fire");
      $finish;
    end

    // fill, then mixed traffic
    for (int n = 0; n < 256; n++) begin
      @(negedge clk);
      kp_write = 1'b1;
      kp_index = n[7:0];
      kp_word0 = $urandom(seed);
      kp_word1 = $urandom(seed + 1);
      seed = seed + 2;
    end
    idle_cycle();
    for (int cycle = 0; cycle < 20000; cycle++)
      drive_cycle(40);
    idle_cycle();
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (cycle % 3 == 0)
        drive_cycle(100);
      else
        idle_cycle();
    end

    // reset in mid-traffic, then a bus read in the first cycle after it
    for (int cycle = 0; cycle < 50; cycle++)
      drive_cycle(60);
    @(negedge clk);
    rst_n = 1'b0;
    kp_write = 1'b0;
    mw_write = 1'b0;
    rv_read0 = 1'b0;
    mq_read = 1'b0;
    rv_read1 = 1'b0;
    bus_kt_read = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    bus_kt_read = 1'b1;
    bus_kt_index = 8'd17;
    mq_read = 1'b1;
    mq_index = 8'd18;
    for (int cycle = 0; cycle < 2000; cycle++)
      drive_cycle(50);
    idle_cycle();
    repeat (4) @(posedge clk);

    $display("port 0 reads %0d (bus %0d, bus waits %0d), port 1 reads %0d", port0_reads, bus_reads,
             bus_waits, port1_reads);
    if (bus_waits == 0 || bus_reads < 100)
      fail("the bus never had to wait");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
