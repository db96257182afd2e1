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
    input  logic [7:0]            head_from_tail,
    input  logic                  head_shift,
    input  logic                  head_load,
    input  logic                  tail_load,
    output logic [WORD_WIDTH-1:0] head_data
);

  localparam int SLICE = (WORD_WIDTH + 7) / 8;

  // The top seven bits of each word are never written or used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]          sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:0] capture_head;
  logic [WORD_WIDTH-1:0] capture_tail;

  // A write is only requested for a bank that no read of this cycle uses
  kl_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (!freeze && (read_request || write_request)),
      .we   (write_request),
      .addr (read_request ? read_addr : write_addr),
      .wdata({{(128 - WORD_WIDTH){1'b0}}, write_data}),
      .rdata(sram_rdata)
  );

  // Two-entry read capture; a shift and a load of the head never come together. Each copy of the select serves
  // an eighth of the word.
  logic [WORD_WIDTH-1:0] head_next;

  always_comb begin
    for (int i = 0; i < WORD_WIDTH; i++) begin
      head_next[i] = head_from_tail[i/SLICE] ? capture_tail[i] : sram_rdata[i];
    end
  end

  always_ff @(posedge clk) begin
    if (head_shift || head_load) begin
      capture_head <= head_next;
    end
    if (tail_load) begin
      capture_tail <= sram_rdata[WORD_WIDTH-1:0];
    end
  end

  assign head_data = capture_head;

endmodule
