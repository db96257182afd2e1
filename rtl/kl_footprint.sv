// Footprint unit: decode depth and row of each hit
//
// We compute the cone width at the hit as spread times distance plus width at the origin, a three-stage multiply
// followed by a two-stage add. Beside them the row at each depth and the depth for each possible natural depth
// after bias and clamp are prepared, along with the edge length's fields. The last stage finds the natural depth
// from the exponent difference of edge length and width and one significand compare, then selects. All stages
// advance together while the front end runs. An invalidation token from the hit port travels down the stages as a
// flag in place of a hit.
module kl_footprint
  import kl_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         freeze,
    input  logic                         front_hold,
    input  logic                         hp_valid,
    input  logic                         hp_inv,
    input  logic [HIT_WIDTH-1:0]         hp_data,
    input  logic [BIAS_WIDTH-1:0]        hp_bias,
    input  logic [BASE_WIDTH-1:0]        hp_base,
    output logic                         hp_take,
    output logic                         fp_valid,
    output logic                         fp_inv,
    output logic [DEPTH_WIDTH-1:0]       fp_depth,
    output logic [ROW_WIDTH-1:0]         fp_row,
    output logic [TAG_WIDTH-1:0]         fp_tag,
    output logic [INDEX_WIDTH-1:0]       fp_subtri,
    output logic [BASE_WIDTH-1:0]        fp_base,
    output logic [INDEX_WIDTH-1:0]       fp_ahead_subtri,
    output logic [3*INDEX_WIDTH-1:0]     fp_ahead_nbr
);

  localparam int DEPTHS = MAX_DEPTH + 1;

  logic front_run;

  assign front_run = !freeze & !front_hold;
  assign hp_take = hp_valid & front_run;

  // Local copy of the reset. The synchronized reset reaches the whole block, so we take it through one register
  // here and keep its tree off the valid flops. The unit enters and leaves reset one edge after the rest, which is
  // before the hit port can hand it the first hit.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Fields of the record at the skid head
  logic [FP_WIDTH-1:0]      hit_distance;
  logic [FP_WIDTH-1:0]      hit_cone_width;
  logic [FP_WIDTH-1:0]      hit_cone_spread;
  logic [FP_WIDTH-1:0]      hit_edge_length;
  logic [UNORM16_WIDTH-1:0] hit_u;
  logic [UNORM16_WIDTH-1:0] hit_v;
  logic [INDEX_WIDTH-1:0]   hit_subtri;
  logic [3*INDEX_WIDTH-1:0] hit_nbr;
  logic [TAG_WIDTH-1:0]     hit_tag;

  assign hit_distance = hp_data[HIT_DISTANCE_LSB+:FP_WIDTH];
  assign hit_cone_width = hp_data[HIT_CONE_WIDTH_LSB+:FP_WIDTH];
  assign hit_cone_spread = hp_data[HIT_CONE_SPREAD_LSB+:FP_WIDTH];
  assign hit_edge_length = hp_data[HIT_EDGE_LENGTH_LSB+:FP_WIDTH];
  assign hit_u = hp_data[HIT_U_LSB+:UNORM16_WIDTH];
  assign hit_v = hp_data[HIT_V_LSB+:UNORM16_WIDTH];
  assign hit_subtri = hp_data[HIT_SUBTRI_LSB+:INDEX_WIDTH];
  assign hit_nbr = hp_data[HIT_NBR0_LSB+:3*INDEX_WIDTH];
  assign hit_tag = hp_data[HIT_TAG_LSB+:TAG_WIDTH];

  // Width at the hit
  logic [FP_WIDTH-1:0] product;
  logic [FP_WIDTH-1:0] width;
  logic [FP_WIDTH-1:0] cone_width_2;
  logic [FP_WIDTH-1:0] cone_width_3;
  logic [FP_WIDTH-1:0] cone_width_4;

  kl_fp_mul multiply (
      .clk(clk),
      .advance(front_run),
      .a(hit_cone_spread),
      .b(hit_distance),
      .product(product)
  );

  kl_fp_add add (
      .clk(clk),
      .advance(front_run),
      .a(product),
      .b(cone_width_4),
      .sum(width)
  );

  // Valid and token flags of stages 2 to 6
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic inv_2;
  logic inv_3;
  logic inv_4;
  logic inv_5;
  logic inv_6;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      fp_valid <= 1'b0;
      inv_2 <= 1'b0;
      inv_3 <= 1'b0;
      inv_4 <= 1'b0;
      inv_5 <= 1'b0;
      inv_6 <= 1'b0;
      fp_inv <= 1'b0;
    end else if (front_run) begin
      valid_2 <= hp_valid & !hp_inv;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      fp_valid <= valid_6;
      inv_2 <= hp_valid & hp_inv;
      inv_3 <= inv_2;
      inv_4 <= inv_3;
      inv_5 <= inv_4;
      inv_6 <= inv_5;
      fp_inv <= inv_6;
    end
  end

  // Record fields beside the arithmetic
  logic [FP_WIDTH-1:0]      edge_length_2;
  logic [FP_WIDTH-1:0]      edge_length_3;
  logic [FP_WIDTH-1:0]      edge_length_4;
  logic [FP_WIDTH-1:0]      edge_length_5;
  logic [UNORM16_WIDTH-1:0] u_2;
  logic [UNORM16_WIDTH-1:0] v_2;
  logic [BIAS_WIDTH-1:0]    bias_2;
  logic [BIAS_WIDTH-1:0]    bias_3;
  logic [BIAS_WIDTH-1:0]    bias_4;
  logic [INDEX_WIDTH-1:0]   subtri_2;
  logic [INDEX_WIDTH-1:0]   subtri_3;
  logic [INDEX_WIDTH-1:0]   subtri_4;
  logic [INDEX_WIDTH-1:0]   subtri_5;
  logic [INDEX_WIDTH-1:0]   subtri_6;
  logic [3*INDEX_WIDTH-1:0] nbr_2;
  logic [3*INDEX_WIDTH-1:0] nbr_3;
  logic [3*INDEX_WIDTH-1:0] nbr_4;
  logic [3*INDEX_WIDTH-1:0] nbr_5;
  logic [3*INDEX_WIDTH-1:0] nbr_6;
  logic [TAG_WIDTH-1:0]     tag_2;
  logic [TAG_WIDTH-1:0]     tag_3;
  logic [TAG_WIDTH-1:0]     tag_4;
  logic [TAG_WIDTH-1:0]     tag_5;
  logic [TAG_WIDTH-1:0]     tag_6;
  logic [BASE_WIDTH-1:0]    base_2;
  logic [BASE_WIDTH-1:0]    base_3;
  logic [BASE_WIDTH-1:0]    base_4;
  logic [BASE_WIDTH-1:0]    base_5;
  logic [BASE_WIDTH-1:0]    base_6;

  always_ff @(posedge clk) begin
    if (front_run) begin
      cone_width_2 <= hit_cone_width;
      edge_length_2 <= hit_edge_length;
      u_2 <= hit_u;
      v_2 <= hit_v;
      bias_2 <= hp_bias;
      subtri_2 <= hit_subtri;
      nbr_2 <= hit_nbr;
      tag_2 <= hit_tag;
      base_2 <= hp_base;

      cone_width_3 <= cone_width_2;
      edge_length_3 <= edge_length_2;
      bias_3 <= bias_2;
      subtri_3 <= subtri_2;
      nbr_3 <= nbr_2;
      tag_3 <= tag_2;
      base_3 <= base_2;

      cone_width_4 <= cone_width_3;
      edge_length_4 <= edge_length_3;
      bias_4 <= bias_3;
      subtri_4 <= subtri_3;
      nbr_4 <= nbr_3;
      tag_4 <= tag_3;
      base_4 <= base_3;

      edge_length_5 <= edge_length_4;
      subtri_5 <= subtri_4;
      nbr_5 <= nbr_4;
      tag_5 <= tag_4;
      base_5 <= base_4;

      subtri_6 <= subtri_5;
      nbr_6 <= nbr_5;
      tag_6 <= tag_5;
      base_6 <= base_5;
    end
  end

  // Row at each depth: the strip's lower row, or its upper one for an inverted microtriangle. Fractions of u and
  // v that sum to exactly one count as upright, and strip 1 has no inverted microtriangle.
  logic [ROW_WIDTH-1:0] strip_row_3 [DEPTHS];
  logic [DEPTHS-1:0]    inverted_3;
  logic [ROW_WIDTH-1:0] row_at_depth_4 [DEPTHS];

  always_ff @(posedge clk) begin
    if (front_run) begin
      for (int depth = 0; depth < DEPTHS; depth++) begin
        strip_row_3[depth] <= 6'(7'd1 << depth) - 6'(v_2 >> (16 - depth));
        inverted_3[depth] <= {1'b0, 16'(u_2 << depth)} + {1'b0, 16'(v_2 << depth)} > 17'h10000;
        if (inverted_3[depth] && strip_row_3[depth] > 6'd1) begin
          row_at_depth_4[depth] <= strip_row_3[depth] - 6'd1;
        end else begin
          row_at_depth_4[depth] <= strip_row_3[depth];
        end
      end
    end
  end

  // Depth and row for each natural depth
  logic signed [4:0]      biased_depth [DEPTHS];
  logic [DEPTH_WIDTH-1:0] depth_choice [DEPTHS];
  logic [DEPTH_WIDTH-1:0] depth_choice_5 [DEPTHS];
  logic [DEPTH_WIDTH-1:0] depth_choice_6 [DEPTHS];
  logic [ROW_WIDTH-1:0]   row_choice [DEPTHS];
  logic [ROW_WIDTH-1:0]   row_choice_5 [DEPTHS];
  logic [ROW_WIDTH-1:0]   row_choice_6 [DEPTHS];

  always_comb begin
    for (int natural = 0; natural < DEPTHS; natural++) begin
      biased_depth[natural] = 5'(natural) + {bias_4[3], bias_4};
      if (biased_depth[natural] < 5'sd0) begin
        depth_choice[natural] = 3'd0;
      end else if (biased_depth[natural] > 5'sd5) begin
        depth_choice[natural] = 3'd5;
      end else begin
        depth_choice[natural] = biased_depth[natural][2:0];
      end
      row_choice[natural] = row_at_depth_4[depth_choice[natural]];
    end
  end

  always_ff @(posedge clk) begin
    if (front_run) begin
      for (int natural = 0; natural < DEPTHS; natural++) begin
        depth_choice_5[natural] <= depth_choice[natural];
        row_choice_5[natural] <= row_choice[natural];
        depth_choice_6[natural] <= depth_choice_5[natural];
        row_choice_6[natural] <= row_choice_5[natural];
      end
    end
  end

  // Edge length fields, ready for the last stage
  logic [FP_WIDTH-1:0]    edge_length_6;
  logic                   edge_normal_6;
  logic [DEPTH_WIDTH-1:0] edge_flush_depth_6;

  always_ff @(posedge clk) begin
    if (front_run) begin
      edge_length_6 <= edge_length_5;
      edge_normal_6 <= !edge_length_5[31] && edge_length_5[30:23] != 8'd0 && edge_length_5[30:23] != 8'hFF;
      edge_flush_depth_6 <= edge_length_5[30:23] < 8'd5 ? edge_length_5[25:23] : 3'd5;
    end
  end

  assign fp_ahead_subtri = subtri_6;
  assign fp_ahead_nbr = nbr_6;

  // Natural depth. When the edge length fits at depth 0 the answer is 0, whatever the operands. Otherwise only a
  // positive normal edge length can fit deeper: against a zero width first where it flushes to zero, and against
  // a positive normal width at the first depth that takes its exponent below the width's, or to the width's with
  // a significand no larger.
  logic              fits_whole;
  logic              width_zero;
  logic              width_positive_normal;
  logic              significand_above;
  logic signed [9:0] exponent_gap;
  logic signed [9:0] first_depth;
  logic [DEPTH_WIDTH-1:0] natural_depth;

  kl_fp_less_equal compare (
      .a(edge_length_6),
      .b(width),
      .less_equal(fits_whole)
  );

  assign width_zero = width[30:23] == 8'd0;
  assign width_positive_normal = !width[31] && !width_zero && width[30:23] != 8'hFF;
  assign significand_above = edge_length_6[22:0] > width[22:0];
  assign exponent_gap = signed'({2'b00, edge_length_6[30:23]}) - signed'({2'b00, width[30:23]});
  assign first_depth = exponent_gap + 10'(significand_above);

  always_comb begin
    if (fits_whole) begin
      natural_depth = 3'd0;
    end else if (edge_normal_6 && width_zero) begin
      natural_depth = edge_flush_depth_6;
    end else if (edge_normal_6 && width_positive_normal) begin
      if (first_depth < signed'({7'd0, edge_flush_depth_6})) begin
        natural_depth = first_depth[2:0];
      end else begin
        natural_depth = edge_flush_depth_6;
      end
    end else begin
      natural_depth = 3'd5;
    end
  end

  // Stage 7 registers
  always_ff @(posedge clk) begin
    if (front_run) begin
      fp_depth <= depth_choice_6[natural_depth];
      fp_row <= row_choice_6[natural_depth];
      fp_tag <= tag_6;
      fp_subtri <= subtri_6;
      fp_base <= base_6;
    end
  end

endmodule
