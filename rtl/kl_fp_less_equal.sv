// FP32 a <= b in IEEE order: false with a NaN, -0 equal to +0, subnormals read as zero
module kl_fp_less_equal
  import kl_pkg::*;
(
    input  logic [FP_WIDTH-1:0] a,
    input  logic [FP_WIDTH-1:0] b,
    output logic                less_equal
);

  logic zero_a;
  logic zero_b;
  logic nan_a;
  logic nan_b;
  logic below;
  logic above;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign nan_a = (a[30:23] == 8'hFF) & (a[22:0] != '0);
  assign nan_b = (b[30:23] == 8'hFF) & (b[22:0] != '0);

  // Raw magnitudes, used only when neither side is zero
  assign below = a[30:0] <= b[30:0];
  assign above = a[30:0] >= b[30:0];

  always_comb begin
    if (nan_a || nan_b) begin
      less_equal = 1'b0;
    end else if (zero_a && zero_b) begin
      less_equal = 1'b1;
    end else if (zero_a) begin
      less_equal = !b[31];
    end else if (zero_b) begin
      less_equal = a[31];
    end else if (a[31] != b[31]) begin
      less_equal = a[31];
    end else if (a[31]) begin
      less_equal = above;
    end else begin
      less_equal = below;
    end
  end

endmodule
