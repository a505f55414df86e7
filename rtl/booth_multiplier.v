module booth_multiplier #(
  parameter MULTIPLICAND_WIDTH = 24,
  parameter MULTIPLIER_WIDTH = 10,
  parameter MULTIPLIER_SIGNED = 0,
  parameter OUTPUT_WIDTH = 36,
  parameter FINAL_ADDER = 0
) (
  input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  wire [MULTIPLIER_WIDTH-1:0]   multiplier,
  output wire [OUTPUT_WIDTH-1:0]       sum,
  output wire [OUTPUT_WIDTH-1:0]       carry
);

  // The product is sum + carry modulo 2^OUTPUT_WIDTH. With FINAL_ADDER the
  // adder is inside and carry is zero. The multiplicand must be at least as
  // wide as the multiplier, so that the last row's one stays clear of the
  // sign constant.

  // an unsigned multiplier takes one more bit to stay positive
  localparam EXTENDED_WIDTH = MULTIPLIER_WIDTH + (MULTIPLIER_SIGNED ? 0 : 1);
  localparam DIGITS = (EXTENDED_WIDTH + 1) / 2;
  localparam ROWS = DIGITS + 1;
  localparam PRODUCT_ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  function integer rows_after;
    input integer rows;
    begin
      rows_after = 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
    end
  endfunction

  function integer tree_levels;
    input integer rows;
    integer level;
    integer count;
    begin
      tree_levels = 0;
      count = rows;
      for (level = 0; level < 32; level = level + 1) begin
        if (count > 2) begin
          count = rows_after(count);
          tree_levels = tree_levels + 1;
        end
      end
    end
  endfunction

  function integer rows_at;
    input integer rows;
    input integer level;
    integer step;
    begin
      rows_at = rows;
      for (step = 0; step < level; step = step + 1)
        rows_at = rows_after(rows_at);
    end
  endfunction

  // every row is kept positive by flipping its sign bit; the flips are paid
  // back by one constant, -sum of 2^(MULTIPLICAND_WIDTH + 2i)
  function [OUTPUT_WIDTH-1:0] sign_constant;
    input integer digits;
    integer digit;
    reg [OUTPUT_WIDTH+2*DIGITS:0] total;
    begin
      total = 0;
      for (digit = 0; digit < digits; digit = digit + 1)
        total = total + ({{(OUTPUT_WIDTH+2*DIGITS){1'b0}}, 1'b1} << (MULTIPLICAND_WIDTH + 2 * digit));
      sign_constant = ~total[OUTPUT_WIDTH-1:0] + 1'b1;
    end
  endfunction

  // carries of the columns below the top one, which falls out of the width
  function [OUTPUT_WIDTH-2:0] majority;
    input [OUTPUT_WIDTH-2:0] first;
    input [OUTPUT_WIDTH-2:0] second;
    input [OUTPUT_WIDTH-2:0] third;
    begin
      majority = (first & second) | (first & third) | (second & third);
    end
  endfunction

  localparam LEVELS = tree_levels(ROWS);
  localparam [OUTPUT_WIDTH-1:0] CONSTANT = sign_constant(DIGITS);

  // multiplier, extended to whole digits, with the implied zero below its LSB
  wire [2*DIGITS:0] recoded_bits;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 2 * DIGITS; bit_index = bit_index + 1) begin : extend
      if (bit_index < MULTIPLIER_WIDTH) begin : copied
        assign recoded_bits[bit_index+1] = multiplier[bit_index];
      end else if (MULTIPLIER_SIGNED != 0) begin : sign_bit
        assign recoded_bits[bit_index+1] = multiplier[MULTIPLIER_WIDTH-1];
      end else begin : zero
        assign recoded_bits[bit_index+1] = 1'b0;
      end
    end
  endgenerate

  assign recoded_bits[0] = 1'b0;

  wire [PRODUCT_ROW_WIDTH:0] multiple = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand, 1'b0};
  wire [DIGITS-1:0]          negative;
  wire [OUTPUT_WIDTH*ROWS-1:0] partial_rows;

  genvar digit;
  genvar position;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
      wire high = recoded_bits[2*digit+2];
      wire middle = recoded_bits[2*digit+1];
      wire low = recoded_bits[2*digit];
      wire single = middle ^ low;
      wire double = (high & ~middle & ~low) | (~high & middle & low);
      wire [PRODUCT_ROW_WIDTH-1:0] partial;

      assign negative[digit] = high;

      // partial product: ones' complement when negative, the one is added below
      for (position = 0; position < PRODUCT_ROW_WIDTH; position = position + 1) begin : select
        assign partial[position] = ((single & multiple[position+1]) | (double & multiple[position])) ^ high;
      end

      wire [PRODUCT_ROW_WIDTH-1:0] encoded = {~partial[PRODUCT_ROW_WIDTH-1], partial[PRODUCT_ROW_WIDTH-2:0]};
      wire [OUTPUT_WIDTH-1:0]      row;

      // the previous row's one sits in the two free bits below this row
      for (position = 0; position < OUTPUT_WIDTH; position = position + 1) begin : place
        if (position >= 2 * digit && position < 2 * digit + PRODUCT_ROW_WIDTH) begin : product_bit
          assign row[position] = encoded[position-2*digit];
        end else if (digit > 0 && position == 2 * digit - 2) begin : one_bit
          assign row[position] = negative[digit-1];
        end else begin : empty_bit
          assign row[position] = 1'b0;
        end
      end

      assign partial_rows[OUTPUT_WIDTH*digit +: OUTPUT_WIDTH] = row;
    end
  endgenerate

  // constant row, with the last row's one below the constant's lowest bit
  wire [OUTPUT_WIDTH-1:0] constant_row;

  generate
    for (position = 0; position < OUTPUT_WIDTH; position = position + 1) begin : constant_place
      if (position == 2 * DIGITS - 2) begin : one_bit
        assign constant_row[position] = CONSTANT[position] | negative[DIGITS-1];
      end else begin : constant_bit
        assign constant_row[position] = CONSTANT[position];
      end
    end
  endgenerate

  assign partial_rows[OUTPUT_WIDTH*DIGITS +: OUTPUT_WIDTH] = constant_row;

  // compressor tree: 4:2 compressors, and one 3:2 where three rows are left
  genvar level;
  genvar group;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : stage
      localparam COUNT = rows_at(ROWS, level);

      wire [OUTPUT_WIDTH*COUNT-1:0] rows;

      if (level == 0) begin : partial_products
        assign rows = partial_rows;
      end else begin : reduce
        localparam IN_ROWS = rows_at(ROWS, level - 1);
        localparam GROUPS = IN_ROWS / 4;
        localparam LEFT = IN_ROWS % 4;

        wire [OUTPUT_WIDTH*IN_ROWS-1:0] previous = stage[level-1].rows;

        for (group = 0; group < GROUPS; group = group + 1) begin : four_to_two
          wire [OUTPUT_WIDTH-1:0] in0 = previous[OUTPUT_WIDTH*(4*group) +: OUTPUT_WIDTH];
          wire [OUTPUT_WIDTH-1:0] in1 = previous[OUTPUT_WIDTH*(4*group+1) +: OUTPUT_WIDTH];
          wire [OUTPUT_WIDTH-1:0] in2 = previous[OUTPUT_WIDTH*(4*group+2) +: OUTPUT_WIDTH];
          wire [OUTPUT_WIDTH-1:0] in3 = previous[OUTPUT_WIDTH*(4*group+3) +: OUTPUT_WIDTH];
          wire [OUTPUT_WIDTH-1:0] first_sum = in0 ^ in1 ^ in2;
          wire [OUTPUT_WIDTH-1:0] across = {majority(in0[OUTPUT_WIDTH-2:0], in1[OUTPUT_WIDTH-2:0], in2[OUTPUT_WIDTH-2:0]), 1'b0};

          assign rows[OUTPUT_WIDTH*(2*group) +: OUTPUT_WIDTH] = first_sum ^ in3 ^ across;
          assign rows[OUTPUT_WIDTH*(2*group+1) +: OUTPUT_WIDTH] = {majority(first_sum[OUTPUT_WIDTH-2:0], in3[OUTPUT_WIDTH-2:0], across[OUTPUT_WIDTH-2:0]), 1'b0};
        end

        if (LEFT == 3) begin : three_to_two
          wire [OUTPUT_WIDTH-1:0] in0 = previous[OUTPUT_WIDTH*(4*GROUPS) +: OUTPUT_WIDTH];
          wire [OUTPUT_WIDTH-1:0] in1 = previous[OUTPUT_WIDTH*(4*GROUPS+1) +: OUTPUT_WIDTH];
          wire [OUTPUT_WIDTH-1:0] in2 = previous[OUTPUT_WIDTH*(4*GROUPS+2) +: OUTPUT_WIDTH];

          assign rows[OUTPUT_WIDTH*(2*GROUPS) +: OUTPUT_WIDTH] = in0 ^ in1 ^ in2;
          assign rows[OUTPUT_WIDTH*(2*GROUPS+1) +: OUTPUT_WIDTH] = {majority(in0[OUTPUT_WIDTH-2:0], in1[OUTPUT_WIDTH-2:0], in2[OUTPUT_WIDTH-2:0]), 1'b0};
        end else if (LEFT > 0) begin : pass
          assign rows[OUTPUT_WIDTH*(2*GROUPS) +: OUTPUT_WIDTH*LEFT] = previous[OUTPUT_WIDTH*(4*GROUPS) +: OUTPUT_WIDTH*LEFT];
        end
      end
    end
  endgenerate

  wire [OUTPUT_WIDTH-1:0] tree_sum = stage[LEVELS].rows[0 +: OUTPUT_WIDTH];
  wire [OUTPUT_WIDTH-1:0] tree_carry = stage[LEVELS].rows[OUTPUT_WIDTH +: OUTPUT_WIDTH];

  generate
    if (FINAL_ADDER != 0) begin : final_adder
      assign sum = tree_sum + tree_carry;
      assign carry = {OUTPUT_WIDTH{1'b0}};
    end else begin : carry_save
      assign sum = tree_sum;
      assign carry = tree_carry;
    end
  endgenerate

endmodule
