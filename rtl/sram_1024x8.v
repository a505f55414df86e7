module sram_1024x8 (
  input  wire       clk,
  input  wire       write_enable,
  input  wire [9:0] write_address,
  input  wire [7:0] write_data,
  input  wire       read_enable,
  input  wire [9:0] read_address,
  output wire [7:0] read_data
);

  wire [7:0] port0_unused;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(~write_enable),
    .wmask0(1'b1),
    .addr0(write_address),
    .din0(write_data),
    .dout0(port0_unused),
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
