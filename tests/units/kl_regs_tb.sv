// Unit bench for the register port: accesses, invalidation, and each reset in every phase of an access
`timescale 1ps / 1ps
module kl_regs_tb
  import kl_pkg::*;
;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        cfg_rst_pin_n = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [3:0]  set_bias;
  logic [31:0] set_base;
  logic        inv_req;
  logic        inv_apply = 1'b0;

  always #355 clk = !clk;
  always #1429 cfg_clk = !cfg_clk;

  kl_reset_sync clk_reset (.clk(clk), .rst_in_n(rst_pin_n), .test_mode(1'b0), .rst_out_n(rst_n));
  kl_reset_sync cfg_reset (.clk(cfg_clk), .rst_in_n(cfg_rst_pin_n), .test_mode(1'b0), .rst_out_n(cfg_rst_n));

  kl_regs #(.LANES(16)) regs (
      .clk(clk),
      .rst_n(rst_n),
      .rst_in_n(rst_pin_n),
      .cfg_clk(cfg_clk),
      .cfg_rst_n(cfg_rst_n),
      .test_mode(1'b0),
      .reg_req(reg_req),
      .reg_ack(reg_ack),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(reg_rdata),
      .set_bias(set_bias),
      .set_base(set_base),
      .inv_req(inv_req),
      .inv_apply(inv_apply)
  );

  // Control path stand-in: applies a pending invalidation after a random wait, sometimes a long one (a token held
  // by a freeze) that outlasts a cfg_rst_n
  int applied = 0;
  int inv_wait = -1;

  always @(posedge clk) begin
    inv_apply <= 1'b0;
    if (!rst_n || !inv_req || inv_apply) begin
      inv_wait <= -1;
    end else if (inv_wait < 0) begin
      inv_wait <= $urandom_range(3) == 0 ? 100 + $urandom_range(300) : $urandom_range(15);
    end else if (inv_wait == 0) begin
      inv_apply <= 1'b1;
      applied <= applied + 1;
      inv_wait <= -1;
    end else begin
      inv_wait <= inv_wait - 1;
    end
  end

  // reg_ack must not rise while rst_n is low, nor be high from the third cfg_clk edge after cfg_rst_n falls
  int  errors = 0;
  time ack_rise_time;
  int  cfg_reset_edges = 0;

  always @(posedge reg_ack) begin
    ack_rise_time = $time;
    if (!rst_pin_n) begin
      $display("ERROR: reg_ack rose while rst_n was low at %0t", $time);
      errors++;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_pin_n ? 0 : cfg_reset_edges + 1;
  end

  always @(negedge cfg_clk) begin
    #1;
    if (cfg_reset_edges >= 3 && reg_ack) begin
      $display("ERROR: reg_ack high during cfg_rst_n at %0t", $time);
      errors++;
    end
  end

  // One four-phase access; gives up when the requester is reset
  logic [31:0] read_data;
  time         ack_time;
  logic        done;

  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data);
    done = 1'b0;
    @(negedge cfg_clk);
    while (reg_ack) @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (!reg_ack && cfg_rst_pin_n) @(negedge cfg_clk);
    if (!cfg_rst_pin_n) begin
      reg_req = 1'b0;
      return;
    end
    ack_time = ack_rise_time;
    read_data = reg_rdata;
    repeat ($urandom_range(2)) @(negedge cfg_clk);
    reg_req = 1'b0;
    while (reg_ack) @(negedge cfg_clk);
    done = 1'b1;
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR: %s: got %h, want %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  logic [3:0]  bias_model = '0;
  logic [31:0] base_model = '0;
  logic [31:0] value;
  int          applied_before;
  time         reset_start;
  int          acked_first = 0;
  time         reset_end;

  initial begin
    repeat (20) @(negedge cfg_clk);
    rst_pin_n = 1'b1;
    cfg_rst_pin_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    // Random accesses
    for (int count = 0; count < 400; count++) begin
      logic [3:0] address;
      address = 4'($urandom_range(5));
      value = $urandom;
      if ($urandom_range(1)) begin
        applied_before = applied;
        access(1'b1, address, value);
        if (address == REG_LOD_BIAS) bias_model = value[3:0];
        if (address == REG_BLOCK_BASE) base_model = value;
        if (address == REG_INVALIDATE) check("invalidations applied", 32'(applied - applied_before), 32'd1);
        else check("no invalidation", 32'(applied - applied_before), 32'd0);
      end else begin
        access(1'b0, address, 32'd0);
        case (address)
          REG_ID: check("ID", read_data, 32'h4B4C_0010);
          REG_LOD_BIAS: check("LOD_BIAS", read_data, {28'd0, bias_model});
          REG_BLOCK_BASE: check("BLOCK_BASE", read_data, base_model);
          default: check("other", read_data, 32'd0);
        endcase
      end
      check("set_bias", {28'd0, set_bias}, {28'd0, bias_model});
      check("set_base", set_base, base_model);
    end

    // rst_n alone for 16 to 24 cycles at a random point of a write
    for (int count = 0; count < 300; count++) begin
      int delay;
      int length;
      value = $urandom;
      delay = $urandom_range(22000);
      length = 16 + $urandom_range(8);
      fork
        access(1'b1, REG_BLOCK_BASE, value);
        begin
          #(delay);
          @(negedge clk);
          reset_start = $time;
          rst_pin_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_pin_n = 1'b1;
          reset_end = $time;
        end
      join
      if (ack_time < reset_start) begin
        base_model = 32'd0;
        acked_first++;
      end else begin
        base_model = value;
      end
      bias_model = '0;
      access(1'b0, REG_BLOCK_BASE, 32'd0);
      check("base after rst_n", read_data, base_model);
      check("set_base after rst_n", set_base, base_model);
      // An access in the first cycle after the release
      @(negedge cfg_clk);
    end

    // cfg_rst_n alone for 8 to 12 cycles at a random point of a write, with an invalidation in between
    for (int count = 0; count < 300; count++) begin
      int delay;
      int length;
      logic [3:0] address;
      value = $urandom;
      address = $urandom_range(1) ? REG_BLOCK_BASE : REG_INVALIDATE;
      delay = $urandom_range(22000);
      length = 8 + $urandom_range(4);
      fork
        access(1'b1, address, value);
        begin
          #(delay);
          @(negedge cfg_clk);
          cfg_rst_pin_n = 1'b0;
          repeat (3) @(negedge cfg_clk);
          if (reg_ack) begin
            $display("ERROR: reg_ack did not fall by the third cfg_clk edge of cfg_rst_n");
            errors++;
          end
          repeat (length - 3) @(negedge cfg_clk);
          cfg_rst_pin_n = 1'b1;
        end
      join
      // The first access after the reset may meet an abandoned invalidation that is still pending
      access(1'b0, REG_ID, 32'd0);
      check("ID after cfg_rst_n", read_data, 32'h4B4C_0010);
      access(1'b0, REG_BLOCK_BASE, 32'd0);
      if (address == REG_BLOCK_BASE && read_data != base_model && read_data != value) begin
        $display("ERROR: base after cfg_rst_n %h, neither %h nor %h", read_data, base_model, value);
        errors++;
      end
      base_model = read_data;
      value = $urandom;
      access(1'b1, REG_BLOCK_BASE, value);
      base_model = value;
      access(1'b0, REG_BLOCK_BASE, 32'd0);
      check("base after cfg_rst_n", read_data, base_model);
    end

    // Both resets together
    for (int count = 0; count < 50; count++) begin
      value = $urandom;
      fork
        access(1'b1, REG_LOD_BIAS, value);
        begin
          #($urandom_range(22000));
          @(negedge cfg_clk);
          rst_pin_n = 1'b0;
          cfg_rst_pin_n = 1'b0;
          repeat (8) @(negedge cfg_clk);
          rst_pin_n = 1'b1;
          cfg_rst_pin_n = 1'b1;
        end
      join
      access(1'b0, REG_LOD_BIAS, 32'd0);
      if (read_data != 32'd0 && read_data != {28'd0, value[3:0]}) begin
        $display("ERROR: bias after both resets %h", read_data);
        errors++;
      end
      base_model = '0;
      access(1'b0, REG_BLOCK_BASE, 32'd0);
      check("base after both resets", read_data, 32'd0);
    end

    $display("accesses acknowledged before rst_n: %0d of 300", acked_first);
    if (errors == 0) $display("PASS kl_regs");
    else $display("FAIL kl_regs: %0d errors", errors);
    $finish;
  end

endmodule
