module keypoint_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        kp_write,
  input  wire [7:0]  kp_index,
  input  wire [31:0] kp_word0,
  input  wire [31:0] kp_word1,
  input  wire        mw_write,
  input  wire [7:0]  mw_index,
  input  wire [31:0] mw_word0,
  input  wire        mq_read,
  input  wire [7:0]  mq_index,
  input  wire        rv_read0,
  input  wire [7:0]  rv_index0,
  input  wire        rv_read1,
  input  wire [7:0]  rv_index1,
  input  wire        bus_kt_read,
  input  wire [7:0]  bus_kt_index,
  output wire        bus_kt_grant,
  output reg  [31:0] kt_port0_word0,
  output reg  [31:0] kt_port0_word1,
  output reg  [31:0] kt_port1_word0,
  output reg  [31:0] kt_port1_word1
);

  // port 0: detector write, matcher write-back, ransac read, bus read
  wire       write0 = kp_write | mw_write;

  assign bus_kt_grant = bus_kt_read & ~write0 & ~rv_read0;

  wire       read0 = rv_read0 | bus_kt_grant;

  reg  [7:0] address0;

  always @(*) begin
    if (kp_write)
      address0 = kp_index;
    else if (mw_write)
      address0 = mw_index;
    else if (rv_read0)
      address0 = rv_index0;
    else
      address0 = bus_kt_index;
  end

  wire [31:0] write_data0 = kp_write ? kp_word0 : mw_word0;

  // port 1: matcher query read, ransac read
  wire       read1 = mq_read | rv_read1;
  wire [7:0] address1 = mq_read ? mq_index : rv_index1;

  wire [31:0] port0_data0;
  wire [31:0] port0_data1;
  wire [31:0] port1_data0;
  wire [31:0] port1_data1;

  // word 0: descriptor, then match
  sram_256x32 u_word0 (
    .clk(clk),
    .port0_enable(write0 | read0),
    .port0_write(write0),
    .port0_address(address0),
    .port0_write_data(write_data0),
    .port0_read_data(port0_data0),
    .port1_enable(read1),
    .port1_address(address1),
    .port1_read_data(port1_data0)
  );

  // word 1: position and response
  sram_256x32 u_word1 (
    .clk(clk),
    .port0_enable(kp_write | read0),
    .port0_write(kp_write),
    .port0_address(address0),
    .port0_write_data(kp_word1),
    .port0_read_data(port0_data1),
    .port1_enable(read1),
    .port1_address(address1),
    .port1_read_data(port1_data1)
  );

  // capture at the pins, only in the cycle after a read
  reg port0_read;
  reg port1_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_read <= 1'b0;
      port1_read <= 1'b0;
    end else begin
      port0_read <= read0;
      port1_read <= read1;
    end
  end

  always @(posedge clk) begin
    if (port0_read) begin
      kt_port0_word0 <= port0_data0;
      kt_port0_word1 <= port0_data1;
    end
    if (port1_read) begin
      kt_port1_word0 <= port1_data0;
      kt_port1_word1 <= port1_data1;
    end
  end

  // one client a port, the bus aside
  always @(posedge clk) begin
    if (rst_n) begin
      port0_one_client: assert (!((kp_write & mw_write) | (kp_write & rv_read0) | (mw_write & rv_read0)));
      port1_one_client: assert (!(mq_read & rv_read1));
      write_read_apart: assert (!(write0 & read1 & (address0 == address1)));
    end
  end

endmodule
