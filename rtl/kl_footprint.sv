// Footprint unit: decode depth and row of each hit
//
// We compute the cone width at the hit as spread times distance plus width at the origin, a two-stage multiply
// followed by a two-stage add. Beside them the scaled edge lengths, the depth for each possible natural depth after
// bias and clamp, and the matching row are prepared, so the last stage only compares the width with six scaled
// edge lengths and selects. All stages advance together while the front end runs. An invalidation token from the
// hit port travels down the stages as a flag in place of a hit.
module kl_footprint
  import kl_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         freeze,
    input  logic                         front_hold,
    input  logic                         hp_valid,
    input  logic                         hp_inv,
    // The barycentric u is carried but never used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [HIT_WIDTH-1:0]         hp_data,
    /* verilator lint_on UNUSEDSIGNAL */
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

  // Fields of the record at the skid head
  logic [FP_WIDTH-1:0]      hit_distance;
  logic [FP_WIDTH-1:0]      hit_cone_width;
  logic [FP_WIDTH-1:0]      hit_cone_spread;
  logic [FP_WIDTH-1:0]      hit_edge_length;
  logic [UNORM16_WIDTH-1:0] hit_v;
  logic [INDEX_WIDTH-1:0]   hit_subtri;
  logic [3*INDEX_WIDTH-1:0] hit_nbr;
  logic [TAG_WIDTH-1:0]     hit_tag;

  assign hit_distance = hp_data[HIT_DISTANCE_LSB+:FP_WIDTH];
  assign hit_cone_width = hp_data[HIT_CONE_WIDTH_LSB+:FP_WIDTH];
  assign hit_cone_spread = hp_data[HIT_CONE_SPREAD_LSB+:FP_WIDTH];
  assign hit_edge_length = hp_data[HIT_EDGE_LENGTH_LSB+:FP_WIDTH];
  assign hit_v = hp_data[HIT_V_LSB+:UNORM16_WIDTH];
  assign hit_subtri = hp_data[HIT_SUBTRI_LSB+:INDEX_WIDTH];
  assign hit_nbr = hp_data[HIT_NBR0_LSB+:3*INDEX_WIDTH];
  assign hit_tag = hp_data[HIT_TAG_LSB+:TAG_WIDTH];

  // Width at the hit
  logic [FP_WIDTH-1:0] product;
  logic [FP_WIDTH-1:0] width;
  logic [FP_WIDTH-1:0] cone_width_2;
  logic [FP_WIDTH-1:0] cone_width_3;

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
      .b(cone_width_3),
      .sum(width)
  );

  // Stages 2 to 4 carry the record
  logic                     valid_2;
  logic                     valid_3;
  logic                     valid_4;
  logic                     valid_5;
  logic                     inv_2;
  logic                     inv_3;
  logic                     inv_4;
  logic                     inv_5;
  logic [FP_WIDTH-1:0]      edge_length_2;
  logic [FP_WIDTH-1:0]      edge_length_3;
  logic [FP_WIDTH-1:0]      edge_length_4;
  logic [UNORM16_WIDTH-1:0] v_2;
  logic [UNORM16_WIDTH-1:0] v_3;
  logic [UNORM16_WIDTH-1:0] v_4;
  logic [BIAS_WIDTH-1:0]    bias_2;
  logic [BIAS_WIDTH-1:0]    bias_3;
  logic [BIAS_WIDTH-1:0]    bias_4;
  logic [INDEX_WIDTH-1:0]   subtri_2;
  logic [INDEX_WIDTH-1:0]   subtri_3;
  logic [INDEX_WIDTH-1:0]   subtri_4;
  logic [INDEX_WIDTH-1:0]   subtri_5;
  logic [3*INDEX_WIDTH-1:0] nbr_2;
  logic [3*INDEX_WIDTH-1:0] nbr_3;
  logic [3*INDEX_WIDTH-1:0] nbr_4;
  logic [3*INDEX_WIDTH-1:0] nbr_5;
  logic [TAG_WIDTH-1:0]     tag_2;
  logic [TAG_WIDTH-1:0]     tag_3;
  logic [TAG_WIDTH-1:0]     tag_4;
  logic [TAG_WIDTH-1:0]     tag_5;
  logic [BASE_WIDTH-1:0]    base_2;
  logic [BASE_WIDTH-1:0]    base_3;
  logic [BASE_WIDTH-1:0]    base_4;
  logic [BASE_WIDTH-1:0]    base_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      fp_valid <= 1'b0;
      inv_2 <= 1'b0;
      inv_3 <= 1'b0;
      inv_4 <= 1'b0;
      inv_5 <= 1'b0;
      fp_inv <= 1'b0;
    end else if (front_run) begin
      valid_2 <= hp_valid & !hp_inv;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      fp_valid <= valid_5;
      inv_2 <= hp_valid & hp_inv;
      inv_3 <= inv_2;
      inv_4 <= inv_3;
      inv_5 <= inv_4;
      fp_inv <= inv_5;
    end
  end

  always_ff @(posedge clk) begin
    if (front_run) begin
      cone_width_2 <= hit_cone_width;
      edge_length_2 <= hit_edge_length;
      v_2 <= hit_v;
      bias_2 <= hp_bias;
      subtri_2 <= hit_subtri;
      nbr_2 <= hit_nbr;
      tag_2 <= hit_tag;
      base_2 <= hp_base;

      cone_width_3 <= cone_width_2;
      edge_length_3 <= edge_length_2;
      v_3 <= v_2;
      bias_3 <= bias_2;
      subtri_3 <= subtri_2;
      nbr_3 <= nbr_2;
      tag_3 <= tag_2;
      base_3 <= base_2;

      edge_length_4 <= edge_length_3;
      v_4 <= v_3;
      bias_4 <= bias_3;
      subtri_4 <= subtri_3;
      nbr_4 <= nbr_3;
      tag_4 <= tag_3;
      base_4 <= base_3;

      subtri_5 <= subtri_4;
      nbr_5 <= nbr_4;
      tag_5 <= tag_4;
      base_5 <= base_4;
    end
  end

  // Scaled edge lengths, exact, flushed below the normal range
  logic [FP_WIDTH-1:0] scaled_length [DEPTHS];

  always_comb begin
    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (edge_length_4[30:23] == 8'hFF) begin
        scaled_length[depth] = edge_length_4;
      end else if (edge_length_4[30:23] <= 8'(depth)) begin
        scaled_length[depth] = {edge_length_4[31], 31'd0};
      end else begin
        scaled_length[depth] = {edge_length_4[31], edge_length_4[30:23] - 8'(depth), edge_length_4[22:0]};
      end
    end
  end

  // Depth and row for each natural depth
  logic signed [4:0]      biased_depth [DEPTHS];
  logic [DEPTH_WIDTH-1:0] depth_choice [DEPTHS];
  logic [ROW_WIDTH-1:0]   row_choice [DEPTHS];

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
      row_choice[natural] = 6'(7'd1 << depth_choice[natural]) - 6'({v_4, 5'd0} >> (5'd21 - 5'(depth_choice[natural])));
    end
  end

  // Stage 5 registers
  logic [FP_WIDTH-1:0]    scaled_length_5 [DEPTHS];
  logic [DEPTH_WIDTH-1:0] depth_choice_5 [DEPTHS];
  logic [ROW_WIDTH-1:0]   row_choice_5 [DEPTHS];

  always_ff @(posedge clk) begin
    if (front_run) begin
      for (int depth = 0; depth < DEPTHS; depth++) begin
        scaled_length_5[depth] <= scaled_length[depth];
        depth_choice_5[depth] <= depth_choice[depth];
        row_choice_5[depth] <= row_choice[depth];
      end
    end
  end

  assign fp_ahead_subtri = subtri_5;
  assign fp_ahead_nbr = nbr_5;

  // Natural depth: first scaled length within the width
  logic [DEPTHS-1:0] fits;
  logic [DEPTHS-1:0] first_fit;

  for (genvar depth = 0; depth < DEPTHS; depth++) begin : g_compare
    kl_fp_less_equal compare (
        .a(scaled_length_5[depth]),
        .b(width),
        .less_equal(fits[depth])
    );
  end

  always_comb begin
    first_fit = '0;
    for (int depth = DEPTHS - 1; depth >= 0; depth--) begin
      if (fits[depth]) begin
        first_fit = '0;
        first_fit[depth] = 1'b1;
      end
    end
    if (fits == '0) begin
      first_fit[MAX_DEPTH] = 1'b1;
    end
  end

  // Select depth and row
  logic [DEPTH_WIDTH-1:0] depth_selected;
  logic [ROW_WIDTH-1:0]   row_selected;

  always_comb begin
    depth_selected = '0;
    row_selected = '0;
    for (int natural = 0; natural < DEPTHS; natural++) begin
      depth_selected = depth_selected | ({DEPTH_WIDTH{first_fit[natural]}} & depth_choice_5[natural]);
      row_selected = row_selected | ({ROW_WIDTH{first_fit[natural]}} & row_choice_5[natural]);
    end
  end

  // Stage 6 registers
  always_ff @(posedge clk) begin
    if (front_run) begin
      fp_depth <= depth_selected;
      fp_row <= row_selected;
      fp_tag <= tag_5;
      fp_subtri <= subtri_5;
      fp_base <= base_5;
    end
  end

endmodule
