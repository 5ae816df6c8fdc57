// BF16 by FP32 multiplier with a two-stage pipeline.
// The first stage forms the 8 by 24 bit significand product in a carry-save tree, the biased exponent
// sum and the special cases. The second stage rounds to nearest even and packs the FP32 product, which
// is registered at its end. Subnormal inputs are read as zero, a rounded exponent below -126 flushes to a
// signed zero, and every NaN result is 0x7FC00000.
module spmv_fmul (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [31:0] x,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // operand classes
  logic [7:0] value_exponent;
  logic [7:0] x_exponent;
  logic       value_zero;
  logic       value_inf;
  logic       value_nan;
  logic       x_zero;
  logic       x_inf;
  logic       x_nan;

  assign value_exponent = value[14:7];
  assign x_exponent = x[30:23];
  assign value_zero = value_exponent == 8'h00;
  assign value_inf = value_exponent == 8'hFF && value[6:0] == 7'd0;
  assign value_nan = value_exponent == 8'hFF && value[6:0] != 7'd0;
  assign x_zero = x_exponent == 8'h00;
  assign x_inf = x_exponent == 8'hFF && x[22:0] == 23'd0;
  assign x_nan = x_exponent == 8'hFF && x[22:0] != 23'd0;

  // MUL1: partial products
  logic [7:0]  value_significand;
  logic [23:0] x_significand;
  logic [31:0] partial [8];

  assign value_significand = {1'b1, value[6:0]};
  assign x_significand = {1'b1, x[22:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = value_significand[i] ? {8'd0, x_significand} << i : 32'd0;
    end
  end

  // MUL1: carry-save tree
  // The product is written as full adder rows rather than with the product operator, because the
  // Booth mapping that synthesis gives an 8 by 24 product is both slower and larger.
  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  logic [63:0] level1_low;
  logic [63:0] level1_high;
  logic [63:0] level2_low;
  logic [63:0] level2_high;
  logic [63:0] level3;
  logic [63:0] level4;
  logic [31:0] significand_product;

  assign level1_low = compress(partial[0], partial[1], partial[2]);
  assign level1_high = compress(partial[3], partial[4], partial[5]);
  assign level2_low = compress(level1_low[31:0], level1_low[63:32], level1_high[31:0]);
  assign level2_high = compress(level1_high[63:32], partial[6], partial[7]);
  assign level3 = compress(level2_low[31:0], level2_low[63:32], level2_high[31:0]);
  assign level4 = compress(level3[31:0], level3[63:32], level2_high[63:32]);
  assign significand_product = level4[31:0] + level4[63:32];

  // MUL1: exponent and special cases
  logic [9:0] exponent_sum;
  logic       result_nan;
  logic       result_inf;
  logic       result_zero;

  assign exponent_sum = {2'b00, value_exponent} + {2'b00, x_exponent} - 10'd127;
  assign result_nan = value_nan || x_nan || (value_inf && x_zero) || (x_inf && value_zero);
  assign result_inf = value_inf || x_inf;
  assign result_zero = value_zero || x_zero;

  logic [31:0] mul1_product;
  logic [9:0]  mul1_exponent;
  logic        mul1_sign;
  logic        mul1_nan;
  logic        mul1_inf;
  logic        mul1_zero;

  always_ff @(posedge clk) begin
    mul1_product <= significand_product;
    mul1_exponent <= exponent_sum;
    mul1_sign <= value[15] ^ x[31];
    mul1_nan <= result_nan;
    mul1_inf <= result_inf;
    mul1_zero <= result_zero;
  end

  // MUL2: round both alignments to nearest even
  // The product lies in [1, 4), so its leading one is bit 31 or bit 30, and both cases are rounded at
  // once. Only the lower alignment can carry out of its mantissa: the product is at most
  // 255 * (2^24 - 1), below 2^32 - 2^24, so bits 31 to 8 are never all ones.
  logic [22:0] high_fraction;
  logic [22:0] low_fraction;
  logic        high_round_up;
  logic        low_round_up;
  logic        low_carry;

  assign high_round_up = mul1_product[7] && (mul1_product[6:0] != 7'd0 || mul1_product[8]);
  assign low_round_up = mul1_product[6] && (mul1_product[5:0] != 6'd0 || mul1_product[7]);
  assign high_fraction = mul1_product[30:8] + {22'd0, high_round_up};
  assign low_fraction = mul1_product[29:7] + {22'd0, low_round_up};
  assign low_carry = low_round_up && mul1_product[30:7] == 24'hFF_FFFF;

  // MUL2: exponent and its flags, with and without one more
  logic [9:0] exponent_next;
  logic       exponent_underflow;
  logic       exponent_overflow;
  logic       next_underflow;
  logic       next_overflow;

  assign exponent_next = mul1_exponent + 10'd1;
  assign exponent_underflow = mul1_exponent[9] || mul1_exponent == 10'd0;
  assign exponent_overflow = !mul1_exponent[9] && mul1_exponent >= 10'd255;
  assign next_underflow = exponent_next[9] || exponent_next == 10'd0;
  assign next_overflow = !exponent_next[9] && exponent_next >= 10'd255;

  // MUL2: select
  logic        step;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        underflow;
  logic        overflow;

  assign step = mul1_product[31] || low_carry;
  assign fraction = mul1_product[31] ? high_fraction : low_fraction;
  assign exponent = step ? exponent_next[7:0] : mul1_exponent[7:0];
  assign underflow = step ? next_underflow : exponent_underflow;
  assign overflow = step ? next_overflow : exponent_overflow;

  // MUL2: pack
  logic [31:0] packed_product;

  always_comb begin
    if (mul1_nan) begin
      packed_product = CANONICAL_NAN;
    end else if (mul1_inf) begin
      packed_product = {mul1_sign, 8'hFF, 23'd0};
    end else if (mul1_zero || underflow) begin
      packed_product = {mul1_sign, 31'd0};
    end else if (overflow) begin
      packed_product = {mul1_sign, 8'hFF, 23'd0};
    end else begin
      packed_product = {mul1_sign, exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    product <= packed_product;
  end

endmodule
