// Decode lane: four vertex units between the broadcast register and the result register.
// The core's broadcast drivers send each unit its two parents and a code that picks one of the six residual terms
// of the issuing context (codes 0 to 3 the level-4 terms, 4 and 5 the level-5 terms, 7 none, on a decimated edge).
// The six terms reach the lane's own terms register a cycle ahead, at the same time as the drivers take the
// parents. On the way into the lane's channel the term is picked and the three operands are reduced to a sum row
// and a carry row, which the broadcast register takes. The registers hold while the lane's freeze bit or the core's
// stall is high, so the lane stays in step with the core's pipeline record.
module kl_lane
  import kl_dec_plan_pkg::*;
(
    input  logic        clk,
    input  logic        hold,
    input  logic [43:0] parent0,
    input  logic [43:0] parent1,
    input  logic [11:0] code,
    input  logic [65:0] terms,
    output logic [43:0] result
);

  // Terms of the issuing context
  logic [65:0] terms_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      terms_q <= terms;
    end
  end

  // Term by code, then the rows of each vertex
  logic [91:0] rows;

  for (genvar u = 0; u < 4; u++) begin : g_rows
    logic [2:0]  unit_code;
    logic [5:0]  term_select;
    logic [5:0]  term_column [11];
    logic [10:0] term;
    logic [23:0] vertex;

    assign unit_code = code[3*u +: 3];

    for (genvar r = 0; r < 6; r++) begin : g_term
      assign term_select[r] = unit_code == 3'(r);
      for (genvar i = 0; i < 11; i++) begin : g_bit
        assign term_column[i][r] = terms_q[11 * r + i];
      end
    end

    for (genvar i = 0; i < 11; i++) begin : g_term_bit
      assign term[i] = |(term_select & term_column[i]);
    end

    // Sum row (12 bits), then the carry row without its bit 0, which is always zero
    assign vertex = vertex_rows(parent0[11*u +: 11], parent1[11*u +: 11], term);
    assign rows[23*u +: 23] = {vertex[23:13], vertex[11:0]};
  end

  // Broadcast register
  logic [91:0] rows_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      rows_q <= rows;
    end
  end

  // Vertex units
  logic [43:0] value;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    kl_dec_vertex u_vertex (
        .row_sum(rows_q[23*u +: 12]),
        .row_carry({rows_q[23*u + 12 +: 11], 1'b0}),
        .value(value[11*u +: 11])
    );
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!hold) begin
      result <= value;
    end
  end

endmodule
