// One cache bank: SRAM, port mux and the two-entry read capture beside it
module kl_cache_bank
  import kl_pkg::*;
(
    input  logic                  clk,
    input  logic                  freeze,
    input  logic                  read_request,
    input  logic [7:0]            read_addr,
    input  logic                  write_request,
    input  logic [7:0]            write_addr,
    input  logic [WORD_WIDTH-1:0] write_data,
    input  logic                  capture_load,
    input  logic                  capture_entry,
    input  logic                  head_entry,
    output logic [WORD_WIDTH-1:0] head_data
);

  // The top seven bits of each word are never written or used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]          sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:0] capture [2];

  // A write is only requested for a bank that no read of this cycle uses
  kl_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (!freeze && (read_request || write_request)),
      .we   (write_request),
      .addr (read_request ? read_addr : write_addr),
      .wdata({{(128 - WORD_WIDTH){1'b0}}, write_data}),
      .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture[capture_entry] <= sram_rdata[WORD_WIDTH-1:0];
    end
  end

  assign head_data = capture[head_entry];

endmodule
