module register_file (
  input  wire        hclk,
  input  wire        hresetn,

  input  wire [2:0]  register_index,
  input  wire        register_write,
  input  wire [3:0]  register_write_data,
  output reg  [31:0] register_read_data,

  input  wire        core_up_hclk,
  input  wire        event_result_toggle,
  input  wire        event_skip_toggle,
  input  wire        event_drop_toggle,
  input  wire [15:0] pixel_drops_gray,

  output reg         irq
);

  localparam BLOCK_ID = 32'h4C524531;

  reg  [3:0]  irq_status;
  reg  [3:0]  irq_enable;
  reg  [15:0] pixel_drops;
  reg  [2:0]  toggle_delayed;
  reg  [2:0]  toggle_last;
  reg         core_up_delayed;
  reg         core_up_settled;
  wire [2:0]  toggle_hclk;
  wire [15:0] pixel_drops_hclk;

  // crossings from the core and the pixel side
  sync_2ff #(.WIDTH(3)) u_event_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d({event_drop_toggle, event_skip_toggle, event_result_toggle}),
    .q(toggle_hclk)
  );

  sync_2ff #(.WIDTH(16)) u_pixel_drops_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(pixel_drops_gray),
    .q(pixel_drops_hclk)
  );

  // event detection
  // a core reset returns the toggles to 0, so the toggles take one stage more
  // than core_up and count only while core_up has been high for three cycles;
  // neither that return nor the reload after hresetn sets a bit
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      toggle_delayed <= 3'b000;
      toggle_last <= 3'b000;
      core_up_delayed <= 1'b0;
      core_up_settled <= 1'b0;
    end else begin
      toggle_delayed <= toggle_hclk;
      toggle_last <= toggle_delayed;
      core_up_delayed <= core_up_hclk;
      core_up_settled <= core_up_delayed;
    end
  end

  wire       events_trusted = core_up_hclk & core_up_delayed & core_up_settled;
  wire [2:0] core_events    = (toggle_delayed ^ toggle_last) & {3{events_trusted}};
  wire       core_reset_seen = core_up_delayed & ~core_up_hclk;
  wire [3:0] irq_set        = {core_reset_seen, core_events};

  // interrupt status and enable
  wire [3:0] irq_clear       = (register_write && register_index == 3'd1) ? register_write_data : 4'b0000;
  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_set;
  wire [3:0] irq_enable_next = (register_write && register_index == 3'd2) ? register_write_data : irq_enable;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 4'b0000;
      irq_enable <= 4'b0000;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // pixel drop count
  reg [15:0] pixel_drops_binary;
  integer bit_index;

  always @(*) begin
    pixel_drops_binary[15] = pixel_drops_hclk[15];
    for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
      pixel_drops_binary[bit_index] = pixel_drops_binary[bit_index + 1] ^ pixel_drops_hclk[bit_index];
    end
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pixel_drops <= 16'd0;
    end else begin
      pixel_drops <= pixel_drops_binary;
    end
  end

  // read data
  always @(*) begin
    case (register_index)
      3'd0:    register_read_data = BLOCK_ID;
      3'd1:    register_read_data = {28'd0, irq_status};
      3'd2:    register_read_data = {28'd0, irq_enable};
      3'd3:    register_read_data = {16'd0, pixel_drops};
      default: register_read_data = {31'd0, core_up_hclk};
    endcase
  end

endmodule
