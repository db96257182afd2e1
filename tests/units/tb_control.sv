// Control path from the tag stage to the intersection port, for the unit harness
module tb_control
  import kl_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   ea_valid,
    input  logic [DEPTH_WIDTH-1:0] ea_depth,
    input  logic [ROW_WIDTH-1:0]   ea_row,
    input  logic [TAG_WIDTH-1:0]   ea_tag,
    input  logic [INDEX_WIDTH-1:0] ea_subtri,
    input  logic [EDGES_WIDTH-1:0] ea_edges,
    input  logic [BASE_WIDTH-1:0]  ea_base,
    output logic                   front_hold,
    input  logic                   ea_inv,
    output logic                   inv_apply,
    output logic [7:0]             freeze,

    output logic                   isect_valid,
    input  logic                   isect_ready,
    output logic [BEAT_WIDTH-1:0]  isect_data,

    output logic                   l1_req_valid,
    input  logic                   l1_req_ready,
    output logic [33:0]            l1_req_addr,
    output logic [SLOT_WIDTH-1:0]  l1_req_id,
    input  logic                   l1_rsp_valid,
    output logic                   l1_rsp_ready,
    input  logic [SLOT_WIDTH-1:0]  l1_rsp_id,
    input  logic                   l1_rsp_last,
    input  logic [511:0]           l1_rsp_data,

    output logic                   dec_start_valid,
    input  logic                   dec_start_ready,
    output logic [SLOT_WIDTH-1:0]  dec_start_slot,
    output logic [DEPTH_WIDTH-1:0] dec_start_depth,
    output logic [EDGES_WIDTH-1:0] dec_start_edges,
    input  logic                   stg_rd_valid,
    output logic                   stg_rd_ready,
    input  logic [7:0]             stg_rd_addr,
    output logic                   stg_rsp_valid,
    input  logic                   stg_rsp_ready,
    output logic [511:0]           stg_rsp_data,
    input  logic                   cw_valid,
    output logic                   cw_ready,
    input  logic [SLOT_WIDTH-1:0]  cw_slot,
    input  logic [2:0]             cw_line,
    input  logic [2:0]             cw_split,
    input  logic [7:0]             cw_mask,
    input  logic [8*WORD_WIDTH-1:0] cw_data,
    input  logic                   cw_last,

    // Coverage points, and the free slots for the final check
    output logic [7:0]             cover_points,
    output logic [31:0]            free_slots
);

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
  logic                   line_valid;
  logic                   line_ready;
  logic [7:0]             line_addr;
  logic [511:0]           line_data;
  logic                   row_valid;
  logic [8*WORD_WIDTH-1:0] row_words;
  logic [TAG_WIDTH-1:0]   row_tag;
  logic [INDEX_WIDTH-1:0] row_subtri;
  logic [DEPTH_WIDTH-1:0] row_depth;
  logic [ROW_WIDTH-1:0]   row_row;
  logic [7:0]             row_first_bank;
  logic [WORD_VALUES-1:0] row_first_value;
  logic [ROW_VALUES-1:0]  row_keep;

  kl_tags u_tags (
      .clk           (clk),
      .rst_n         (rst_n),
      .freeze        (freeze[1]),
      .ea_valid      (ea_valid),
      .ea_inv        (ea_inv),
      .ea_depth      (ea_depth),
      .ea_row        (ea_row),
      .ea_tag        (ea_tag),
      .ea_subtri     (ea_subtri),
      .ea_edges      (ea_edges),
      .ea_base       (ea_base),
      .front_hold    (front_hold),
      .inv_apply     (inv_apply),
      .request_valid (request_valid),
      .request_addr  (request_addr),
      .request_id    (request_id),
      .request_depth (request_depth),
      .request_edges (request_edges),
      .request_taken (request_taken),
      .lookup_valid  (lookup_valid),
      .lookup_slot   (lookup_slot),
      .lookup_row    (lookup_row),
      .lookup_depth  (lookup_depth),
      .lookup_tag    (lookup_tag),
      .lookup_subtri (lookup_subtri),
      .read_hold     (read_hold),
      .read_hold_next(read_hold_next),
      .read_issue    (read_issue),
      .read_issue_slot(read_issue_slot),
      .fill_done     (fill_done),
      .fill_slot     (fill_slot)
  );

  kl_l1_port u_l1_port (
      .clk            (clk),
      .rst_n          (rst_n),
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

  kl_staging u_staging (
      .clk          (clk),
      .rst_n        (rst_n),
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

  kl_cache u_cache (
      .clk           (clk),
      .rst_n         (rst_n),
      .freeze_low    (freeze[6]),
      .freeze_high   (freeze[7]),
      .lookup_valid  (lookup_valid),
      .lookup_slot   (lookup_slot),
      .lookup_row    (lookup_row),
      .lookup_depth  (lookup_depth),
      .lookup_tag    (lookup_tag),
      .lookup_subtri (lookup_subtri),
      .read_hold     (read_hold),
      .read_hold_next(read_hold_next),
      .read_issue    (read_issue),
      .read_issue_slot(read_issue_slot),
      .cw_valid      (cw_valid),
      .cw_ready      (cw_ready),
      .cw_slot       (cw_slot),
      .cw_line       (cw_line),
      .cw_split      (cw_split),
      .cw_mask       (cw_mask),
      .cw_data       (cw_data),
      .cw_last       (cw_last),
      .fill_done     (fill_done),
      .fill_slot     (fill_slot),
      .row_valid     (row_valid),
      .row_words     (row_words),
      .row_tag       (row_tag),
      .row_subtri    (row_subtri),
      .row_depth     (row_depth),
      .row_row       (row_row),
      .row_first_bank(row_first_bank),
      .row_first_value(row_first_value),
      .row_keep      (row_keep)
  );

  kl_packer u_packer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .row_valid     (row_valid),
      .row_words     (row_words),
      .row_tag       (row_tag),
      .row_subtri    (row_subtri),
      .row_depth     (row_depth),
      .row_row       (row_row),
      .row_first_bank(row_first_bank),
      .row_first_value(row_first_value),
      .row_keep      (row_keep),
      .freeze        (freeze),
      .isect_valid   (isect_valid),
      .isect_ready   (isect_ready),
      .isect_data    (isect_data)
  );

  assign free_slots = u_tags.free_slot;

  assign cover_points = {
      u_tags.replay_take,
      |u_tags.slot_drop,
      u_l1_port.skid_count == 2'd2,
      !u_tags.two_free,
      u_tags.u_miss_queue.nearly_full,
      u_staging.capture_count == 2'd2,
      u_cache.capture_count == 2'd2,
      u_cache.read_hold
  };

endmodule
