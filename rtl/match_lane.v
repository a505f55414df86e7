module match_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load_chain_in,
  output wire        load_chain_out,
  input  wire        first_chain_in,
  output wire        first_chain_out,
  input  wire [31:0] query_descriptor,
  input  wire [9:0]  query_x,
  input  wire [8:0]  query_y,
  input  wire [9:0]  window_x,
  input  wire [8:0]  window_y,
  input  wire [31:0] entry_descriptor,
  input  wire [9:0]  entry_x,
  input  wire [8:0]  entry_y,
  input  wire        entry_valid,
  input  wire [9:0]  update_x,
  input  wire [8:0]  update_y,
  input  wire        update_entry_zero,
  output wire [5:0]  best_distance,
  output reg  [9:0]  best_x,
  output reg  [8:0]  best_y
);

  reg        load_token;
  reg        first_token;
  reg        wrapped;

  reg [31:0] descriptor;
  reg [9:0]  position_x;
  reg [8:0]  position_y;

  reg [5:0]  distance;
  reg        candidate;
  reg [6:0]  best_key;

  // window tokens, one lane further each cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_token <= 1'b0;
      first_token <= 1'b0;
    end else begin
      load_token <= load_chain_in;
      first_token <= first_chain_in;
    end
  end

  assign load_chain_out = load_token;
  assign first_chain_out = first_token;

  // query
  always @(posedge clk) begin
    if (load_token) begin
      descriptor <= query_descriptor;
      position_x <= query_x;
      position_y <= query_y;
    end
  end

  // hamming distance
  wire [31:0] difference = descriptor ^ entry_descriptor;

  reg [5:0] ones;
  integer bit_index;

  always @(*) begin
    ones = 6'd0;
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
      ones = ones + {5'd0, difference[bit_index]};
  end

  // window, inside when no margin is negative
  wire [11:0] margin_right = {2'b0, position_x} + {2'b0, window_x} - {2'b0, entry_x};
  wire [11:0] margin_left = {2'b0, entry_x} + {2'b0, window_x} - {2'b0, position_x};
  wire [10:0] margin_down = {2'b0, position_y} + {2'b0, window_y} - {2'b0, entry_y};
  wire [10:0] margin_up = {2'b0, entry_y} + {2'b0, window_y} - {2'b0, position_y};
  wire        in_window = entry_valid & ~margin_right[11] & ~margin_left[11] & ~margin_down[10] & ~margin_up[10];

  always @(posedge clk) begin
    distance <= ones;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      candidate <= 1'b0;
    else
      candidate <= in_window;
  end

  // A lane's window starts at its own map index and wraps past entry 511 to
  // entry 0. The low key bit marks entries before the wrap, so that on equal
  // distance an entry after the wrap (a lower map index) wins, and the lowest
  // index is kept as if the map had been read from entry 0. A window with no
  // candidate ends with the all-ones key.
  wire       after_wrap = ~first_token & (update_entry_zero | wrapped);
  wire [6:0] key = {distance, ~after_wrap};
  wire       take = first_token | (candidate & (key < best_key));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wrapped <= 1'b0;
    else
      wrapped <= after_wrap;
  end

  always @(posedge clk) begin
    if (take) begin
      best_key <= candidate ? key : 7'h7f;
      best_x <= update_x;
      best_y <= update_y;
    end
  end

  assign best_distance = best_key[6:1];

endmodule
