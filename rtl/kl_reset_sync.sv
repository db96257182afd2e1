// Reset synchronizer: synchronous release, and synchronous assertion unless ASYNC_ASSERT is set
module kl_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

  logic clear_n;
  logic meta;
  logic synced;

  // By default the asynchronous clear acts only in test mode, so the tester can hold the flops in reset without a
  // clock. With test_mode at 0 it is then constant and the raw reset reaches only the first flop's data pin, so
  // the output falls and rises only at a clock edge. ASYNC_ASSERT keeps the clear on the raw reset in every mode,
  // for a user that must act on the reset before the next edge.
  assign clear_n = ASYNC_ASSERT ? rst_in_n : (rst_in_n | !test_mode);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= rst_in_n;
      synced <= meta;
    end
  end

  // Tester controls reset directly in scan test.
  // Written as an OR rather than a mux: synced is already low whenever rst_in_n is in test mode, and with
  // test_mode at 0 the AND is constant, so timing sees no path from the raw pin to the registers that the
  // reset clears.
  assign rst_out_n = synced | (test_mode & rst_in_n);

endmodule
