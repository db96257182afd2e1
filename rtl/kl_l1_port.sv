// L1 side: request issue, return skid, staging writes and decoder start
//
// Requests from the tag stage queue up and leave through a request register that loads while empty and clears
// on l1_req_ready.
// Returned lines land in a two-entry skid and are written across the eight staging banks at line address
// {2'b00, id, last}. Once the second line of an id is written, the slot is queued for the decoder, with the depth
// and agreed edges kept here per id since the request. The request queue, the request register and the return
// skid are outside the freeze. The start queue and the decoder start register are frozen.
module kl_l1_port
  import kl_pkg::*;
#(
    parameter int REQUEST_DEPTH = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   freeze,

    // From the tag stage
    input  logic                   request_valid,
    input  logic [33:0]            request_addr,
    input  logic [SLOT_WIDTH-1:0]  request_id,
    input  logic [DEPTH_WIDTH-1:0] request_depth,
    input  logic [EDGES_WIDTH-1:0] request_edges,
    output logic                   request_taken,

    // L1 request port
    output logic                   l1_req_valid,
    input  logic                   l1_req_ready,
    output logic [33:0]            l1_req_addr,
    output logic [SLOT_WIDTH-1:0]  l1_req_id,

    // L1 return port
    input  logic                   l1_rsp_valid,
    output logic                   l1_rsp_ready,
    input  logic [SLOT_WIDTH-1:0]  l1_rsp_id,
    input  logic                   l1_rsp_last,
    input  logic [511:0]           l1_rsp_data,

    // Staging write
    output logic                   line_valid,
    input  logic                   line_ready,
    output logic [7:0]             line_addr,
    output logic [511:0]           line_data,

    // Decoder start
    output logic                   dec_start_valid,
    input  logic                   dec_start_ready,
    output logic [SLOT_WIDTH-1:0]  dec_start_slot,
    output logic [DEPTH_WIDTH-1:0] dec_start_depth,
    output logic [EDGES_WIDTH-1:0] dec_start_edges
);

  localparam int REQUEST_POINTER = $clog2(REQUEST_DEPTH);

  // Local copy of the reset for the flops that reset synchronously, so that the block-wide reset net drives one
  // flop here. The port handshake flops keep the block reset.
  logic                     local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Request queue; the tag stage counts credits for it and the request register, so it never overflows
  logic [33:0]              queue_addr [REQUEST_DEPTH];
  logic [SLOT_WIDTH-1:0]    queue_id [REQUEST_DEPTH];
  logic [REQUEST_POINTER-1:0] queue_write;
  logic [REQUEST_POINTER-1:0] queue_read;
  logic [REQUEST_POINTER:0] queue_count;
  logic                     queue_pop;

  // The request register loads only while it is empty, so l1_req_ready reaches the valid flop alone and never the
  // 39 field flops, the queue or its count. A taken request leaves one idle cycle before the next, which still
  // sends requests as fast as L1 returns their two lines.
  assign queue_pop = !l1_req_valid && queue_count != '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + REQUEST_POINTER'(request_valid);
      queue_read <= queue_read + REQUEST_POINTER'(queue_pop);
      queue_count <= queue_count + (REQUEST_POINTER + 1)'(request_valid) - (REQUEST_POINTER + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_addr[queue_write] <= request_addr;
      queue_id[queue_write] <= request_id;
    end
  end

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_req_valid <= 1'b0;
    end else if (l1_req_valid) begin
      l1_req_valid <= !l1_req_ready;
    end else begin
      l1_req_valid <= queue_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      l1_req_addr <= queue_addr[queue_read];
      l1_req_id <= queue_id[queue_read];
    end
  end

  // No reset needed: l1_req_valid is low throughout a reset
  always_ff @(posedge clk) begin
    request_taken <= l1_req_valid && l1_req_ready;
  end

  // Depth and edges of each id, kept until its decoder start
  logic [DEPTH_WIDTH-1:0]   id_depth [SLOTS];
  logic [EDGES_WIDTH-1:0]   id_edges [SLOTS];

  always_ff @(posedge clk) begin
    if (request_valid) begin
      id_depth[request_id] <= request_depth;
      id_edges[request_id] <= request_edges;
    end
  end

  // Return skid
  logic [SLOT_WIDTH-1:0]    skid_id [2];
  logic [1:0]               skid_last;
  logic [511:0]             skid_data [2];
  logic                     skid_write;
  logic                     skid_read;
  logic [1:0]               skid_count;
  logic [1:0]               skid_count_next;
  logic                     skid_push;
  logic                     skid_pop;
  logic [1:0]               skid_taken;
  logic                     skid_full_next;

  assign skid_push = l1_rsp_valid && l1_rsp_ready;
  assign skid_pop = line_valid && line_ready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // A push only happens below two entries, so the skid fills when it held one and nothing leaves
  assign skid_full_next = !skid_pop && (skid_count == 2'd2 || (skid_push && skid_count == 2'd1));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_rsp_ready <= 1'b0;
    end else begin
      l1_rsp_ready <= !skid_full_next;
    end
  end

  // Each free entry samples the return pins in every cycle, and a push only marks the write entry as taken, so
  // l1_rsp_valid drives the count and pointers but none of the 512 data flops
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      skid_taken[k] = skid_count == 2'd2 || (skid_count == 2'd1 && skid_read == 1'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!skid_taken[k]) begin
        skid_id[k] <= l1_rsp_id;
        skid_last[k] <= l1_rsp_last;
        skid_data[k] <= l1_rsp_data;
      end
    end
  end

  assign line_valid = skid_count != '0;
  assign line_addr = {2'b00, skid_id[skid_read], skid_last[skid_read]};
  assign line_data = skid_data[skid_read];

  // Start queue: an id is in it at most once, so 32 entries never overflow
  logic [SLOT_WIDTH-1:0]    start_id [SLOTS];
  logic [SLOT_WIDTH-1:0]    start_write;
  logic [SLOT_WIDTH-1:0]    start_read;
  logic [SLOT_WIDTH:0]      start_count;
  logic                     start_push;
  logic                     start_pop;
  logic                     start_hold;
  logic                     start_hold_valid;
  logic                     head_valid;
  logic [SLOT_WIDTH-1:0]    head_id;
  logic                     head_take;

  // The queue head waits in its own register, so the per-id depth and edges are read with a registered index.
  // The head refills only when empty, which leaves a cycle between starts; a start needs far more than that.
  assign start_push = skid_pop && skid_last[skid_read];
  assign start_hold = start_hold_valid && !dec_start_ready;
  assign head_take = !start_hold && head_valid;
  assign start_pop = !head_valid && start_count != '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      start_write <= '0;
      start_read <= '0;
      start_count <= '0;
      start_hold_valid <= 1'b0;
      head_valid <= 1'b0;
    end else if (!freeze) begin
      start_write <= start_write + SLOT_WIDTH'(start_push);
      start_read <= start_read + SLOT_WIDTH'(start_pop);
      start_count <= start_count + (SLOT_WIDTH + 1)'(start_push) - (SLOT_WIDTH + 1)'(start_pop);
      start_hold_valid <= start_hold || head_take;
      head_valid <= start_pop || (head_valid && !head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && start_pop) begin
      head_id <= start_id[start_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && start_push) begin
      start_id[start_write] <= skid_id[skid_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && head_take) begin
      dec_start_slot <= head_id;
      dec_start_depth <= id_depth[head_id];
      dec_start_edges <= id_edges[head_id];
    end
  end

  assign dec_start_valid = start_hold_valid && !freeze;

endmodule
