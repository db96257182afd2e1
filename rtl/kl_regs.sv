// Register port: four-phase handshake on cfg_clk, registers and settings on clk
//
// The cfg_clk side lands the pins in registers, holds address and data and raises an internal request level, which
// the clk side synchronizes and performs in one cycle (an invalidation waits for inv_apply). The acknowledge level
// crosses back, and reg_ack's register alone decides whether the access is acknowledged: it takes the returning
// acknowledge only while its copy of the clk-domain reset is high. The internal request drops and the read data
// load follow from reg_ack, so a clk-domain reset after reg_ack never repeats an access, and an access in flight
// when rst_n falls is acknowledged only once it has been performed again after the release.
module kl_regs
  import kl_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      rst_in_n,
    input  logic                      cfg_clk,
    input  logic                      cfg_rst_n,
    input  logic                      test_mode,
    input  logic                      reg_req,
    output logic                      reg_ack,
    input  logic                      reg_write,
    input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
    input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
    output logic [REG_DATA_WIDTH-1:0] reg_rdata,
    output logic [BIAS_WIDTH-1:0]     set_bias,
    output logic [BASE_WIDTH-1:0]     set_base,
    output logic                      inv_req,
    input  logic                      inv_apply
);

  // cfg_clk side

  logic                      request_in;
  logic                      write_in;
  logic [REG_ADDR_WIDTH-1:0] address_in;
  logic [REG_DATA_WIDTH-1:0] data_in;
  logic                      request_level;
  logic                      ack_level;
  logic                      ack_synced;
  logic                      idle;
  logic                      core_reset_cfg_n;
  logic                      ack_taken;
  logic [REG_DATA_WIDTH-1:0] read_hold;

  assign idle = !request_level & !reg_ack;

  // Pins land in registers; address and data hold from the start of an access to its acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (idle) begin
      write_in <= reg_write;
      address_in <= reg_addr;
      data_in <= reg_wdata;
    end
  end

  // The clk-domain reset, seen in cfg_clk. Its assertion is asynchronous, so that no acknowledge reaches reg_ack
  // while rst_n is low. Only reg_ack's register may sample it: any other register that did could disagree with
  // reg_ack about an access when rst_n falls close to a cfg_clk edge.
  kl_reset_sync #(
      .ASYNC_ASSERT(1'b1)
  ) core_reset_sync (
      .clk(cfg_clk),
      .rst_in_n(rst_in_n),
      .test_mode(test_mode),
      .rst_out_n(core_reset_cfg_n)
  );

  kl_sync ack_sync (
      .clk(cfg_clk),
      .rst_n(cfg_rst_n),
      .d(ack_level),
      .q(ack_synced)
  );

  assign ack_taken = request_level & ack_synced & !reg_ack;

  // Internal request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_level <= 1'b0;
    end else if (idle && request_in && !ack_synced) begin
      request_level <= 1'b1;
    end else if (request_level && reg_ack) begin
      request_level <= 1'b0;
    end
  end

  // Acknowledge and read data at the pins
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (ack_taken && core_reset_cfg_n) begin
      reg_ack <= 1'b1;
    end else if (reg_ack && !ack_synced && !request_in) begin
      reg_ack <= 1'b0;
    end
  end

  // The read data may load while reg_ack stays low in a clk-domain reset. It is loaded again when the access is
  // performed after the release.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else if (ack_taken) begin
      reg_rdata <= read_hold;
    end
  end

  // clk side

  logic request_synced;
  logic perform;
  logic local_rst_n;

  // Local copy of the reset for the settings and the handshake, so that the block-wide reset net drives one flop
  // here. The synchronizer keeps the block reset, which holds the request low one cycle longer than needed.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  kl_sync request_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(request_level),
      .q(request_synced)
  );

  assign perform = request_synced & !ack_level & !inv_req;

  // Access
  logic                      invalidate;
  logic [REG_DATA_WIDTH-1:0] read_value;

  assign invalidate = write_in & (address_in == REG_INVALIDATE);

  always_comb begin
    case (address_in)
      REG_ID: read_value = {ID_MAGIC, 8'h00, 8'(LANES)};
      REG_LOD_BIAS: read_value = {{(REG_DATA_WIDTH - BIAS_WIDTH) {1'b0}}, set_bias};
      REG_BLOCK_BASE: read_value = set_base;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      set_bias <= '0;
      set_base <= '0;
    end else if (perform && write_in) begin
      if (address_in == REG_LOD_BIAS) begin
        set_bias <= data_in[BIAS_WIDTH-1:0];
      end
      if (address_in == REG_BLOCK_BASE) begin
        set_base <= data_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_hold <= write_in ? '0 : read_value;
    end
  end

  // Handshake. An invalidation stays pending until its token has reached the tag stage, even when a cfg_clk reset
  // abandons the access, so no later access starts while a token is in flight. An abandoned one is not acknowledged.
  logic inv_kept;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      inv_req <= 1'b0;
      inv_kept <= 1'b0;
      ack_level <= 1'b0;
    end else if (perform) begin
      inv_req <= invalidate;
      inv_kept <= 1'b1;
      ack_level <= !invalidate;
    end else if (inv_req) begin
      if (!request_synced) begin
        inv_kept <= 1'b0;
      end
      if (inv_apply) begin
        inv_req <= 1'b0;
        ack_level <= inv_kept & request_synced;
      end
    end else if (ack_level && !request_synced) begin
      ack_level <= 1'b0;
    end
  end

endmodule
