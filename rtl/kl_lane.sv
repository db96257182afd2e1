// Decode lane: four vertex units between the broadcast register and the result register.
// The core sends each unit its two parents and a code that picks one of the six residual terms of the issuing
// context (or none, on a decimated edge). Both registers hold while the lane's freeze bit or the core's stall is
// high, so the lane stays in step with the core's pipeline record.
module kl_lane (
    input  logic        clk,
    input  logic        hold,
    input  logic [43:0] parent0,
    input  logic [43:0] parent1,
    input  logic [11:0] code,
    input  logic [65:0] terms,
    output logic [43:0] result
);

  // Broadcast register
  logic [43:0] parent0_q;
  logic [43:0] parent1_q;
  logic [11:0] code_q;
  logic [65:0] terms_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      parent0_q <= parent0;
      parent1_q <= parent1;
      code_q <= code;
      terms_q <= terms;
    end
  end

  // Vertex units
  logic [43:0] value;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [2:0]  unit_code;
    logic [10:0] term;

    assign unit_code = code_q[3*u +: 3];

    always_comb begin
      case (unit_code)
        3'd1: term = terms_q[0 +: 11];
        3'd2: term = terms_q[11 +: 11];
        3'd3: term = terms_q[22 +: 11];
        3'd4: term = terms_q[33 +: 11];
        3'd5: term = terms_q[44 +: 11];
        3'd6: term = terms_q[55 +: 11];
        default: term = '0;
      endcase
    end

    kl_dec_vertex u_vertex (
        .parent0(parent0_q[11*u +: 11]),
        .parent1(parent1_q[11*u +: 11]),
        .term(term),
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
