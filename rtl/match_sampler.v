module match_sampler (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         load,
  input  wire [15:0]  seed,
  input  wire [8:0]   match_count,
  input  wire [255:0] matched_map,
  input  wire         start,
  output reg  [7:0]   sample0,
  output reg  [7:0]   sample1,
  output reg  [7:0]   sample2,
  output wire         busy
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] STEP = 3'd1;
  localparam [2:0] MULTIPLY = 3'd2;
  localparam [2:0] ADJUST = 3'd3;
  localparam [2:0] CHUNK = 3'd4;
  localparam [2:0] NIBBLE = 3'd5;

  reg [2:0]  state;
  reg [1:0]  draw;
  reg [3:0]  bit_count;
  reg [15:0] lfsr;
  reg [8:0]  total;
  reg [8:0]  span;
  reg [24:0] product;
  reg [8:0]  rank;
  reg [8:0]  rank0;
  reg [8:0]  rank1;
  reg [3:0]  chunk;
  reg [1:0]  nibble;

  assign busy = (state != IDLE);

  // galois lfsr, x^16 + x^14 + x^13 + x^11 + 1
  wire [15:0] lfsr_next = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);

  // r = floor(s (M - j) / 2^16), made one multiplier bit a step from the MSB
  wire [24:0] product_next = {product[23:0], 1'b0} + (span[8] ? {9'd0, lfsr} : 25'd0);
  wire [8:0]  raw = product[24:16];

  // ranks that skip the earlier draws of the hypothesis
  wire [8:0] low = (rank0 < rank1) ? rank0 : rank1;
  wire [8:0] high = (rank0 < rank1) ? rank1 : rank0;
  wire [8:0] past_first = raw + {8'd0, raw >= rank0};
  wire [8:0] past_low = raw + {8'd0, raw >= low};
  wire [8:0] past_high = past_low + {8'd0, past_low >= high};

  reg  [8:0] adjusted;

  always @(*) begin
    case (draw)
      2'd0: adjusted = raw;
      2'd1: adjusted = past_first;
      default: adjusted = past_high;
    endcase
  end

  // search for the matched entry of that rank: 16-bit chunks, then nibbles
  function [4:0] ones16;
    input [15:0] bits;
    integer index;
    begin
      ones16 = 5'd0;
      for (index = 0; index < 16; index = index + 1)
        ones16 = ones16 + {4'd0, bits[index]};
    end
  endfunction

  wire [15:0] chunk_bits = matched_map[16*chunk +: 16];
  wire [3:0]  nibble_bits = chunk_bits[4*nibble +: 4];
  wire [4:0]  chunk_count = ones16(chunk_bits);
  wire [2:0]  nibble_count = {2'b00, nibble_bits[0]} + {2'b00, nibble_bits[1]} + {2'b00, nibble_bits[2]} + {2'b00, nibble_bits[3]};
  wire        in_chunk = rank < {4'd0, chunk_count};
  wire        in_nibble = rank < {6'd0, nibble_count};

  // position of the set bit of this rank inside the nibble
  wire [1:0] first_two = {1'b0, nibble_bits[0]} + {1'b0, nibble_bits[1]};
  wire [1:0] rank_low = rank[1:0];
  reg  [1:0] position;

  always @(*) begin
    if (nibble_bits[0] && rank_low == 2'd0)
      position = 2'd0;
    else if (nibble_bits[1] && {1'b0, nibble_bits[0]} == rank_low)
      position = 2'd1;
    else if (nibble_bits[2] && first_two == rank_low)
      position = 2'd2;
    else
      position = 2'd3;
  end

  wire [7:0] found = {chunk, nibble, position};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= STEP;
        end
        STEP: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (bit_count == 4'd8)
            state <= ADJUST;
        end
        ADJUST: begin
          state <= CHUNK;
        end
        CHUNK: begin
          if (in_chunk)
            state <= NIBBLE;
        end
        NIBBLE: begin
          if (in_nibble) begin
            if (draw == 2'd2)
              state <= IDLE;
            else
              state <= STEP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (load) begin
      lfsr <= (seed == 16'd0) ? 16'hace1 : seed;
      total <= match_count;
    end

    case (state)
      IDLE: begin
        draw <= 2'd0;
      end
      STEP: begin
        lfsr <= lfsr_next;
        span <= total - {7'd0, draw};
        product <= 25'd0;
        bit_count <= 4'd0;
      end
      MULTIPLY: begin
        product <= product_next;
        span <= {span[7:0], 1'b0};
        bit_count <= bit_count + 4'd1;
      end
      ADJUST: begin
        rank <= adjusted;
        chunk <= 4'd0;
        if (draw == 2'd0)
          rank0 <= adjusted;
        if (draw == 2'd1)
          rank1 <= adjusted;
      end
      CHUNK: begin
        nibble <= 2'd0;
        if (!in_chunk) begin
          rank <= rank - {4'd0, chunk_count};
          chunk <= chunk + 4'd1;
        end
      end
      NIBBLE: begin
        if (in_nibble) begin
          draw <= draw + 2'd1;
          if (draw == 2'd0)
            sample0 <= found;
          if (draw == 2'd1)
            sample1 <= found;
          if (draw == 2'd2)
            sample2 <= found;
        end else begin
          rank <= rank - {6'd0, nibble_count};
          nibble <= nibble + 2'd1;
        end
      end
      default: begin
        draw <= 2'd0;
      end
    endcase
  end

endmodule
