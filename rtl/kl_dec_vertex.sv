// Vertex unit: rounded average of two parents plus the residual term, modulo 2^11
module kl_dec_vertex (
    input  logic [10:0] parent0,
    input  logic [10:0] parent1,
    input  logic [10:0] term,
    output logic [10:0] value
);

  // ((p0 + p1 + 1) >> 1) + term equals (p0 + p1 + 2 * term + 1) >> 1, so one three-input add does both
  logic [12:0] sum;

  assign sum = {2'b00, parent0} + {2'b00, parent1} + {1'b0, term, 1'b1};
  assign value = sum[11:1];

endmodule
