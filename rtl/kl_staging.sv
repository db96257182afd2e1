// Staging store: eight 256x64 SRAMs as one single-port store of 512-bit lines
//
// Bank b holds bits 64b+63:64b of every line. L1 line writes and decoder reads share the one port. When both ask
// in the same cycle the one that lost the last such conflict wins, so neither can starve. A read is accepted only
// when the two-entry capture behind the banks has room for it, counting the read still in the SRAM. The capture
// is outside the freeze, so a read that returns in a frozen cycle is kept.
module kl_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         freeze,

    // Line write from the L1 return skid
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [7:0]   line_addr,
    input  logic [511:0] line_data,

    // Decoder read
    input  logic         stg_rd_valid,
    output logic         stg_rd_ready,
    input  logic [7:0]   stg_rd_addr,
    output logic         stg_rsp_valid,
    input  logic         stg_rsp_ready,
    output logic [511:0] stg_rsp_data
);

  logic         prefer_read;
  logic         read_pending;
  logic [1:0]   capture_count;
  logic         capture_write;
  logic         capture_read;
  logic [511:0] capture_data [2];
  logic         read_fire;
  logic         write_fire;
  logic         capture_pop;
  logic [511:0] bank_data;
  logic         bank_enable;
  logic [7:0]   bank_addr;

  // Port arbitration
  assign stg_rd_ready = !freeze && (2'(read_pending) + capture_count) < 2'd2 && (!line_valid || prefer_read);
  assign read_fire = stg_rd_valid && stg_rd_ready;
  assign line_ready = !freeze && !read_fire;
  assign write_fire = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_read <= 1'b0;
    end else if (!freeze && line_valid && stg_rd_valid) begin
      prefer_read <= !read_fire;
    end
  end

  // Banks
  assign bank_enable = read_fire || write_fire;
  assign bank_addr = write_fire ? line_addr : stg_rd_addr;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    kl_sram_256x64 u_sram (
        .clk  (clk),
        .ce   (bank_enable),
        .we   (write_fire),
        .addr (bank_addr),
        .wdata(line_data[64*b+:64]),
        .rdata(bank_data[64*b+:64])
    );
  end

  // Read capture
  assign capture_pop = stg_rsp_valid && stg_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_count <= '0;
      capture_write <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      read_pending <= read_fire;
      capture_count <= capture_count + 2'(read_pending) - 2'(capture_pop);
      capture_write <= capture_write ^ read_pending;
      capture_read <= capture_read ^ capture_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_data[capture_write] <= bank_data;
    end
  end

  assign stg_rsp_valid = capture_count != '0 && !freeze;
  assign stg_rsp_data = capture_data[capture_read];

endmodule
