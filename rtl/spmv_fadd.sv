// FP32 adder in four stages, of which the first three end in a register and the fourth drives sum.
// ADD1 orders the operands by magnitude, ADD2 aligns the smaller one with guard, round and sticky bits
// and adds or subtracts, ADD3 normalizes the sum and ADD4 rounds to nearest even and packs it. Because
// the larger magnitude is always the minuend, the raw sum is never negative. Subnormal inputs are read
// as zero, a rounded exponent below -126 flushes to a signed zero, and every NaN result is 0x7FC00000.
module spmv_fadd (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // operand classes
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign a_inf = a_exponent == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b_exponent == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hFF && b[22:0] != 23'd0;
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // ADD1: trailing zeros, 24 for a zero significand
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;

  always_comb begin
    a_trailing = 5'd24;
    b_trailing = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (a_significand[i]) begin
        a_trailing = 5'(i);
      end
      if (b_significand[i]) begin
        b_trailing = 5'(i);
      end
    end
  end

  // ADD1: order by magnitude
  // A subnormal compares above a zero here, which is harmless because both significands are zero.
  logic       swap;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [4:0] a_shift;
  logic [4:0] b_shift;

  assign swap = b[30:0] > a[30:0];
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign a_shift = a_minus_b > 8'd27 ? 5'd27 : a_minus_b[4:0];
  assign b_shift = b_minus_a > 8'd27 ? 5'd27 : b_minus_a[4:0];

  logic [23:0] add1_big_significand;
  logic [23:0] add1_small_significand;
  logic [4:0]  add1_small_trailing;
  logic [4:0]  add1_shift;
  logic [7:0]  add1_exponent;
  logic        add1_sign;
  logic        add1_subtract;
  logic        add1_nan;
  logic        add1_inf;
  logic        add1_zero_sign;

  // The infinite operand, when there is one, is the larger magnitude, so its sign is add1_sign.
  always_ff @(posedge clk) begin
    add1_big_significand <= swap ? b_significand : a_significand;
    add1_small_significand <= swap ? a_significand : b_significand;
    add1_small_trailing <= swap ? a_trailing : b_trailing;
    add1_shift <= swap ? b_shift : a_shift;
    add1_exponent <= swap ? b_exponent : a_exponent;
    add1_sign <= swap ? b[31] : a[31];
    add1_subtract <= a[31] ^ b[31];
    add1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    add1_inf <= a_inf || b_inf;
    add1_zero_sign <= a[31] && b[31];
  end

  // ADD2: align
  // Bits of {small, 3'b000} below the shift amount leave the field. The sticky bit comes from the
  // trailing zero count, beside the shifter, to keep the OR of the lost bits off the adder's input.
  logic [26:0] shifted;
  logic        sticky;
  logic [26:0] aligned;
  logic [27:0] big_extended;
  logic [27:0] raw_sum;

  assign shifted = {add1_small_significand, 3'b000} >> add1_shift;
  assign sticky = {1'b0, add1_shift} > {1'b0, add1_small_trailing} + 6'd3;
  assign aligned = {shifted[26:1], shifted[0] || sticky};
  assign big_extended = {1'b0, add1_big_significand, 3'b000};

  // ADD2: add or subtract
  always_comb begin
    if (add1_subtract) begin
      raw_sum = big_extended - {1'b0, aligned};
    end else begin
      raw_sum = big_extended + {1'b0, aligned};
    end
  end

  logic [27:0] add2_sum;
  logic [7:0]  add2_exponent;
  logic        add2_sign;
  logic        add2_nan;
  logic        add2_inf;
  logic        add2_zero_sign;

  always_ff @(posedge clk) begin
    add2_sum <= raw_sum;
    add2_exponent <= add1_exponent;
    add2_sign <= add1_sign;
    add2_nan <= add1_nan;
    add2_inf <= add1_inf;
    add2_zero_sign <= add1_zero_sign;
  end

  // ADD3: leading zero count and shift
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic [9:0]  normal_exponent;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 28; i++) begin
      if (add2_sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized = add2_sum << leading_zeros;
  assign normal_exponent = {2'b00, add2_exponent} + 10'd1 - {5'd0, leading_zeros};

  logic [23:0] add3_mantissa;
  logic        add3_round_bit;
  logic        add3_sticky;
  logic [7:0]  add3_exponent;
  logic [7:0]  add3_exponent_next;
  logic        add3_underflow;
  logic        add3_underflow_next;
  logic        add3_overflow;
  logic        add3_overflow_next;
  logic        add3_sign;
  logic        add3_nan;
  logic        add3_inf;
  logic        add3_zero;
  logic        add3_zero_sign;

  // The binary point of add2_sum sits below bit 26, so a sum with its leading one at bit 27 gets
  // one more than the larger exponent. The flags of the exponent and of the exponent plus one are
  // both kept, for a rounding that carries out of the mantissa.
  always_ff @(posedge clk) begin
    add3_mantissa <= normalized[27:4];
    add3_round_bit <= normalized[3];
    add3_sticky <= normalized[2:0] != 3'd0;
    add3_exponent <= normal_exponent[7:0];
    add3_exponent_next <= normal_exponent[7:0] + 8'd1;
    add3_underflow <= normal_exponent[9] || normal_exponent == 10'd0;
    add3_underflow_next <= normal_exponent[9];
    add3_overflow <= !normal_exponent[9] && normal_exponent >= 10'd255;
    add3_overflow_next <= !normal_exponent[9] && normal_exponent >= 10'd254;
    add3_sign <= add2_sign;
    add3_nan <= add2_nan;
    add3_inf <= add2_inf;
    add3_zero <= add2_sum == 28'd0;
    add3_zero_sign <= add2_zero_sign;
  end

  // ADD4: round to nearest even
  logic        round_up;
  logic [22:0] fraction;
  logic        carry;
  logic [7:0]  exponent;
  logic        underflow;
  logic        overflow;

  assign round_up = add3_round_bit && (add3_sticky || add3_mantissa[0]);
  assign fraction = add3_mantissa[22:0] + {22'd0, round_up};
  assign carry = round_up && add3_mantissa == 24'hFF_FFFF;
  assign exponent = carry ? add3_exponent_next : add3_exponent;
  assign underflow = carry ? add3_underflow_next : add3_underflow;
  assign overflow = carry ? add3_overflow_next : add3_overflow;

  // ADD4: pack
  always_comb begin
    if (add3_nan) begin
      sum = CANONICAL_NAN;
    end else if (add3_inf) begin
      sum = {add3_sign, 8'hFF, 23'd0};
    end else if (add3_zero) begin
      sum = {add3_zero_sign, 31'd0};
    end else if (underflow) begin
      sum = {add3_sign, 31'd0};
    end else if (overflow) begin
      sum = {add3_sign, 8'hFF, 23'd0};
    end else begin
      sum = {add3_sign, exponent, fraction};
    end
  end

endmodule
