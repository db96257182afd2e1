// Unit bench for the FP32 multiply and add: one operand pair per line in, one result pair per line out
module kl_fp_units_tb;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] product;
  logic [31:0] sum;
  int          in;
  int          out;
  string       vector_file;
  string       result_file;

  kl_fp_mul multiply (
      .clk(clk),
      .advance(1'b1),
      .a(a),
      .b(b),
      .product(product)
  );

  kl_fp_add add (
      .clk(clk),
      .advance(1'b1),
      .a(a),
      .b(b),
      .sum(sum)
  );

  always #1 clk = !clk;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE");
    end
    in = $fopen(vector_file, "r");
    out = $fopen(result_file, "w");
    while ($fscanf(in, "%h %h\n", a, b) == 2) begin
      repeat (4) @(posedge clk);
      #0.5;
      $fwrite(out, "%h %h\n", product, sum);
    end
    $fclose(in);
    $fclose(out);
    $finish;
  end

endmodule
