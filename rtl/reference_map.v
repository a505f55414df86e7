module reference_map (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rm_read,
  input  wire [8:0]  rm_index,
  output reg  [31:0] rm_word0,
  output reg  [31:0] rm_word1,
  input  wire        bus_rm_enable,
  input  wire        bus_rm_write,
  input  wire [8:0]  bus_rm_index,
  input  wire        bus_rm_word,
  input  wire [31:0] bus_rm_write_data,
  output wire [31:0] bus_rm_read_data
);

  wire [31:0] stream_data0;
  wire [31:0] stream_data1;
  wire [31:0] bus_data0;
  wire [31:0] bus_data1;

  wire bus_enable0 = bus_rm_enable & ~bus_rm_word;
  wire bus_enable1 = bus_rm_enable & bus_rm_word;

  // word 0: descriptor
  sram_512x32 u_word0 (
    .clk(clk),
    .port0_enable(bus_enable0),
    .port0_write(bus_rm_write),
    .port0_address(bus_rm_index),
    .port0_write_data(bus_rm_write_data),
    .port0_read_data(bus_data0),
    .port1_enable(rm_read),
    .port1_address(rm_index),
    .port1_read_data(stream_data0)
  );

  // word 1: position and valid bit
  sram_512x32 u_word1 (
    .clk(clk),
    .port0_enable(bus_enable1),
    .port0_write(bus_rm_write),
    .port0_address(bus_rm_index),
    .port0_write_data(bus_rm_write_data),
    .port0_read_data(bus_data1),
    .port1_enable(rm_read),
    .port1_address(rm_index),
    .port1_read_data(stream_data1)
  );

  // capture at the pins, only in the cycle after a read
  reg stream_read;
  reg bus_read0;
  reg bus_read1;
  reg bus_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read <= 1'b0;
      bus_read0 <= 1'b0;
      bus_read1 <= 1'b0;
      bus_select <= 1'b0;
    end else begin
      stream_read <= rm_read;
      bus_read0 <= bus_enable0 & ~bus_rm_write;
      bus_read1 <= bus_enable1 & ~bus_rm_write;
      if (bus_read0 | bus_read1)
        bus_select <= bus_read1;
    end
  end

  always @(posedge clk) begin
    if (stream_read) begin
      rm_word0 <= stream_data0;
      rm_word1 <= stream_data1;
    end
  end

  // The two macros face opposite edges, so each bus word is captured at its
  // own macro and the select comes after the capture.
  reg [31:0] bus_word0;
  reg [31:0] bus_word1;

  always @(posedge clk) begin
    if (bus_read0)
      bus_word0 <= bus_data0;
    if (bus_read1)
      bus_word1 <= bus_data1;
  end

  assign bus_rm_read_data = bus_select ? bus_word1 : bus_word0;

endmodule
