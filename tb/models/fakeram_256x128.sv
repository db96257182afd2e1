// Simulation model of the kit's fakeram_256x128 macro
//
// A write replaces the addressed word. Read data is registered and is only good in the cycle after an enabled
// read. After a cycle with ce_in low, or after a write, rd_out is unknown, as a real macro gives no promise there.
// An unknown enable, write enable or address on an enabled cycle spoils the whole array.
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if ((^ce_in) === 1'bx || (ce_in && (^{we_in, addr_in}) === 1'bx)) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
