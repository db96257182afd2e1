// FP32 add in two pipeline stages
//
// The first stage orders the operands by exponent and aligns the other significand to the larger exponent,
// keeping a guard, a round and a sticky bit. The second stage adds or subtracts, normalizes by at most one bit and
// rounds to nearest even with an unbounded exponent. A subtraction of operands whose exponents differ by at most one
// can cancel many bits but is then exact, so we form that difference already in the first stage and only count
// and shift its leading zeros in the second. Results below the normal range flush to zero, an exact zero sum is +0
// unless both operands are -0, and every NaN result is the canonical quiet NaN.
module kl_fp_add
  import kl_pkg::*;
(
    input  logic                clk,
    input  logic                advance,
    input  logic [FP_WIDTH-1:0] a,
    input  logic [FP_WIDTH-1:0] b,
    output logic [FP_WIDTH-1:0] sum
);

  // Operand fields
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       top_a;
  logic       top_b;
  logic       nan_a;
  logic       nan_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign top_a = exponent_a == 8'hFF;
  assign top_b = exponent_b == 8'hFF;
  assign nan_a = top_a & (a[22:0] != '0);
  assign nan_b = top_b & (b[22:0] != '0);

  // Order by exponent, zeros as all-zero magnitudes. Equal exponents only reach the far path in an addition,
  // where the order does not matter, so the full magnitude compare is needed only for the close path.
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic [8:0]  exponent_a_minus_b;
  logic [8:0]  exponent_b_minus_a;
  logic        a_first;
  logic [7:0]  exponent_large;
  logic [23:0] significand_large;
  logic        sign_large;

  assign magnitude_a = zero_a ? '0 : a[30:0];
  assign magnitude_b = zero_b ? '0 : b[30:0];
  assign exponent_a_minus_b = {1'b0, magnitude_a[30:23]} - {1'b0, magnitude_b[30:23]};
  assign exponent_b_minus_a = {1'b0, magnitude_b[30:23]} - {1'b0, magnitude_a[30:23]};
  assign a_first = !exponent_a_minus_b[8];
  assign exponent_large = a_first ? magnitude_a[30:23] : magnitude_b[30:23];
  assign significand_large = a_first ? {!zero_a, magnitude_a[22:0]} : {!zero_b, magnitude_b[22:0]};
  assign sign_large = a_first ? sign_a : sign_b;

  // Align each significand to the other's exponent with guard, round and sticky. Both are shifted at once and
  // the order picks one after, so the exponent compare does not delay the shifter.
  logic [26:0] extended_a;
  logic [26:0] extended_b;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic        lost_a;
  logic        lost_b;
  logic [26:0] aligned;
  logic        lost;

  assign extended_a = {!zero_a, magnitude_a[22:0], 3'b000};
  assign extended_b = {!zero_b, magnitude_b[22:0], 3'b000};

  always_comb begin
    if (exponent_b_minus_a[7:0] >= 8'd27) begin
      aligned_a = '0;
      lost_a = extended_a != '0;
    end else begin
      aligned_a = extended_a >> exponent_b_minus_a[4:0];
      lost_a = (extended_a & ~(27'h7FF_FFFF << exponent_b_minus_a[4:0])) != '0;
    end
    if (exponent_a_minus_b[7:0] >= 8'd27) begin
      aligned_b = '0;
      lost_b = extended_b != '0;
    end else begin
      aligned_b = extended_b >> exponent_a_minus_b[4:0];
      lost_b = (extended_b & ~(27'h7FF_FFFF << exponent_a_minus_b[4:0])) != '0;
    end
  end

  assign aligned = a_first ? aligned_b : aligned_a;
  assign lost = a_first ? lost_b : lost_a;

  // Close subtraction, exact, large significand at bits 24:1. With equal exponents the borrow of a - b orders
  // the operands, so no separate magnitude compare is needed.
  logic [25:0] close_a_b;
  logic [24:0] close_b_a;
  logic [24:0] close_a_half_b;
  logic [24:0] close_b_half_a;
  logic        exponents_equal;
  logic        a_one_above;
  logic        b_one_above;
  logic        b_larger;
  logic [24:0] close_difference;

  assign close_a_b = {1'b0, !zero_a, magnitude_a[22:0], 1'b0} - {1'b0, !zero_b, magnitude_b[22:0], 1'b0};
  assign close_b_a = {!zero_b, magnitude_b[22:0], 1'b0} - {!zero_a, magnitude_a[22:0], 1'b0};
  assign close_a_half_b = {!zero_a, magnitude_a[22:0], 1'b0} - {1'b0, !zero_b, magnitude_b[22:0]};
  assign close_b_half_a = {!zero_b, magnitude_b[22:0], 1'b0} - {1'b0, !zero_a, magnitude_a[22:0]};
  assign exponents_equal = magnitude_a[30:23] == magnitude_b[30:23];
  assign a_one_above = exponent_a_minus_b == 9'd1;
  assign b_one_above = exponent_b_minus_a == 9'd1;
  assign b_larger = close_a_b[25];

  always_comb begin
    if (a_one_above) begin
      close_difference = close_a_half_b;
    end else if (b_one_above) begin
      close_difference = close_b_half_a;
    end else if (b_larger) begin
      close_difference = close_b_a;
    end else begin
      close_difference = close_a_b[24:0];
    end
  end

  // Exponent for each way normalization and rounding can move it, from one below to two above
  logic [7:0] exponent_choice [4];
  logic [3:0] underflow;
  logic [3:0] overflow;

  // First stage registers
  logic        subtract;
  logic        close;
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [26:0] addend;
  logic [24:0] difference;
  logic        sign;
  logic        close_sign;
  logic        result_nan;
  logic        result_infinity;
  logic        infinity_sign;
  logic        both_zero;
  logic        zero_sign;

  always_ff @(posedge clk) begin
    if (advance) begin
      subtract <= sign_a ^ sign_b;
      close <= (sign_a ^ sign_b) & (exponents_equal | a_one_above | b_one_above);
      exponent <= exponent_large;
      for (int step = 0; step < 4; step++) begin
        exponent_choice[step] <= 8'({1'b0, exponent_large} + 9'(step) - 9'd1);
        underflow[step] <= {1'b0, exponent_large} + 9'(step) <= 9'd1;
        overflow[step] <= {1'b0, exponent_large} + 9'(step) >= 9'd256;
      end
      significand <= significand_large;
      addend <= (sign_a ^ sign_b) ? ~{aligned[26:1], aligned[0] | lost} : {aligned[26:1], aligned[0] | lost};
      difference <= close_difference;
      sign <= sign_large;
      close_sign <= (a_one_above || (!b_one_above && !b_larger)) ? sign_a : sign_b;
      result_nan <= nan_a | nan_b | (top_a & top_b & (sign_a ^ sign_b));
      result_infinity <= top_a | top_b;
      infinity_sign <= top_a ? sign_a : sign_b;
      both_zero <= zero_a & zero_b;
      zero_sign <= sign_a & sign_b;
    end
  end

  // Far path: add or subtract, then one bit of normalization
  logic [27:0] total;

  // The addend is held inverted for a subtraction, which then only needs the carry in
  assign total = {1'b0, significand, 3'b000} + {subtract, addend} + 28'(subtract);

  // Rounding for each normalization, chosen by the top bits of the total at the end
  logic        round_up [3];
  logic        fraction_carry [3];
  logic [22:0] fraction_choice [3];

  assign round_up[0] = total[1] & (total[0] | total[2]);
  assign round_up[1] = total[2] & ((total[1:0] != '0) | total[3]);
  assign round_up[2] = total[3] & ((total[2:0] != '0) | total[4]);
  assign {fraction_carry[0], fraction_choice[0]} = {1'b0, total[24:2]} + 24'(round_up[0]);
  assign {fraction_carry[1], fraction_choice[1]} = {1'b0, total[25:3]} + 24'(round_up[1]);
  assign {fraction_carry[2], fraction_choice[2]} = {1'b0, total[26:4]} + 24'(round_up[2]);

  logic [1:0]  normalization;
  logic [1:0]  step;
  logic [22:0] fraction;

  assign normalization = total[27] ? 2'd2 : (total[26] ? 2'd1 : 2'd0);
  assign step = normalization + 2'(fraction_carry[normalization]);
  assign fraction = fraction_choice[normalization];

  // Close path: cancellation of one bit or more, no rounding
  logic        cancelled;
  logic [4:0]  leading_zeros;
  logic [22:0] close_fraction;
  logic signed [9:0] close_biased;

  assign cancelled = close & !difference[24];

  always_comb begin
    leading_zeros = 5'd25;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (difference[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  end

  assign close_fraction = 23'(difference << leading_zeros >> 1);
  assign close_biased = signed'({2'b00, exponent}) - signed'({5'd0, leading_zeros});

  // Result
  logic [FP_WIDTH-1:0] result;

  always_comb begin
    if (result_nan) begin
      result = FP_QUIET_NAN;
    end else if (result_infinity) begin
      result = {infinity_sign, 8'hFF, 23'd0};
    end else if (both_zero) begin
      result = {zero_sign, 31'd0};
    end else if (cancelled) begin
      if (difference == '0) begin
        result = '0;
      end else if (close_biased <= 10'sd0) begin
        result = {close_sign, 31'd0};
      end else begin
        result = {close_sign, close_biased[7:0], close_fraction};
      end
    end else if (underflow[step]) begin
      result = {sign, 31'd0};
    end else if (overflow[step]) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, exponent_choice[step], fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum <= result;
    end
  end

endmodule
