// Tag stage: 32 slot tags in flops, lookup, victim choice, slot locks
//
// Each cycle the hit from edge agreement is compared with all 32 tags. A hit on a valid slot goes on to the read
// path, a hit on a filling slot waits in the miss queue, and a miss takes a victim slot, waits in the miss queue
// and sends one L1 request. Every hit locks its slot until its bank read is issued, and the victim is the least
// recently used slot that is neither filling nor locked. front_hold is registered and is raised whenever the next
// hit might find no room, so a hit in this stage is never lost. An invalidation token arriving in place of a hit
// empties the tags and is reported to the register port.
module kl_tags
  import kl_pkg::*;
#(
    parameter int QUEUE_DEPTH = 32,
    parameter int REQUEST_SPACE = 5
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   freeze,

    // Stage 7
    input  logic                   ea_valid,
    input  logic                   ea_inv,
    input  logic [DEPTH_WIDTH-1:0] ea_depth,
    input  logic [ROW_WIDTH-1:0]   ea_row,
    input  logic [TAG_WIDTH-1:0]   ea_tag,
    input  logic [INDEX_WIDTH-1:0] ea_subtri,
    input  logic [EDGES_WIDTH-1:0] ea_edges,
    input  logic [BASE_WIDTH-1:0]  ea_base,
    output logic                   front_hold,

    // Invalidation applied
    output logic                   inv_apply,

    // L1 request
    output logic                   request_valid,
    output logic [33:0]            request_addr,
    output logic [SLOT_WIDTH-1:0]  request_id,
    output logic [DEPTH_WIDTH-1:0] request_depth,
    output logic [EDGES_WIDTH-1:0] request_edges,
    input  logic                   request_taken,

    // Read path (stage 8 register)
    output logic                   lookup_valid,
    output logic [SLOT_WIDTH-1:0]  lookup_slot,
    output logic [ROW_WIDTH-1:0]   lookup_row,
    output logic [DEPTH_WIDTH-1:0] lookup_depth,
    output logic [TAG_WIDTH-1:0]   lookup_tag,
    output logic [INDEX_WIDTH-1:0] lookup_subtri,
    input  logic                   read_hold,
    input  logic                   read_hold_next,
    input  logic                   read_issue,
    input  logic [SLOT_WIDTH-1:0]  read_issue_slot,

    // Fill completion
    input  logic                   fill_done,
    input  logic [SLOT_WIDTH-1:0]  fill_slot
);

  localparam int KEY_WIDTH = INDEX_WIDTH + DEPTH_WIDTH + EDGES_WIDTH;
  localparam int LOCK_WIDTH = $clog2(QUEUE_DEPTH + 4);
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int REQUEST_WIDTH = $clog2(REQUEST_SPACE + 1);

  // Upper triangle of the recency matrix: bit pair_index(s, t), s < t, is 1 when s was used less recently
  function automatic int pair_index(int s, int t);
    return s * (2 * SLOTS - s - 1) / 2 + (t - s - 1);
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] encode(logic [SLOTS-1:0] select);
    logic [SLOT_WIDTH-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (select[s]) begin
        index = index | SLOT_WIDTH'(s);
      end
    end
    return index;
  endfunction

  // Slot state
  logic [KEY_WIDTH-1:0]   slot_key [SLOTS];
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_filling;
  logic [SLOTS-1:0]       slot_drop;
  // Hits that still need the slot's data: parked, or on their way to the bank read
  logic [LOCK_WIDTH-1:0]  slot_waiting [SLOTS];
  logic [PAIRS-1:0]       older;

  logic [REQUEST_WIDTH-1:0] requests_open;

  logic [KEY_WIDTH-1:0]   ea_key;
  logic [SLOTS-1:0]       match;
  logic                   run;
  logic                   consume;
  logic                   any_match;
  logic                   hit_valid_slot;
  logic                   join_filling;
  logic                   miss;
  logic                   park;
  logic                   park_ready;
  logic [SLOTS-1:0]       victim;
  logic [SLOTS-1:0]       touch_now;
  logic [SLOTS-1:0]       fill_select;
  logic [SLOTS-1:0]       issue_select;
  logic [SLOT_WIDTH-1:0]  match_slot;
  logic [SLOT_WIDTH-1:0]  park_slot;
  logic [SLOT_WIDTH-1:0]  victim_slot;
  logic                   advance;
  logic [BASE_WIDTH-1:0]  last_base;
  logic                   base_changed;
  logic                   invalidate;

  logic                   queue_nearly_full;
  logic                   replay_valid;
  logic                   replay_valid_next;
  logic [SLOT_WIDTH-1:0]  replay_slot;
  logic [ROW_WIDTH-1:0]   replay_row;
  logic [TAG_WIDTH-1:0]   replay_tag;
  logic                   replay_take;
  logic [DEPTH_WIDTH-1:0] replay_depth;
  logic [INDEX_WIDTH-1:0] replay_subtri;

  logic [SLOTS-1:0]       free_slot;
  logic                   two_free;
  logic                   hold_next;

  // Lookup
  assign ea_key = {ea_subtri, ea_depth, ea_edges};
  assign run = !freeze && !front_hold;
  assign consume = ea_valid && run;
  assign inv_apply = ea_inv && run;

  // Tags do not hold the block base, so a hit that brings a new base first empties the cache, as an invalidation
  assign base_changed = ea_base != last_base;
  assign invalidate = inv_apply || (consume && base_changed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_base <= '0;
    end else if (consume) begin
      last_base <= ea_base;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = slot_key[s] == ea_key && !base_changed && (slot_valid[s] || (slot_filling[s] && !slot_drop[s]));
    end
  end

  assign any_match = |match;
  assign hit_valid_slot = consume && |(match & slot_valid);
  assign join_filling = consume && |(match & slot_filling);
  assign miss = consume && !any_match;
  assign park = join_filling || miss;

  assign touch_now = !consume ? '0 : any_match ? match : victim;
  assign match_slot = encode(match);
  assign victim_slot = encode(victim);
  assign park_slot = any_match ? match_slot : victim_slot;

  always_comb begin
    fill_select = '0;
    fill_select[fill_slot] = fill_done;
    issue_select = '0;
    issue_select[read_issue_slot] = read_issue;
  end

  // A hit that joins a slot whose fill completes in this very cycle would miss the queue's marking
  assign park_ready = |(match & slot_filling & fill_select);

  // Slot state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_filling <= '0;
      slot_drop <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_waiting[s] <= '0;
      end
    end else if (!freeze) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (miss && victim[s]) begin
          slot_valid[s] <= 1'b0;
          slot_filling[s] <= 1'b1;
          slot_drop[s] <= 1'b0;
        end else if (fill_select[s]) begin
          slot_valid[s] <= !slot_drop[s] && !invalidate;
          slot_filling[s] <= 1'b0;
          slot_drop[s] <= 1'b0;
        end else if (invalidate) begin
          slot_valid[s] <= 1'b0;
          slot_drop[s] <= slot_drop[s] || slot_filling[s];
        end
        slot_waiting[s] <= slot_waiting[s] + LOCK_WIDTH'(touch_now[s]) - LOCK_WIDTH'(issue_select[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (miss && victim[s]) begin
          slot_key[s] <= ea_key;
        end
      end
    end
  end

  // Recency: the touched slot becomes the most recently used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '1;
    end else if (!freeze) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = s + 1; t < SLOTS; t++) begin
          if (touch_now[s]) begin
            older[pair_index(s, t)] <= 1'b0;
          end else if (touch_now[t]) begin
            older[pair_index(s, t)] <= 1'b1;
          end
        end
      end
    end
  end

  // Victim: the free slot used less recently than every other free slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_slot[s] = !slot_filling[s] && slot_waiting[s] == '0;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      victim[s] = free_slot[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t < s) begin
          victim[s] = victim[s] && (!free_slot[t] || !older[pair_index(t, s)]);
        end else if (t > s) begin
          victim[s] = victim[s] && (!free_slot[t] || older[pair_index(s, t)]);
        end
      end
    end
  end

  // The slot taken in this cycle is the only one that can stop being free at the edge, so two free slots now
  // leave one for the next cycle
  // At least two free slots, as a tree of (any, two) pairs
  always_comb begin
    logic [SLOTS-1:0] any_level;
    logic [SLOTS-1:0] two_level;
    any_level = free_slot;
    two_level = '0;
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two_level[i] = two_level[2 * i] || two_level[2 * i + 1] || (any_level[2 * i] && any_level[2 * i + 1]);
        any_level[i] = any_level[2 * i] || any_level[2 * i + 1];
      end
    end
    two_free = two_level[0];
  end

  // Front hold
  assign hold_next = replay_valid_next || !two_free || queue_nearly_full || read_hold_next ||
                     requests_open >= REQUEST_WIDTH'(REQUEST_SPACE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_hold <= 1'b1;
    end else if (!freeze) begin
      front_hold <= hold_next;
    end
  end

  // L1 request; its register and credit count follow the request port, not the freeze
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      requests_open <= '0;
    end else begin
      request_valid <= miss;
      requests_open <= requests_open + REQUEST_WIDTH'(miss) - REQUEST_WIDTH'(request_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      request_addr <= {ea_base, 2'b00} + {13'd0, ea_subtri, 1'b0};
      request_id <= victim_slot;
      request_depth <= ea_depth;
      request_edges <= ea_edges;
    end
  end

  // Miss queue
  kl_miss_queue #(
      .DEPTH(QUEUE_DEPTH)
  ) u_miss_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .freeze           (freeze),
      .park_valid       (park),
      .park_ready       (park_ready),
      .park_slot        (park_slot),
      .park_row         (ea_row),
      .park_tag         (ea_tag),
      .nearly_full      (queue_nearly_full),
      .fill_done        (fill_done),
      .fill_slot        (fill_slot),
      .replay_valid     (replay_valid),
      .replay_valid_next(replay_valid_next),
      .replay_slot      (replay_slot),
      .replay_row       (replay_row),
      .replay_tag       (replay_tag),
      .replay_take      (replay_take)
  );

  // Stage 8 register; replays go ahead of new hits
  assign advance = !freeze && !read_hold;
  assign replay_take = replay_valid && advance;
  assign replay_depth = slot_key[replay_slot][EDGES_WIDTH+:DEPTH_WIDTH];
  assign replay_subtri = slot_key[replay_slot][EDGES_WIDTH+DEPTH_WIDTH+:INDEX_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= replay_valid || hit_valid_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (replay_valid) begin
        lookup_slot <= replay_slot;
        lookup_row <= replay_row;
        lookup_depth <= replay_depth;
        lookup_tag <= replay_tag;
        lookup_subtri <= replay_subtri;
      end else begin
        lookup_slot <= match_slot;
        lookup_row <= ea_row;
        lookup_depth <= ea_depth;
        lookup_tag <= ea_tag;
        lookup_subtri <= ea_subtri;
      end
    end
  end

endmodule
