// Tag stage: 32 slot tags in flops, lookup, victim choice, slot locks
//
// The tag stage takes two cycles. The probe register holds the hit from edge agreement with its key already
// compared against all 32 tags, and in the next cycle the registered match vector meets the slot states: a hit on
// a valid slot goes on to the read path, a hit on a filling slot waits in the miss queue, and a miss takes a victim
// slot, waits in the miss queue and sends one L1 request. Every hit locks its slot until its bank read is issued,
// and the victim is the least recently used slot that is neither filling nor locked. front_hold is registered and
// is raised whenever the next hit might find no room, so a hit in this stage is never lost. An invalidation token
// arriving in place of a hit empties the tags and is reported to the register port.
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

    // Read path (stage 9 register)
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
  // Flags kept as registers beside the states they follow from: found by a lookup (valid, or filling and not
  // dropped), and free (neither filling nor locked)
  logic [SLOTS-1:0]       slot_live;
  logic [SLOTS-1:0]       free_slot;

  logic [REQUEST_WIDTH-1:0] requests_open;

  // Probe register: the hit from edge agreement and its key compared with every tag, in four quarters
  logic                   probe_valid;
  logic                   probe_inv;
  logic [KEY_WIDTH-1:0]   probe_key;
  logic [ROW_WIDTH-1:0]   probe_row;
  logic [TAG_WIDTH-1:0]   probe_tag;
  logic [1:0]             probe_new_base;
  logic [3:0]             probe_equal [SLOTS];

  logic [KEY_WIDTH-1:0]   ea_key;
  // Base of the last hit that entered the probe register, which is the probe hit's own base
  logic [BASE_WIDTH-1:0]  last_base;
  logic [3:0]             same_key;
  logic [SLOTS-1:0]       key_equal;
  logic                   new_base;
  logic [19:0]            addr_sum;
  logic [33:0]            block_addr;
  logic                   local_rst_n;

  logic [SLOTS-1:0]       match;
  logic                   run;
  logic                   consume;
  logic                   any_match;
  logic                   hit_valid_slot;
  logic                   miss;
  logic                   park;
  logic                   park_ready;
  logic [SLOTS-1:0]       victim;
  logic [SLOTS-1:0]       claim;
  logic [SLOTS-1:0]       touch_now;
  logic [SLOT_WIDTH-1:0]  match_slot;
  logic [SLOT_WIDTH-1:0]  park_slot;
  logic [SLOT_WIDTH-1:0]  victim_slot;
  logic                   advance;
  logic                   invalidate;

  logic                   queue_nearly_full;
  logic                   replay_valid;
  logic [SLOT_WIDTH-1:0]  replay_slot;
  logic [ROW_WIDTH-1:0]   replay_row;
  logic [TAG_WIDTH-1:0]   replay_tag;
  logic                   replay_take;

  // Resume register: a replay waiting for the read path register, with its slot also decoded, so that the depth
  // and subtriangle are read back from the tag with a registered one-hot select
  logic                   resume_valid;
  logic                   resume_valid_next;
  logic                   resume_take;
  logic [SLOT_WIDTH-1:0]  resume_slot;
  logic [SLOTS-1:0]       resume_select;
  logic [ROW_WIDTH-1:0]   resume_row;
  logic [TAG_WIDTH-1:0]   resume_tag;
  logic [KEY_WIDTH-1:0]   resume_key;

  // Bank read issued, as the read path reported it in the last unfrozen cycle
  logic                   issue_valid;
  logic [SLOT_WIDTH-1:0]  issue_slot;
  logic [SLOTS-1:0]       issue_select;
  logic [SLOTS-1:0]       fill_select;

  // Upper line address bits with one added, for the carry out of the low bits
  logic [12:0]            probe_base_upper_next;

  logic                   two_free;
  logic                   hold_next;

  // Local copy of the reset, so that the block-wide reset net drives one flop here
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The freeze arrives late from the east edge, so it only enables registers here and stays out of the lookup
  // and update logic. A register under !freeze ignores what that logic computes in a frozen cycle.
  assign run = !freeze && !front_hold;
  assign ea_key = {ea_subtri, ea_depth, ea_edges};

  // Probe
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      probe_valid <= 1'b0;
      probe_inv <= 1'b0;
      last_base <= '0;
    end else if (run) begin
      probe_valid <= ea_valid;
      probe_inv <= ea_inv;
      if (ea_valid) begin
        last_base <= ea_base;
      end
    end
  end

  // The slot claimed at this edge takes the key of the hit ahead, so its match comes from the two keys instead
  // of from the compare with the old tag
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      same_key[quarter] = probe_key[8*quarter+:8] == ea_key[8*quarter+:8];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      probe_key <= ea_key;
      // Written bit by bit so that each carry is a wide AND rather than a ripple
      for (int i = 0; i < 13; i++) begin
        probe_base_upper_next[i] <= ea_base[19+i] ^ (&(ea_base[31:19] | ~((13'd1 << i) - 13'd1)));
      end
      probe_row <= ea_row;
      probe_tag <= ea_tag;
      // Tags do not hold the block base, so a hit that brings a new base first empties the cache, as an
      // invalidation would
      probe_new_base[0] <= ea_base[15:0] != last_base[15:0];
      probe_new_base[1] <= ea_base[31:16] != last_base[31:16];
      for (int s = 0; s < SLOTS; s++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          probe_equal[s][quarter] <= claim[s] ? same_key[quarter] :
                                     slot_key[s][8*quarter+:8] == ea_key[8*quarter+:8];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      key_equal[s] = &probe_equal[s];
    end
  end

  assign new_base = |probe_new_base;

  // Line address {BLOCK_BASE, 2'b00} + 2 * subtri. The low 19 bits add in four-bit carry-select blocks, and the
  // carry out picks the upper base bits with or without one added, so no carry ripples across the cycle.
  always_comb begin
    logic [19:0] augend;
    logic [19:0] addend;
    logic [4:0]  sum_zero;
    logic [4:0]  sum_one;
    logic        carry;
    augend = {1'b0, last_base[18:0]};
    addend = {1'b0, probe_key[KEY_WIDTH-1:KEY_WIDTH-19]};
    carry = 1'b0;
    for (int block = 0; block < 5; block++) begin
      sum_zero = {1'b0, augend[4*block+:4]} + {1'b0, addend[4*block+:4]};
      sum_one = {1'b0, augend[4*block+:4]} + {1'b0, addend[4*block+:4]} + 5'd1;
      addr_sum[4*block+:4] = carry ? sum_one[3:0] : sum_zero[3:0];
      carry = carry ? sum_one[4] : sum_zero[4];
    end
  end

  assign block_addr = {addr_sum[19] ? probe_base_upper_next : last_base[31:19], addr_sum[18:0],
                       probe_key[KEY_WIDTH-20], 1'b0};

  // Lookup
  assign consume = probe_valid && !front_hold;
  assign invalidate = (probe_inv && !front_hold) || (consume && new_base);

  assign match = new_base ? '0 : key_equal & slot_live;

  assign any_match = |match;
  assign hit_valid_slot = consume && |(match & slot_valid);
  assign miss = consume && !any_match;
  assign park = consume && !(|(match & slot_valid));

  assign claim = miss ? victim : '0;
  assign touch_now = !consume ? '0 : any_match ? match : victim;
  assign match_slot = encode(match);
  assign victim_slot = encode(victim);
  assign park_slot = any_match ? match_slot : victim_slot;

  // The read path's report of an issued bank read depends on its own freeze copy, so it is registered before it
  // reaches the locks. A lock is released one cycle after its read, and the report holds through a freeze as the
  // read path does.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      issue_valid <= 1'b0;
    end else if (!freeze) begin
      issue_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      issue_slot <= read_issue_slot;
    end
  end

  always_comb begin
    fill_select = '0;
    fill_select[fill_slot] = fill_done;
    issue_select = '0;
    issue_select[issue_slot] = issue_valid;
  end

  // A hit that joins a slot whose fill completes in this very cycle would miss the queue's marking
  assign park_ready = |(match & slot_filling & fill_select);

  // Slot state update
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slot_valid <= '0;
      slot_filling <= '0;
      slot_drop <= '0;
      slot_live <= '0;
    end else if (!freeze) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (claim[s]) begin
          slot_valid[s] <= 1'b0;
          slot_filling[s] <= 1'b1;
          slot_drop[s] <= 1'b0;
          slot_live[s] <= 1'b1;
        end else if (fill_select[s]) begin
          slot_valid[s] <= !slot_drop[s] && !invalidate;
          slot_filling[s] <= 1'b0;
          slot_drop[s] <= 1'b0;
          slot_live[s] <= !slot_drop[s] && !invalidate;
        end else if (invalidate) begin
          slot_valid[s] <= 1'b0;
          slot_drop[s] <= slot_drop[s] || slot_filling[s];
          slot_live[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (claim[s]) begin
          slot_key[s] <= probe_key;
        end
      end
    end
  end

  // Locks. The count is one above zero after any touch, because a bank read issued in the same cycle belongs
  // to a hit that holds the slot already, so a touched slot is never free in the next cycle. That keeps the
  // free flags off the counters' carry chains.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      free_slot <= '1;
      for (int s = 0; s < SLOTS; s++) begin
        slot_waiting[s] <= '0;
      end
    end else if (!freeze) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (touch_now[s] && !issue_select[s]) begin
          slot_waiting[s] <= slot_waiting[s] + LOCK_WIDTH'(1);
        end else if (!touch_now[s] && issue_select[s]) begin
          slot_waiting[s] <= slot_waiting[s] - LOCK_WIDTH'(1);
        end
        free_slot[s] <= !touch_now[s] && !(slot_filling[s] && !fill_select[s]) &&
                        (issue_select[s] ? slot_waiting[s] == LOCK_WIDTH'(1) : slot_waiting[s] == '0);
      end
    end
  end

  // Recency: the touched slot becomes the most recently used
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
  assign hold_next = resume_valid_next || !two_free || queue_nearly_full || read_hold_next ||
                     requests_open >= REQUEST_WIDTH'(REQUEST_SPACE - 1);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      front_hold <= 1'b1;
    end else if (!freeze) begin
      front_hold <= hold_next;
    end
  end

  // Invalidation report, registered because the freeze arrives late in the cycle
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      inv_apply <= 1'b0;
    end else begin
      inv_apply <= probe_inv && run;
    end
  end

  // L1 request; its register and credit count follow the request port, not the freeze. The request fields load
  // in every cycle, since the L1 port reads them only when request_valid is high.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_valid <= 1'b0;
      requests_open <= '0;
    end else begin
      request_valid <= miss && !freeze;
      requests_open <= requests_open + REQUEST_WIDTH'(miss && !freeze) - REQUEST_WIDTH'(request_taken);
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= block_addr;
    request_id <= victim_slot;
    request_depth <= probe_key[EDGES_WIDTH+:DEPTH_WIDTH];
    request_edges <= probe_key[EDGES_WIDTH-1:0];
  end


  // Miss queue
  kl_miss_queue #(
      .DEPTH(QUEUE_DEPTH)
  ) u_miss_queue (
      .clk              (clk),
      .rst_n            (local_rst_n),
      .freeze           (freeze),
      .park_valid       (park),
      .park_ready       (park_ready),
      .park_slot        (park_slot),
      .park_row         (probe_row),
      .park_tag         (probe_tag),
      .nearly_full      (queue_nearly_full),
      .fill_done        (fill_done),
      .fill_slot        (fill_slot),
      .replay_valid     (replay_valid),
      .replay_slot      (replay_slot),
      .replay_row       (replay_row),
      .replay_tag       (replay_tag),
      .replay_take      (replay_take)
  );

  // Replays pass through the resume register and take the read path register ahead of new hits
  assign advance = !read_hold;
  assign resume_take = resume_valid && advance;
  assign replay_take = replay_valid && (!resume_valid || resume_take);
  assign resume_valid_next = replay_take || (resume_valid && !resume_take);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      resume_valid <= 1'b0;
    end else if (!freeze) begin
      resume_valid <= resume_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && replay_take) begin
      resume_slot <= replay_slot;
      resume_row <= replay_row;
      resume_tag <= replay_tag;
      for (int s = 0; s < SLOTS; s++) begin
        resume_select[s] <= replay_slot == SLOT_WIDTH'(s);
      end
    end
  end

  always_comb begin
    resume_key = '0;
    for (int s = 0; s < SLOTS; s++) begin
      resume_key = resume_key | (slot_key[s] & {KEY_WIDTH{resume_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lookup_valid <= 1'b0;
    end else if (!freeze && advance) begin
      lookup_valid <= resume_valid || hit_valid_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && advance) begin
      if (resume_valid) begin
        lookup_slot <= resume_slot;
        lookup_row <= resume_row;
        lookup_depth <= resume_key[EDGES_WIDTH+:DEPTH_WIDTH];
        lookup_tag <= resume_tag;
        lookup_subtri <= resume_key[EDGES_WIDTH+DEPTH_WIDTH+:INDEX_WIDTH];
      end else begin
        lookup_slot <= match_slot;
        lookup_row <= probe_row;
        lookup_depth <= probe_key[EDGES_WIDTH+:DEPTH_WIDTH];
        lookup_tag <= probe_tag;
        lookup_subtri <= probe_key[EDGES_WIDTH+DEPTH_WIDTH+:INDEX_WIDTH];
      end
    end
  end

endmodule
