module pixel_fifo (
  input  wire        pix_clk,
  input  wire        pix_rst_n,
  input  wire        pix_valid,
  input  wire        pix_sof,
  input  wire        pix_eol,
  input  wire        pix_eof,
  input  wire [7:0]  pix_data,
  input  wire        clk,
  input  wire        rst_n,
  output reg         pixel_valid,
  output reg         pixel_sof,
  output reg         pixel_eol,
  output reg         pixel_eof,
  output reg  [7:0]  pixel_data,
  output reg         pixel_link_down,
  output reg  [15:0] pixel_drops_gray
);

  reg  [10:0] entries [0:15];

  reg  [4:0]  write_binary;
  reg  [4:0]  write_gray;
  reg         pixel_request;
  reg         pixel_acknowledge;
  reg  [2:0]  startup;

  reg  [4:0]  read_binary;
  reg  [4:0]  read_gray;
  reg         core_request;
  reg         core_acknowledge;

  wire [4:0]  read_gray_synced;
  wire        core_request_seen;
  wire        core_acknowledge_seen;
  wire [4:0]  write_gray_synced;
  wire        pixel_request_seen;
  wire        pixel_acknowledge_seen;

  // pixel side

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  sync_2ff u_core_request_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(core_request),
    .q(core_request_seen)
  );

  sync_2ff u_core_acknowledge_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(core_acknowledge),
    .q(core_acknowledge_seen)
  );

  // each side's reset sets a request that is held until the other side
  // acknowledges it; both pointers stay at 0 meanwhile, so a reset of any
  // length is seen on the far side before either pointer moves again
  wire pixel_down = pixel_request | pixel_acknowledge | core_request_seen;
  wire full       = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});

  // pixels before the 8th pix_clk edge after the reset pin rises are
  // ignored: two edges pass in the reset synchroniser and five here
  wire started = (startup == 3'd5);

  wire accept = pix_valid & started & ~pixel_down & ~full;
  wire drop   = pix_valid & started & (pixel_down | full);

  wire [4:0] write_binary_next = write_binary + 5'd1;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      startup <= 3'd0;
    end else if (!started) begin
      startup <= startup + 3'd1;
    end
  end

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_request <= 1'b1;
      pixel_acknowledge <= 1'b0;
    end else begin
      pixel_request <= pixel_request & ~core_acknowledge_seen;
      pixel_acknowledge <= core_request_seen;
    end
  end

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (pixel_down) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always @(posedge pix_clk) begin
    if (accept) begin
      entries[write_binary[3:0]] <= {pix_sof, pix_eol, pix_eof, pix_data};
    end
  end

  // drop count in gray code
  wire [15:0] drops_binary;
  wire [15:0] drops_next = drops_binary + 16'd1;
  wire        drops_saturated = (pixel_drops_gray == 16'h8000);

  assign drops_binary[15] = pixel_drops_gray[15];

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : gray_decode
      assign drops_binary[bit_index] = drops_binary[bit_index + 1] ^ pixel_drops_gray[bit_index];
    end
  endgenerate

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_drops_gray <= 16'd0;
    end else if (drop && !drops_saturated) begin
      pixel_drops_gray <= drops_next ^ (drops_next >> 1);
    end
  end

  // core side

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  sync_2ff u_pixel_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pixel_request),
    .q(pixel_request_seen)
  );

  sync_2ff u_pixel_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pixel_acknowledge),
    .q(pixel_acknowledge_seen)
  );

  wire core_down = core_request | core_acknowledge | pixel_request_seen;
  wire take      = ~core_down & (write_gray_synced != read_gray);

  wire [4:0]  read_binary_next = read_binary + 5'd1;
  wire [10:0] read_entry = entries[read_binary[3:0]];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_request <= 1'b1;
      core_acknowledge <= 1'b0;
    end else begin
      core_request <= core_request & ~pixel_acknowledge_seen;
      core_acknowledge <= pixel_request_seen;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (core_down) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof <= 1'b0;
      pixel_eol <= 1'b0;
      pixel_eof <= 1'b0;
      pixel_link_down <= 1'b1;
    end else begin
      pixel_valid <= take;
      pixel_sof <= take & read_entry[10];
      pixel_eol <= take & read_entry[9];
      pixel_eof <= take & read_entry[8];
      pixel_link_down <= core_down;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pixel_data <= read_entry[7:0];
    end
  end

endmodule
