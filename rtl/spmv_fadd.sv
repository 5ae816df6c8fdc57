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
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign a_inf = a_exponent == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b_exponent == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hFF && b[22:0] != 23'd0;
  assign a_magnitude = {a_exponent, a_zero ? 23'd0 : a[22:0]};
  assign b_magnitude = {b_exponent, b_zero ? 23'd0 : b[22:0]};

  // ADD1: order by magnitude
  logic        swap;
  logic [30:0] big_magnitude;
  logic [30:0] small_magnitude;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exponent_difference;
  logic [4:0]  shift;

  assign swap = b_magnitude > a_magnitude;
  assign big_magnitude = swap ? b_magnitude : a_magnitude;
  assign small_magnitude = swap ? a_magnitude : b_magnitude;
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign exponent_difference = swap ? b_minus_a : a_minus_b;
  assign shift = exponent_difference > 8'd27 ? 5'd27 : exponent_difference[4:0];

  logic [23:0] add1_big_significand;
  logic [23:0] add1_small_significand;
  logic [4:0]  add1_shift;
  logic [7:0]  add1_exponent;
  logic        add1_sign;
  logic        add1_subtract;
  logic        add1_nan;
  logic        add1_inf;
  logic        add1_zero_sign;

  // The infinite operand, when there is one, is the larger magnitude, so its sign is add1_sign.
  always_ff @(posedge clk) begin
    add1_big_significand <= {big_magnitude[30:23] != 8'h00, big_magnitude[22:0]};
    add1_small_significand <= {small_magnitude[30:23] != 8'h00, small_magnitude[22:0]};
    add1_shift <= shift;
    add1_exponent <= big_magnitude[30:23];
    add1_sign <= swap ? b[31] : a[31];
    add1_subtract <= a[31] ^ b[31];
    add1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    add1_inf <= a_inf || b_inf;
    add1_zero_sign <= a[31] && b[31];
  end

  // ADD2: align with sticky
  logic [53:0] shifted;
  logic [26:0] aligned;
  logic [27:0] big_extended;
  logic [27:0] raw_sum;

  assign shifted = {add1_small_significand, 30'd0} >> add1_shift;
  assign aligned = {shifted[53:28], shifted[27] || shifted[26:0] != 27'd0};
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
  logic [9:0]  add3_exponent;
  logic        add3_sign;
  logic        add3_nan;
  logic        add3_inf;
  logic        add3_zero;
  logic        add3_zero_sign;

  // The binary point of add2_sum sits below bit 26, so a sum with its leading one at bit 27 gets
  // one more than the larger exponent.
  always_ff @(posedge clk) begin
    add3_mantissa <= normalized[27:4];
    add3_round_bit <= normalized[3];
    add3_sticky <= normalized[2:0] != 3'd0;
    add3_exponent <= normal_exponent;
    add3_sign <= add2_sign;
    add3_nan <= add2_nan;
    add3_inf <= add2_inf;
    add3_zero <= add2_sum == 28'd0;
    add3_zero_sign <= add2_zero_sign;
  end

  // ADD4: round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic        underflow;
  logic        overflow;

  assign round_up = add3_round_bit && (add3_sticky || add3_mantissa[0]);
  assign rounded = {1'b0, add3_mantissa} + {24'd0, round_up};
  assign exponent = add3_exponent + {9'd0, rounded[24]};
  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow = !exponent[9] && exponent >= 10'd255;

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
      sum = {add3_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
