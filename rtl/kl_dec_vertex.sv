// Vertex unit: adds the sum and carry rows of a new vertex (vertex_rows in kl_dec_plan_pkg) and keeps bits 11:1,
// the vertex value modulo 2^11
module kl_dec_vertex (
    input  logic [11:0] row_sum,
    input  logic [11:0] row_carry,
    output logic [10:0] value
);

  // Prefix adder (Kogge-Stone). Synthesis would otherwise map the sum as a ripple of full adders, which its wire
  // estimate passes but placement does not, so the prefix nets are kept.
  (* keep *) logic [11:0] generate_bits [5];
  (* keep *) logic [11:0] propagate_bits [5];
  logic [11:0] sum;

  assign generate_bits[0] = row_sum & row_carry;
  assign propagate_bits[0] = row_sum ^ row_carry;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 12; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level + 1][i] = generate_bits[level][i]
            | (propagate_bits[level][i] & generate_bits[level][i - SPAN]);
        assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - SPAN];
      end else begin : g_pass
        assign generate_bits[level + 1][i] = generate_bits[level][i];
        assign propagate_bits[level + 1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[4][10:0], 1'b0};
  assign value = sum[11:1];

endmodule
