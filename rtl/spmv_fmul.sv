// BF16 by FP32 multiplier with a two-stage pipeline.
// The first stage forms the 8 by 24 bit significand product, the biased exponent sum and the special
// cases. The second stage normalizes, rounds to nearest even and packs the FP32 product, which is
// registered at its end. Subnormal inputs are read as zero, a rounded exponent below -126 flushes to a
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

  // MUL1: significand product and exponent sum
  logic [31:0] significand_product;
  logic [9:0]  exponent_sum;
  logic        result_nan;
  logic        result_inf;
  logic        result_zero;

  assign significand_product = {1'b1, value[6:0]} * {1'b1, x[22:0]};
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

  // MUL2: normalize by at most one place
  logic        carry_position;
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky;

  assign carry_position = mul1_product[31];
  assign mantissa = carry_position ? mul1_product[31:8] : mul1_product[30:7];
  assign round_bit = carry_position ? mul1_product[7] : mul1_product[6];
  assign sticky = carry_position ? |mul1_product[6:0] : |mul1_product[5:0];

  // MUL2: round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic        underflow;
  logic        overflow;

  assign round_up = round_bit && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent = mul1_exponent + {9'd0, carry_position} + {9'd0, rounded[24]};
  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow = !exponent[9] && exponent >= 10'd255;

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
      packed_product = {mul1_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= packed_product;
  end

endmodule
