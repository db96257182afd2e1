// Kalimba-LOD top level
module kalimba_lod
  import kl_pkg::*;
#(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         cfg_clk,
    input  logic         rst_n,
    input  logic         cfg_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out,

    input  logic         hit_valid,
    output logic         hit_ready,
    input  logic [255:0] hit_data,

    input  logic         node_in_valid,
    input  logic [511:0] node_in_data,
    output logic         node_out_valid,
    output logic [511:0] node_out_data,

    output logic         isect_valid,
    input  logic         isect_ready,
    output logic [511:0] isect_data,

    output logic         l1_req_valid,
    input  logic         l1_req_ready,
    output logic [33:0]  l1_req_addr,
    output logic [4:0]   l1_req_id,

    input  logic         l1_rsp_valid,
    output logic         l1_rsp_ready,
    input  logic [4:0]   l1_rsp_id,
    input  logic         l1_rsp_last,
    input  logic [511:0] l1_rsp_data,

    input  logic         reg_req,
    output logic         reg_ack,
    input  logic         reg_write,
    input  logic [3:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata
);

  // Resets
  logic rst_sync_n;
  logic cfg_rst_sync_n;

  kl_reset_sync u_rst_sync (
      .clk      (clk),
      .rst_in_n (rst_n),
      .test_mode(test_mode),
      .rst_out_n(rst_sync_n)
  );

  kl_reset_sync u_cfg_rst_sync (
      .clk      (cfg_clk),
      .rst_in_n (cfg_rst_n),
      .test_mode(test_mode),
      .rst_out_n(cfg_rst_sync_n)
  );

  // Scan outputs are stitched after the floorplan
  assign scan_out = '0;

  logic [7:0] freeze;

  // Register port
  logic [BIAS_WIDTH-1:0] set_bias;
  logic [BASE_WIDTH-1:0] set_base;
  logic                  inv_req;
  logic                  inv_apply;

  kl_regs #(
      .LANES(LANES)
  ) u_regs (
      .clk      (clk),
      .rst_n    (rst_sync_n),
      .rst_in_n (rst_n),
      .cfg_clk  (cfg_clk),
      .cfg_rst_n(cfg_rst_sync_n),
      .test_mode(test_mode),
      .reg_req  (reg_req),
      .reg_ack  (reg_ack),
      .reg_write(reg_write),
      .reg_addr (reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(reg_rdata),
      .set_bias (set_bias),
      .set_base (set_base),
      .inv_req  (inv_req),
      .inv_apply(inv_apply)
  );

  // Pass-through
  kl_node_pipe u_node_pipe (
      .clk           (clk),
      .scan_en       (scan_en),
      .node_in_valid (node_in_valid),
      .node_in_data  (node_in_data),
      .node_out_valid(node_out_valid),
      .node_out_data (node_out_data)
  );

  // Hit port
  logic                  hp_valid;
  logic                  hp_inv;
  logic [HIT_WIDTH-1:0]  hp_data;
  logic [BIAS_WIDTH-1:0] hp_bias;
  logic [BASE_WIDTH-1:0] hp_base;
  logic                  hp_take;

  kl_hit_port u_hit_port (
      .clk      (clk),
      .rst_n    (rst_sync_n),
      .hit_valid(hit_valid),
      .hit_ready(hit_ready),
      .hit_data (hit_data),
      .set_bias (set_bias),
      .set_base (set_base),
      .inv_req  (inv_req),
      .hp_valid (hp_valid),
      .hp_inv   (hp_inv),
      .hp_data  (hp_data),
      .hp_bias  (hp_bias),
      .hp_base  (hp_base),
      .hp_take  (hp_take)
  );

  // Footprint
  logic                     front_hold;
  logic                     fp_valid;
  logic                     fp_inv;
  logic [DEPTH_WIDTH-1:0]   fp_depth;
  logic [ROW_WIDTH-1:0]     fp_row;
  logic [TAG_WIDTH-1:0]     fp_tag;
  logic [INDEX_WIDTH-1:0]   fp_subtri;
  logic [BASE_WIDTH-1:0]    fp_base;
  logic [INDEX_WIDTH-1:0]   fp_ahead_subtri;
  logic [3*INDEX_WIDTH-1:0] fp_ahead_nbr;

  kl_footprint u_footprint (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .freeze         (freeze[0]),
      .front_hold     (front_hold),
      .hp_valid       (hp_valid),
      .hp_inv         (hp_inv),
      .hp_data        (hp_data),
      .hp_bias        (hp_bias),
      .hp_base        (hp_base),
      .hp_take        (hp_take),
      .fp_valid       (fp_valid),
      .fp_inv         (fp_inv),
      .fp_depth       (fp_depth),
      .fp_row         (fp_row),
      .fp_tag         (fp_tag),
      .fp_subtri      (fp_subtri),
      .fp_base        (fp_base),
      .fp_ahead_subtri(fp_ahead_subtri),
      .fp_ahead_nbr   (fp_ahead_nbr)
  );

  // Edge agreement
  logic                   ea_valid;
  logic                   ea_inv;
  logic [DEPTH_WIDTH-1:0] ea_depth;
  logic [ROW_WIDTH-1:0]   ea_row;
  logic [TAG_WIDTH-1:0]   ea_tag;
  logic [INDEX_WIDTH-1:0] ea_subtri;
  logic [EDGES_WIDTH-1:0] ea_edges;
  logic [BASE_WIDTH-1:0]  ea_base;

  kl_edge_agree u_edge_agree (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .freeze         (freeze[0]),
      .front_hold     (front_hold),
      .fp_valid       (fp_valid),
      .fp_inv         (fp_inv),
      .fp_depth       (fp_depth),
      .fp_row         (fp_row),
      .fp_tag         (fp_tag),
      .fp_subtri      (fp_subtri),
      .fp_base        (fp_base),
      .fp_ahead_subtri(fp_ahead_subtri),
      .fp_ahead_nbr   (fp_ahead_nbr),
      .ea_valid       (ea_valid),
      .ea_inv         (ea_inv),
      .ea_depth       (ea_depth),
      .ea_row         (ea_row),
      .ea_tag         (ea_tag),
      .ea_subtri      (ea_subtri),
      .ea_edges       (ea_edges),
      .ea_base        (ea_base)
  );

  // Tags and miss queue
  logic                   request_valid;
  logic [33:0]            request_addr;
  logic [SLOT_WIDTH-1:0]  request_id;
  logic [DEPTH_WIDTH-1:0] request_depth;
  logic [EDGES_WIDTH-1:0] request_edges;
  logic                   request_taken;
  logic                   lookup_valid;
  logic [SLOT_WIDTH-1:0]  lookup_slot;
  logic [ROW_WIDTH-1:0]   lookup_row;
  logic [DEPTH_WIDTH-1:0] lookup_depth;
  logic [TAG_WIDTH-1:0]   lookup_tag;
  logic [INDEX_WIDTH-1:0] lookup_subtri;
  logic                   read_hold;
  logic                   read_hold_next;
  logic                   read_issue;
  logic [SLOT_WIDTH-1:0]  read_issue_slot;
  logic                   fill_done;
  logic [SLOT_WIDTH-1:0]  fill_slot;

  kl_tags u_tags (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .freeze         (freeze[1]),
      .ea_valid       (ea_valid),
      .ea_inv         (ea_inv),
      .ea_depth       (ea_depth),
      .ea_row         (ea_row),
      .ea_tag         (ea_tag),
      .ea_subtri      (ea_subtri),
      .ea_edges       (ea_edges),
      .ea_base        (ea_base),
      .front_hold     (front_hold),
      .inv_apply      (inv_apply),
      .request_valid  (request_valid),
      .request_addr   (request_addr),
      .request_id     (request_id),
      .request_depth  (request_depth),
      .request_edges  (request_edges),
      .request_taken  (request_taken),
      .lookup_valid   (lookup_valid),
      .lookup_slot    (lookup_slot),
      .lookup_row     (lookup_row),
      .lookup_depth   (lookup_depth),
      .lookup_tag     (lookup_tag),
      .lookup_subtri  (lookup_subtri),
      .read_hold      (read_hold),
      .read_hold_next (read_hold_next),
      .read_issue     (read_issue),
      .read_issue_slot(read_issue_slot),
      .fill_done      (fill_done),
      .fill_slot      (fill_slot)
  );

  // L1 port
  logic                   line_valid;
  logic                   line_ready;
  logic [7:0]             line_addr;
  logic [511:0]           line_data;
  logic                   dec_start_valid;
  logic                   dec_start_ready;
  logic [SLOT_WIDTH-1:0]  dec_start_slot;
  logic [DEPTH_WIDTH-1:0] dec_start_depth;
  logic [EDGES_WIDTH-1:0] dec_start_edges;

  kl_l1_port u_l1_port (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .freeze         (freeze[2]),
      .request_valid  (request_valid),
      .request_addr   (request_addr),
      .request_id     (request_id),
      .request_depth  (request_depth),
      .request_edges  (request_edges),
      .request_taken  (request_taken),
      .l1_req_valid   (l1_req_valid),
      .l1_req_ready   (l1_req_ready),
      .l1_req_addr    (l1_req_addr),
      .l1_req_id      (l1_req_id),
      .l1_rsp_valid   (l1_rsp_valid),
      .l1_rsp_ready   (l1_rsp_ready),
      .l1_rsp_id      (l1_rsp_id),
      .l1_rsp_last    (l1_rsp_last),
      .l1_rsp_data    (l1_rsp_data),
      .line_valid     (line_valid),
      .line_ready     (line_ready),
      .line_addr      (line_addr),
      .line_data      (line_data),
      .dec_start_valid(dec_start_valid),
      .dec_start_ready(dec_start_ready),
      .dec_start_slot (dec_start_slot),
      .dec_start_depth(dec_start_depth),
      .dec_start_edges(dec_start_edges)
  );

  // Staging store
  logic         stg_rd_valid;
  logic         stg_rd_ready;
  logic [7:0]   stg_rd_addr;
  logic         stg_rsp_valid;
  logic         stg_rsp_ready;
  logic [511:0] stg_rsp_data;

  kl_staging u_staging (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .freeze       (freeze[2]),
      .line_valid   (line_valid),
      .line_ready   (line_ready),
      .line_addr    (line_addr),
      .line_data    (line_data),
      .stg_rd_valid (stg_rd_valid),
      .stg_rd_ready (stg_rd_ready),
      .stg_rd_addr  (stg_rd_addr),
      .stg_rsp_valid(stg_rsp_valid),
      .stg_rsp_ready(stg_rsp_ready),
      .stg_rsp_data (stg_rsp_data)
  );

  // Decoder and lanes
  logic                    cw_valid;
  logic                    cw_ready;
  logic [SLOT_WIDTH-1:0]   cw_slot;
  logic [2:0]              cw_line;
  logic [2:0]              cw_split;
  logic [7:0]              cw_mask;
  logic [8*WORD_WIDTH-1:0] cw_data;
  logic                    cw_last;

  kl_decoder #(
      .LANES(LANES)
  ) u_decoder (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .freeze_core    (freeze[3]),
      .freeze_lanes   (freeze[5:4]),
      .dec_start_valid(dec_start_valid),
      .dec_start_ready(dec_start_ready),
      .dec_start_slot (dec_start_slot),
      .dec_start_depth(dec_start_depth),
      .dec_start_edges(dec_start_edges),
      .stg_rd_valid   (stg_rd_valid),
      .stg_rd_ready   (stg_rd_ready),
      .stg_rd_addr    (stg_rd_addr),
      .stg_rsp_valid  (stg_rsp_valid),
      .stg_rsp_ready  (stg_rsp_ready),
      .stg_rsp_data   (stg_rsp_data),
      .cw_valid       (cw_valid),
      .cw_ready       (cw_ready),
      .cw_slot        (cw_slot),
      .cw_line        (cw_line),
      .cw_split       (cw_split),
      .cw_mask        (cw_mask),
      .cw_data        (cw_data),
      .cw_last        (cw_last)
  );

  // Cache
  logic                    row_valid;
  logic [8*WORD_WIDTH-1:0] row_words;
  logic [TAG_WIDTH-1:0]    row_tag;
  logic [INDEX_WIDTH-1:0]  row_subtri;
  logic [DEPTH_WIDTH-1:0]  row_depth;
  logic [ROW_WIDTH-1:0]    row_row;
  logic [7:0]              row_first_bank;
  logic [WORD_VALUES-1:0]  row_first_value;
  logic [ROW_VALUES-1:0]   row_keep;

  kl_cache u_cache (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .freeze_low     (freeze[6]),
      .freeze_high    (freeze[7]),
      .lookup_valid   (lookup_valid),
      .lookup_slot    (lookup_slot),
      .lookup_row     (lookup_row),
      .lookup_depth   (lookup_depth),
      .lookup_tag     (lookup_tag),
      .lookup_subtri  (lookup_subtri),
      .read_hold      (read_hold),
      .read_hold_next (read_hold_next),
      .read_issue     (read_issue),
      .read_issue_slot(read_issue_slot),
      .cw_valid       (cw_valid),
      .cw_ready       (cw_ready),
      .cw_slot        (cw_slot),
      .cw_line        (cw_line),
      .cw_split       (cw_split),
      .cw_mask        (cw_mask),
      .cw_data        (cw_data),
      .cw_last        (cw_last),
      .fill_done      (fill_done),
      .fill_slot      (fill_slot),
      .row_valid      (row_valid),
      .row_words      (row_words),
      .row_tag        (row_tag),
      .row_subtri     (row_subtri),
      .row_depth      (row_depth),
      .row_row        (row_row),
      .row_first_bank (row_first_bank),
      .row_first_value(row_first_value),
      .row_keep       (row_keep)
  );

  // Packer and freeze
  kl_packer u_packer (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .scan_en        (scan_en),
      .row_valid      (row_valid),
      .row_words      (row_words),
      .row_tag        (row_tag),
      .row_subtri     (row_subtri),
      .row_depth      (row_depth),
      .row_row        (row_row),
      .row_first_bank (row_first_bank),
      .row_first_value(row_first_value),
      .row_keep       (row_keep),
      .freeze         (freeze),
      .isect_valid    (isect_valid),
      .isect_ready    (isect_ready),
      .isect_data     (isect_data)
  );

endmodule
