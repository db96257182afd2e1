// Four-state check: no control output of the control path is unknown after reset, idle or with a few misses
`timescale 1ns / 1ps
module tb_control_xcheck;
  import kl_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ea_valid = 1'b0;
  logic [DEPTH_WIDTH-1:0] ea_depth = 'x;
  logic [ROW_WIDTH-1:0] ea_row = 'x;
  logic [TAG_WIDTH-1:0] ea_tag = 'x;
  logic [INDEX_WIDTH-1:0] ea_subtri = 'x;
  logic [EDGES_WIDTH-1:0] ea_edges = 'x;
  logic [BASE_WIDTH-1:0] ea_base = 'x;
  logic front_hold;
  logic inv_apply;
  logic [7:0] freeze;
  logic isect_valid;
  logic [BEAT_WIDTH-1:0] isect_data;
  logic l1_req_valid;
  logic [33:0] l1_req_addr;
  logic [SLOT_WIDTH-1:0] l1_req_id;
  logic l1_rsp_ready;
  logic dec_start_valid;
  logic [SLOT_WIDTH-1:0] dec_start_slot;
  logic [DEPTH_WIDTH-1:0] dec_start_depth;
  logic [EDGES_WIDTH-1:0] dec_start_edges;
  logic stg_rd_ready;
  logic stg_rsp_valid;
  logic [511:0] stg_rsp_data;
  logic cw_ready;
  logic [7:0] cover_points;
  logic [31:0] free_slots;
  int checked = 0;

  always #1 clk = !clk;

  tb_control u_dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .ea_valid       (ea_valid),
      .ea_inv         (1'b0),
      .ea_depth       (ea_depth),
      .ea_row         (ea_row),
      .ea_tag         (ea_tag),
      .ea_subtri      (ea_subtri),
      .ea_edges       (ea_edges),
      .ea_base        (ea_base),
      .front_hold     (front_hold),
      .inv_apply      (inv_apply),
      .freeze         (freeze),
      .isect_valid    (isect_valid),
      .isect_ready    (1'b1),
      .isect_data     (isect_data),
      .l1_req_valid   (l1_req_valid),
      .l1_req_ready   (1'b1),
      .l1_req_addr    (l1_req_addr),
      .l1_req_id      (l1_req_id),
      .l1_rsp_valid   (1'b0),
      .l1_rsp_ready   (l1_rsp_ready),
      .l1_rsp_id      ('x),
      .l1_rsp_last    ('x),
      .l1_rsp_data    ('x),
      .dec_start_valid(dec_start_valid),
      .dec_start_ready(1'b1),
      .dec_start_slot (dec_start_slot),
      .dec_start_depth(dec_start_depth),
      .dec_start_edges(dec_start_edges),
      .stg_rd_valid   (1'b0),
      .stg_rd_ready   (stg_rd_ready),
      .stg_rd_addr    ('x),
      .stg_rsp_valid  (stg_rsp_valid),
      .stg_rsp_ready  (1'b1),
      .stg_rsp_data   (stg_rsp_data),
      .cw_valid       (1'b0),
      .cw_ready       (cw_ready),
      .cw_slot        ('x),
      .cw_line        ('x),
      .cw_split       ('x),
      .cw_mask        ('x),
      .cw_data        ('x),
      .cw_last        ('x),
      .cover_points   (cover_points),
      .free_slots     (free_slots)
  );

  initial begin
    #0.5 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (60) begin
      @(negedge clk);
      if (checked >= 8 && checked < 16 && !front_hold && !freeze[0]) begin
        ea_valid = 1'b1;
        ea_depth = 3'(checked % 6);
        ea_row = 6'd1;
        ea_tag = 16'(checked);
        ea_subtri = 20'(checked * 3);
        ea_edges = {3{3'(checked % 6)}};
        ea_base = 32'h100;
      end else begin
        ea_valid = 1'b0;
        ea_depth = 'x;
        ea_row = 'x;
        ea_tag = 'x;
        ea_subtri = 'x;
        ea_edges = 'x;
        ea_base = 'x;
      end
      if ($isunknown({front_hold, inv_apply, freeze, isect_valid, l1_req_valid, l1_rsp_ready, dec_start_valid,
                      stg_rd_ready, stg_rsp_valid, cw_ready})) begin
        $error("unknown control output %0d cycles after reset", checked);
      end
      if (l1_req_valid && $isunknown({l1_req_addr, l1_req_id})) begin
        $error("unknown L1 request");
      end
      checked++;
    end
    if (!l1_req_valid && u_dut.u_tags.u_miss_queue.used == '0) begin
      $error("the misses were not taken");
    end
    $display("checked %0d cycles", checked);
    $finish;
  end

endmodule
