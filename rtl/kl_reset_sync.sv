// Reset synchronizer: asynchronous assertion, synchronous release
module kl_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // Tester controls reset directly in scan test.
  // Written as an OR rather than a mux: synced is already low whenever rst_in_n is, and with test_mode at 0
  // the AND is constant, so timing sees no path from the raw pin to the registers that the reset clears.
  assign rst_out_n = synced | (test_mode & rst_in_n);

endmodule
