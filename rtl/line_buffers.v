module line_buffers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pixel_valid,
  input  wire        pixel_sof,
  input  wire        pixel_eol,
  input  wire        pixel_eof,
  input  wire [7:0]  pixel_data,
  input  wire        pixel_link_down,
  output reg         datapath_enable,
  output reg         column_valid,
  output wire [39:0] column_pixels,
  output wire [3:0]  column_tag,
  input  wire        vessel_valid,
  input  wire [7:0]  vessel,
  input  wire [2:0]  vessel_pairs,
  input  wire [3:0]  vessel_tag,
  output reg         vessel_column_valid,
  output wire [23:0] vessel_column,
  output reg  [2:0]  vessel_column_pairs,
  output reg  [9:0]  vessel_column_x,
  output reg  [8:0]  vessel_column_y,
  output reg         vessel_column_sof,
  output reg         vessel_column_eof,
  output reg         vessel_column_fault
);

  // cycles the datapath clock runs on after the input side of a frame closes;
  // they cover the pipeline from this input to the keypoint write
  localparam [4:0] DRAIN = 5'd31;

  // input frame window and clock enable

  reg       input_open;
  reg [4:0] drain;

  wire link_fault = pixel_link_down & input_open;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
    end else if (pixel_link_down) begin
      input_open <= 1'b0;
    end else if (pixel_valid) begin
      input_open <= (input_open | pixel_sof) & ~pixel_eof;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 5'd0;
      datapath_enable <= 1'b0;
    end else begin
      if (input_open) begin
        drain <= DRAIN;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
      datapath_enable <= (pixel_valid & pixel_sof) | input_open | (drain != 5'd0);
    end
  end

  // pixel position and line checks

  reg        read_valid;
  reg [9:0]  read_x;
  reg [8:0]  read_y;
  reg        read_line_end;
  reg        read_sof;
  reg        read_eof;
  reg        read_fault;
  reg [7:0]  read_pixel;

  wire       pixel_line_end = pixel_eol | pixel_eof;
  wire [9:0] next_x = (pixel_sof | read_line_end) ? 10'd0 : read_x + 10'd1;
  wire [8:0] next_y = pixel_sof ? 9'd0 : (read_line_end ? read_y + 9'd1 : read_y);

  wire length_error = pixel_line_end ^ (next_x == 10'd1023);
  wire count_error  = pixel_line_end & ~pixel_eof & (next_y == 9'd511);
  wire line_fault   = pixel_valid & (length_error | count_error);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_x <= 10'd0;
      read_y <= 9'd0;
      read_line_end <= 1'b0;
      read_sof <= 1'b0;
      read_eof <= 1'b0;
      read_fault <= 1'b0;
    end else begin
      read_valid <= pixel_valid;
      read_sof <= pixel_valid & pixel_sof;
      read_eof <= pixel_valid & pixel_eof;
      read_fault <= line_fault | link_fault;
      if (pixel_valid) begin
        read_x <= next_x;
        read_y <= next_y;
        read_line_end <= pixel_line_end;
      end
    end
  end

  always @(posedge clk) begin
    if (pixel_valid) begin
      read_pixel <= pixel_data;
    end
  end

  // pixel line write, one cycle after the read of the same column

  reg        write_valid;
  reg [9:0]  write_x;
  reg [1:0]  write_row;
  reg [3:0]  write_tag;
  reg [7:0]  write_pixel;

  wire write_blocked = read_valid & (read_x == write_x);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_x <= 10'd0;
      write_row <= 2'd0;
      write_tag <= 4'd0;
    end else begin
      write_valid <= read_valid;
      write_x <= read_x;
      write_row <= read_y[1:0];
      write_tag <= {read_fault, read_eof, read_valid & read_line_end, read_sof};
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      write_pixel <= read_pixel;
    end
  end

  wire [7:0] line_read_data [0:3];

  genvar line;
  generate
    for (line = 0; line < 4; line = line + 1) begin : pixel_line
      sram_1024x8 u_sram (
        .clk(clk),
        .write_enable(write_valid & (write_row == line) & ~write_blocked),
        .write_address(write_x),
        .write_data(write_pixel),
        .read_enable(read_valid),
        .read_address(read_x),
        .read_data(line_read_data[line])
      );
    end
  endgenerate

  // column capture at the macro pins

  reg [7:0] line_capture [0:3];
  reg [7:0] column_newest;
  reg [1:0] column_row;
  reg [3:0] column_tag_q;

  always @(posedge clk) begin
    if (write_valid) begin
      line_capture[0] <= line_read_data[0];
      line_capture[1] <= line_read_data[1];
      line_capture[2] <= line_read_data[2];
      line_capture[3] <= line_read_data[3];
      column_newest <= write_pixel;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_row <= 2'd0;
      column_tag_q <= 4'd0;
    end else begin
      column_valid <= write_valid;
      column_row <= write_row;
      column_tag_q <= write_tag;
    end
  end

  // the line written with row y holds row y - 4 until it is overwritten
  assign column_pixels[39:32] = column_newest;
  assign column_pixels[31:24] = line_capture[column_row - 2'd1];
  assign column_pixels[23:16] = line_capture[column_row - 2'd2];
  assign column_pixels[15:8]  = line_capture[column_row - 2'd3];
  assign column_pixels[7:0]   = line_capture[column_row];
  assign column_tag = column_tag_q;

  // vesselness position, counted again from the markers after the filter

  reg        vessel_read_valid;
  reg [9:0]  vessel_read_x;
  reg [8:0]  vessel_read_y;
  reg        vessel_read_line_end;
  reg [2:0]  vessel_read_flags;
  reg [7:0]  vessel_read_value;
  reg [2:0]  vessel_read_pairs;

  wire vessel_sof = vessel_tag[0];
  wire vessel_eol = vessel_tag[1];
  wire vessel_eof = vessel_tag[2];

  wire [9:0] vessel_next_x = (vessel_sof | vessel_read_line_end) ? 10'd0 : vessel_read_x + 10'd1;
  wire [8:0] vessel_next_y = vessel_sof ? 9'd0 : (vessel_read_line_end ? vessel_read_y + 9'd1 : vessel_read_y);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vessel_read_valid <= 1'b0;
      vessel_read_x <= 10'd0;
      vessel_read_y <= 9'd0;
      vessel_read_line_end <= 1'b0;
      vessel_read_flags <= 3'd0;
    end else begin
      vessel_read_valid <= vessel_valid;
      vessel_read_flags <= {vessel_tag[3], vessel_eof, vessel_sof};
      if (vessel_valid) begin
        vessel_read_x <= vessel_next_x;
        vessel_read_y <= vessel_next_y;
        vessel_read_line_end <= vessel_eol;
      end
    end
  end

  always @(posedge clk) begin
    if (vessel_valid) begin
      vessel_read_value <= vessel;
      vessel_read_pairs <= vessel_pairs;
    end
  end

  // vesselness line write

  reg        vessel_write_valid;
  reg [9:0]  vessel_write_x;
  reg [8:0]  vessel_write_y;
  reg [2:0]  vessel_write_flags;
  reg [7:0]  vessel_write_value;
  reg [2:0]  vessel_write_pairs;

  wire vessel_write_blocked = vessel_read_valid & (vessel_read_x == vessel_write_x);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vessel_write_valid <= 1'b0;
      vessel_write_x <= 10'd0;
      vessel_write_y <= 9'd0;
      vessel_write_flags <= 3'd0;
    end else begin
      vessel_write_valid <= vessel_read_valid;
      vessel_write_x <= vessel_read_x;
      vessel_write_y <= vessel_read_y;
      vessel_write_flags <= vessel_read_flags;
    end
  end

  always @(posedge clk) begin
    if (vessel_read_valid) begin
      vessel_write_value <= vessel_read_value;
      vessel_write_pairs <= vessel_read_pairs;
    end
  end

  wire [7:0] vessel_read_data [0:1];

  generate
    for (line = 0; line < 2; line = line + 1) begin : vessel_line
      sram_1024x8 u_sram (
        .clk(clk),
        .write_enable(vessel_write_valid & (vessel_write_y[0] == line) & ~vessel_write_blocked),
        .write_address(vessel_write_x),
        .write_data(vessel_write_value),
        .read_enable(vessel_read_valid),
        .read_address(vessel_read_x),
        .read_data(vessel_read_data[line])
      );
    end
  endgenerate

  // vesselness column capture

  reg [7:0] vessel_capture [0:1];
  reg [7:0] vessel_newest;

  always @(posedge clk) begin
    if (vessel_write_valid) begin
      vessel_capture[0] <= vessel_read_data[0];
      vessel_capture[1] <= vessel_read_data[1];
      vessel_newest <= vessel_write_value;
      vessel_column_pairs <= vessel_write_pairs;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vessel_column_valid <= 1'b0;
      vessel_column_x <= 10'd0;
      vessel_column_y <= 9'd0;
      vessel_column_sof <= 1'b0;
      vessel_column_eof <= 1'b0;
      vessel_column_fault <= 1'b0;
    end else begin
      vessel_column_valid <= vessel_write_valid;
      vessel_column_x <= vessel_write_x;
      vessel_column_y <= vessel_write_y;
      vessel_column_sof <= vessel_write_flags[0];
      vessel_column_eof <= vessel_write_flags[1];
      vessel_column_fault <= vessel_write_flags[2];
    end
  end

  // top row y - 2, middle row y - 1, bottom row y
  assign vessel_column[23:16] = vessel_capture[vessel_column_y[0]];
  assign vessel_column[15:8]  = vessel_capture[~vessel_column_y[0]];
  assign vessel_column[7:0]   = vessel_newest;

endmodule
