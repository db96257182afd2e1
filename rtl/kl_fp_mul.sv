// FP32 multiply in three pipeline stages
//
// The first stage forms the 24 partial products of the significands and reduces them to eight rows with three
// levels of carry-save adders, and the second stage takes those to a sum and a carry row with four more. The
// third stage adds the two rows, normalizes by one bit and rounds to nearest even with an unbounded exponent, then
// flushes a result below the normal range to zero and an overflow to infinity. Subnormal inputs read as zero and
// every NaN result is the canonical quiet NaN.
module kl_fp_mul
  import kl_pkg::*;
(
    input  logic                clk,
    input  logic                advance,
    input  logic [FP_WIDTH-1:0] a,
    input  logic [FP_WIDTH-1:0] b,
    output logic [FP_WIDTH-1:0] product
);

  localparam int ROWS = 24;
  localparam int LEVELS = 7;
  localparam int ROW_COUNT [LEVELS+1] = '{24, 16, 11, 8, 6, 4, 3, 2};
  localparam int MIDDLE = 3;
  localparam int MIDDLE_ROWS = 8;
  localparam int MIDDLE_LOW [MIDDLE_ROWS] = '{0, 4, 7, 10, 14, 17, 21, 23};
  localparam int MIDDLE_HIGH [MIDDLE_ROWS] = '{31, 29, 37, 36, 46, 42, 44, 46};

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

  // Partial products reduced to two rows
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [47:0] rows [LEVELS+1][ROWS];
  logic [47:0] middle_next [MIDDLE_ROWS];
  logic [47:0] middle_rows [MIDDLE_ROWS];

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // Carry-save tree, first levels in the first stage and the rest in the second
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        rows[level][row] = '0;
      end
    end

    for (int row = 0; row < ROWS; row++) begin
      rows[0][row] = significand_b[row] ? (48'(significand_a) << row) : '0;
    end
    for (int row = 0; row < MIDDLE_ROWS; row++) begin
      rows[MIDDLE][row] = middle_rows[row];
    end

    for (int level = 0; level < LEVELS; level++) begin
      if (level != MIDDLE - 1) begin
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < ROW_COUNT[level]) begin
            rows[level+1][2*group] = rows[level][3*group] ^ rows[level][3*group+1] ^ rows[level][3*group+2];
            rows[level+1][2*group+1] = ((rows[level][3*group] & rows[level][3*group+1])
                                        | (rows[level][3*group] & rows[level][3*group+2])
                                        | (rows[level][3*group+1] & rows[level][3*group+2])) << 1;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row >= 3 * (ROW_COUNT[level] / 3) && row < ROW_COUNT[level]) begin
            rows[level+1][2*(ROW_COUNT[level]/3)+row-3*(ROW_COUNT[level]/3)] = rows[level][row];
          end
        end
      end
    end
  end

  // First stage registers: only the bits that the tree can set
  always_comb begin
    for (int row = 0; row < MIDDLE_ROWS; row++) begin
      middle_next[row] = '0;
    end
    for (int group = 0; group < ROWS / 3; group++) begin
      if (3 * group + 2 < ROW_COUNT[MIDDLE-1]) begin
        middle_next[2*group] = rows[MIDDLE-1][3*group] ^ rows[MIDDLE-1][3*group+1] ^ rows[MIDDLE-1][3*group+2];
        middle_next[2*group+1] = ((rows[MIDDLE-1][3*group] & rows[MIDDLE-1][3*group+1])
                                  | (rows[MIDDLE-1][3*group] & rows[MIDDLE-1][3*group+2])
                                  | (rows[MIDDLE-1][3*group+1] & rows[MIDDLE-1][3*group+2])) << 1;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row >= 3 * (ROW_COUNT[MIDDLE-1] / 3) && row < ROW_COUNT[MIDDLE-1]) begin
        middle_next[2*(ROW_COUNT[MIDDLE-1]/3)+row-3*(ROW_COUNT[MIDDLE-1]/3)] = rows[MIDDLE-1][row];
      end
    end
  end

  for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : g_middle
    logic [MIDDLE_HIGH[row]:MIDDLE_LOW[row]] held;

    always_ff @(posedge clk) begin
      if (advance) begin
        held <= middle_next[row][MIDDLE_HIGH[row]:MIDDLE_LOW[row]];
      end
    end

    assign middle_rows[row] = 48'(held) << MIDDLE_LOW[row];
  end

  // Exponent for each of the three ways normalization and rounding can move it
  logic signed [10:0] exponent_base;

  assign exponent_base = signed'({3'b000, exponent_a}) + signed'({3'b000, exponent_b}) - 11'sd127;

  // First stage registers beside the rows
  logic signed [10:0] exponent_base_2;
  logic               sign_2;
  logic               result_nan_2;
  logic               result_infinity_2;
  logic               result_zero_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_base_2 <= exponent_base;
      sign_2 <= sign_a ^ sign_b;
      result_nan_2 <= nan_a | nan_b | (top_a & zero_b) | (top_b & zero_a);
      result_infinity_2 <= top_a | top_b;
      result_zero_2 <= zero_a | zero_b;
    end
  end

  // Second stage registers
  logic [47:0] sum_row;
  logic [47:0] carry_row;
  logic [7:0]  exponent_choice [3];
  logic [2:0]  underflow;
  logic [2:0]  overflow;
  logic        sign;
  logic        result_nan;
  logic        result_infinity;
  logic        result_zero;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_row <= rows[LEVELS][0];
      carry_row <= rows[LEVELS][1];
      for (int step = 0; step < 3; step++) begin
        exponent_choice[step] <= 8'(exponent_base_2 + 11'(step));
        underflow[step] <= exponent_base_2 + 11'(step) <= 11'sd0;
        overflow[step] <= exponent_base_2 + 11'(step) >= 11'sd255;
      end
      sign <= sign_2;
      result_nan <= result_nan_2;
      result_infinity <= result_infinity_2;
      result_zero <= result_zero_2;
    end
  end

  // Carry-propagate add, bits 47:22 of the product
  logic [47:22] full_product;

  assign full_product = 26'((sum_row + carry_row) >> 22);

  // Low product bits all zero, found from the two rows without the carry chain
  logic [21:0] low_equal;
  logic        low_zero;

  for (genvar position = 0; position < 22; position++) begin : g_low_zero
    if (position == 0) begin : g_first
      assign low_equal[position] = !(sum_row[0] ^ carry_row[0]);
    end else begin : g_next
      assign low_equal[position] = (sum_row[position] ^ carry_row[position])
                                   == (sum_row[position-1] | carry_row[position-1]);
    end
  end

  assign low_zero = &low_equal;

  // Rounding for both normalizations, chosen by the top product bit at the end
  logic        normalize;
  logic        sticky_high;
  logic        sticky_low;
  logic        round_high;
  logic        round_low;
  logic        carry_high;
  logic        carry_low;
  logic [22:0] fraction_high;
  logic [22:0] fraction_low;

  assign normalize = full_product[47];
  assign sticky_low = !low_zero;
  assign sticky_high = full_product[22] | sticky_low;
  assign round_high = full_product[23] & (sticky_high | full_product[24]);
  assign round_low = full_product[22] & (sticky_low | full_product[23]);
  assign {carry_high, fraction_high} = {1'b0, full_product[46:24]} + 24'(round_high);
  assign {carry_low, fraction_low} = {1'b0, full_product[45:23]} + 24'(round_low);

  // Result
  logic [1:0]          step;
  logic [22:0]         fraction;
  logic [FP_WIDTH-1:0] result;

  assign step = normalize ? 2'd1 + 2'(carry_high) : 2'(carry_low);
  assign fraction = normalize ? fraction_high : fraction_low;

  always_comb begin
    if (result_nan) begin
      result = FP_QUIET_NAN;
    end else if (result_infinity) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (result_zero || underflow[step]) begin
      result = {sign, 31'd0};
    end else if (overflow[step]) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, exponent_choice[step], fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product <= result;
    end
  end

endmodule
