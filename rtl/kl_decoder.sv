// Lattice decoder: three pre-decode contexts, the pre-decoder, two lane contexts, the chunk scheduler, the lanes
// and the word packer.
// A lane context streams its level-4 and level-5 new vertices to the lanes as fixed chunks of 4 x LANES vertices.
// Each cycle the scheduler issues one ready chunk, a chunk with level-4 vertices first and then the older
// context. The parents are gathered into the broadcast drivers in the next cycle, reach the lanes' registers in
// the channels one cycle later, and the results come back after the lanes' add: level-4 values go into the
// context's buffer, and depth-5 chunks are packed into cache words, through a pack register, to the cache port.
// When the pack register cannot move into a full skid, the core and the lanes stall for that cycle.
module kl_decoder
  import kl_pkg::*;
  import kl_dec_plan_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         freeze_core,
    input  logic [1:0]                   freeze_lanes,

    // Decoder start
    input  logic                         dec_start_valid,
    output logic                         dec_start_ready,
    input  logic [SLOT_WIDTH-1:0]        dec_start_slot,
    input  logic [DEPTH_WIDTH-1:0]       dec_start_depth,
    input  logic [EDGES_WIDTH-1:0]       dec_start_edges,

    // Staging read port
    output logic                         stg_rd_valid,
    input  logic                         stg_rd_ready,
    output logic [7:0]                   stg_rd_addr,
    input  logic                         stg_rsp_valid,
    output logic                         stg_rsp_ready,
    input  logic [511:0]                 stg_rsp_data,

    // Cache write port
    output logic                         cw_valid,
    input  logic                         cw_ready,
    output logic [SLOT_WIDTH-1:0]        cw_slot,
    output logic [2:0]                   cw_line,
    output logic [2:0]                   cw_split,
    output logic [7:0]                   cw_mask,
    output logic [8*WORD_WIDTH-1:0]      cw_data,
    output logic                         cw_last
);

  localparam int CHUNK_SLOTS = chunk_size(LANES);
  localparam int CHUNKS = chunks5(LANES);
  localparam int CHUNKS4 = chunks4(LANES);
  localparam int CHUNK_WIDTH = $clog2(CHUNKS + 1);
  localparam int CHUNK_CHOICES = 1 << CHUNK_WIDTH;
  localparam int HOLD_BITS = hold_words(LANES) * WORD_VALUES * VALUE_BITS;
  localparam int TAIL_WORDS = tail_words(LANES);
  localparam int PACK_CHOICES = CHUNKS + 7;
  localparam int SELECT_WIDTH = $clog2(PACK_CHOICES);
  localparam int VALUES = 3 + pre_count(LANES);
  localparam logic [8*32-1:0] SENT = sent_table(LANES);

  typedef enum logic [1:0] {
    FREE,
    STREAM,
    FLUSH
  } lane_state_t;

  // Hold: freeze, or the core's own stall (a full pack register that cannot move into a full skid). Freeze reaches
  // only the register enables and the cache port queue. The units on the other side of the start, staging and
  // cache handshakes drop their valid and ready while frozen, so only the stall gates this side's handshakes.
  // Reset stalls the handshakes but stays out of the enables: every register that matters after reset has a reset
  // of its own, and the reset net would otherwise reach every enable of the decoder.
  logic       skid_valid;
  logic       stall_chunk;
  logic       stall;
  logic       hold;
  logic [1:0] hold_lanes;

  assign stall = stall_chunk || !rst_n;
  assign hold = freeze_core || stall_chunk;
  assign hold_lanes = freeze_lanes | {2{stall_chunk}};

  // Pre-decode contexts and pre-decoder
  logic                          done_valid;
  logic                          done_take;
  logic [SLOT_WIDTH-1:0]         done_slot;
  logic [DEPTH_WIDTH-1:0]        done_depth;
  logic [EDGES_WIDTH-1:0]        done_edges;
  logic [VALUES*VALUE_BITS-1:0]  done_values;
  logic [2*LINE0_LEVEL4-1:0]     done_residual4;
  logic [1:0]                    lane_read_valid;
  logic [1:0]                    lane_read_load;
  logic [2*SLOT_WIDTH-1:0]       lane_read_slot;
  logic [1:0]                    lane_read_taken;
  logic [1:0]                    lane_response;
  logic [1:0]                    lane_write;
  logic [65:0]                   done_terms;

  kl_dec_pre #(
      .LANES(LANES)
  ) u_pre (
      .clk(clk),
      .rst_n(rst_n),
      .hold(hold),
      .stall(stall),
      .dec_start_valid(dec_start_valid),
      .dec_start_ready(dec_start_ready),
      .dec_start_slot(dec_start_slot),
      .dec_start_depth(dec_start_depth),
      .dec_start_edges(dec_start_edges),
      .stg_rd_valid(stg_rd_valid),
      .stg_rd_ready(stg_rd_ready),
      .stg_rd_addr(stg_rd_addr),
      .stg_rsp_valid(stg_rsp_valid),
      .stg_rsp_ready(stg_rsp_ready),
      .stg_rsp_data(stg_rsp_data),
      .lane_read_valid(lane_read_valid),
      .lane_read_load(lane_read_load),
      .lane_read_slot(lane_read_slot),
      .lane_read_taken(lane_read_taken),
      .lane_response(lane_response),
      .lane_write(lane_write),
      .done_valid(done_valid),
      .done_take(done_take),
      .done_slot(done_slot),
      .done_depth(done_depth),
      .done_edges(done_edges),
      .done_values(done_values),
      .done_residual4(done_residual4),
      .done_terms(done_terms)
  );

  // Lane contexts
  lane_state_t                         state [2];
  logic                                first_older;
  logic [CHUNK_WIDTH-1:0]              next_chunk [2];
  logic [CHUNK_WIDTH-1:0]              written [2];
  logic                                flush_second [2];
  logic [1:0]                          tail;
  logic [SLOT_WIDTH-1:0]               tail_slot [2];
  logic [tail_store_bits(LANES)-1:0]   tail_store [2];
  logic [HOLD_BITS-1:0]                held [2];

  logic [1:0]                          load;
  logic [CHUNKS-1:0]                   result_select [2];
  logic [SLOT_WIDTH-1:0]               slot [2];
  logic [DEPTH_WIDTH-1:0]              depth [2];
  logic [LEVEL4_VALUES*VALUE_BITS-1:0] buffer [2];
  logic [2*LEVEL4_NEW-1:0]             residual4 [2];
  logic [LEVEL5_NEW-1:0]               residual5 [2];
  logic [65:0]                         terms [2];
  logic [2:0]                          drop4 [2];
  logic [2:0]                          drop5 [2];
  logic [CHUNK_SLOTS*VALUE_BITS-1:0]   result;
  logic                                result_valid;
  logic                                result_context;
  logic [CHUNK_WIDTH-1:0]              result_chunk;
  logic                                result_last;
  logic                                result_depth5;

  for (genvar q = 0; q < 2; q++) begin : g_context
    kl_dec_context #(
        .LANES(LANES)
    ) u_context (
        .clk(clk),
        .hold(hold),
        .load(load[q]),
        .load_slot(done_slot),
        .load_depth(done_depth),
        .load_edges(done_edges),
        .load_values(done_values),
        .load_residual4(done_residual4),
        .line1_write(lane_write[q]),
        .line1_data(stg_rsp_data[LINE1_USED-1:0]),
        .load_terms(done_terms),
        .result_select(result_select[q]),
        .result(result),
        .slot(slot[q]),
        .depth(depth[q]),
        .buffer(buffer[q]),
        .residual4(residual4[q]),
        .residual5(residual5[q]),
        .terms(terms[q]),
        .drop4(drop4[q]),
        .drop5(drop5[q])
    );

  end

  // Line 1 of each lane context's block: asked for from the load on, needed from the first chunk that reads it.
  // The request register can take the read in the cycle of the load itself.
  logic [1:0] line1_asked;
  logic [1:0] line1_want;
  logic [1:0] line1_in;
  logic [1:0] line1_in_next;

  for (genvar q = 0; q < 2; q++) begin : g_line1
    assign line1_want[q] = load[q] ? done_depth >= 3'd4 : line1_asked[q];
    assign lane_read_slot[SLOT_WIDTH * q +: SLOT_WIDTH] = load[q] ? done_slot : slot[q];
  end

  assign lane_read_valid = line1_asked;
  assign lane_read_load = line1_want & ~line1_asked;
  assign line1_in_next = (line1_in | lane_response) & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line1_asked <= '0;
      line1_in <= '0;
    end else if (!hold) begin
      line1_asked <= line1_want & ~lane_read_taken;
      line1_in <= line1_in_next;
    end
  end

  // Transfer of a pre-decoded lattice into a free lane context
  logic transfer_context;

  assign transfer_context = state[0] != FREE;
  assign done_take = done_valid && (state[0] == FREE || state[1] == FREE);
  assign load = {done_take && transfer_context, done_take && !transfer_context};

  // Lane context state after this cycle's results, loads, transfers and packing. The scheduler and the packer
  // decide on these next values and register their choices, so the gather's and the packer's selects come
  // straight from flops while a chunk's results are still usable as parents by the chunk gathered four cycles
  // later.
  lane_state_t            state_next [2];
  logic [CHUNK_WIDTH-1:0] next_chunk_next [2];
  logic [CHUNK_WIDTH-1:0] written_next [2];
  logic                   flush_second_next [2];
  logic [1:0]             tail_next;
  logic                   first_older_next;
  logic [SLOT_WIDTH-1:0]  tail_slot_next [2];

  // Chunk readiness: parents written, line 1 in if the chunk reads it, and for the last chunk, the tail of the
  // context's previous lattice gone from its tail store
  logic [1:0]             ready;
  logic [1:0]             level4_first;

  for (genvar q = 0; q < 2; q++) begin : g_ready
    logic [CHUNK_CHOICES-1:0] parents_written;
    logic [CHUNK_CHOICES-1:0] has_level4;
    logic [CHUNK_CHOICES-1:0] residuals_in;
    logic [CHUNK_CHOICES-1:0] hold_free;
    logic [CHUNK_WIDTH-1:0]   total;

    assign parents_written[CHUNK_CHOICES-1:CHUNKS] = '0;
    assign has_level4[CHUNK_CHOICES-1:CHUNKS] = '0;
    assign residuals_in[CHUNK_CHOICES-1:CHUNKS] = '0;
    assign hold_free[CHUNK_CHOICES-1:CHUNKS] = '0;

    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      localparam int DEPENDS = chunk_depends(LANES, c);

      if (DEPENDS < 0) begin : g_free
        assign parents_written[c] = 1'b1;
      end else begin : g_after
        assign parents_written[c] = written_next[q] > CHUNK_WIDTH'(DEPENDS);
      end
      assign has_level4[c] = chunk_has_level4(LANES, c);
      assign residuals_in[c] = !chunk_needs_line1(LANES, c) || line1_in_next[q];
      assign hold_free[c] = c != CHUNKS - 1 || !tail_next[q];
    end

    assign tail_slot_next[q] = result_valid && result_context == 1'(q) && result_last && result_depth5 ? slot[q]
                                                                                                  : tail_slot[q];
    // A loaded context starts at chunk 0, which depths 4 and 5 both have, so the chunk count comes from the
    // registered depth and the transfer's depth stays off this path
    assign total = depth[q] == 3'd5 ? CHUNK_WIDTH'(CHUNKS) : CHUNK_WIDTH'(CHUNKS4);
    assign ready[q] = state_next[q] == STREAM && (load[q] || next_chunk[q] < total)
        && parents_written[next_chunk_next[q]] && residuals_in[next_chunk_next[q]] && hold_free[next_chunk_next[q]];
    assign level4_first[q] = has_level4[next_chunk_next[q]];
  end

  // Issue: a chunk with level-4 vertices first, then the older context
  logic                   issue;
  logic                   issue_context;
  logic [CHUNK_WIDTH-1:0] issue_chunk;

  always_comb begin
    if (ready == 2'b11) begin
      if (level4_first[0] != level4_first[1]) issue_context = level4_first[1];
      else issue_context = !first_older_next;
    end else begin
      issue_context = ready[1];
    end
  end

  assign issue = ready != '0;
  assign issue_chunk = next_chunk_next[issue_context];

  // Chunk record: gather, broadcast drivers, lane registers, lane results
  logic                       gather_valid;
  logic                       gather_context;
  logic [CHUNK_WIDTH-1:0]     gather_chunk;
  logic [LANES*2*CHUNKS-1:0]  gather_select;
  logic                       broadcast_valid;
  logic                       broadcast_context;
  logic [CHUNK_WIDTH-1:0]     broadcast_chunk;
  logic                       compute_valid;
  logic                       compute_context;
  logic [CHUNK_WIDTH-1:0]     compute_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      broadcast_valid <= 1'b0;
      compute_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (!hold) begin
      gather_valid <= issue;
      broadcast_valid <= gather_valid;
      compute_valid <= broadcast_valid;
      result_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      gather_context <= issue_context;
      gather_chunk <= issue_chunk;
      broadcast_context <= gather_context;
      broadcast_chunk <= gather_chunk;
      compute_context <= broadcast_context;
      compute_chunk <= broadcast_chunk;
      result_context <= compute_context;
      result_chunk <= compute_chunk;
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CHUNKS; c++) begin
          for (int q = 0; q < 2; q++) begin
            gather_select[2 * CHUNKS * l + 2 * c + q] <= issue && issue_context == 1'(q)
                && next_chunk_next[q] == CHUNK_WIDTH'(c);
          end
        end
      end
      for (int q = 0; q < 2; q++) begin
        for (int c = 0; c < CHUNKS; c++) begin
          result_select[q][c] <= compute_valid && compute_context == 1'(q) && compute_chunk == CHUNK_WIDTH'(c);
        end
      end
    end
  end

  // Parent gather into the broadcast drivers
  logic [CHUNK_SLOTS*VALUE_BITS-1:0] gather_parent0;
  logic [CHUNK_SLOTS*VALUE_BITS-1:0] gather_parent1;
  logic [CHUNK_SLOTS*3-1:0]          gather_code;

  kl_dec_gather #(
      .LANES(LANES)
  ) u_gather (
      .select(gather_select),
      .buffer0(buffer[0]),
      .buffer1(buffer[1]),
      .residual4_0(residual4[0]),
      .residual4_1(residual4[1]),
      .residual5_0(residual5[0]),
      .residual5_1(residual5[1]),
      .drop4_0(drop4[0]),
      .drop4_1(drop4[1]),
      .drop5_0(drop5[0]),
      .drop5_1(drop5[1]),
      .parent0(gather_parent0),
      .parent1(gather_parent1),
      .code(gather_code)
  );

  // Broadcast drivers in the middle channel. The wires to the lanes' channels take the next cycle, with the pick
  // of the residual term and the first reduction of each vertex's sum on the way.
  logic [CHUNK_SLOTS*VALUE_BITS-1:0] broadcast_parent0;
  logic [CHUNK_SLOTS*VALUE_BITS-1:0] broadcast_parent1;
  logic [CHUNK_SLOTS*3-1:0]          broadcast_code;
  logic [65:0]                       gather_terms;

  // The terms of the issuing context go to every lane's own terms register in the gather cycle, so the lanes pick
  // from local copies
  assign gather_terms = gather_context ? terms[1] : terms[0];

  always_ff @(posedge clk) begin
    if (!hold) begin
      broadcast_parent0 <= gather_parent0;
      broadcast_parent1 <= gather_parent1;
      broadcast_code <= gather_code;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kl_lane u_lane (
        .clk(clk),
        .hold(hold_lanes[l >= LANES / 2]),
        .parent0(broadcast_parent0[44*l +: 44]),
        .parent1(broadcast_parent1[44*l +: 44]),
        .code(broadcast_code[12*l +: 12]),
        .terms(gather_terms),
        .result(result[44*l +: 44])
    );
  end

  // Packer choice for the next cycle: a depth-5 chunk with words to send, else a waiting tail, else a flush
  // transfer. A flush transfer also waits for a cycle without a hold store update.
  logic [CHUNK_CHOICES-1:0] sends;
  logic [CHUNK_CHOICES-1:0] has_level5;
  logic                     next_depth5;
  logic                     next_chunk_pack;
  logic                     next_hold_write;
  logic                     next_tail;
  logic                     next_tail_context;
  logic                     next_flush;
  logic                     next_flush_context;
  logic                     next_flush_last;
  logic [SELECT_WIDTH-1:0]  next_flush_select;
  logic                     next_context;
  logic [SELECT_WIDTH-1:0]  next_select;
  logic [SLOT_WIDTH-1:0]    next_slot;
  logic                     next_last;

  assign sends[CHUNK_CHOICES-1:CHUNKS] = '0;
  assign has_level5[CHUNK_CHOICES-1:CHUNKS] = '0;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk_words
    assign sends[c] = SENT[8*c +: 8] != 8'd0;
    assign has_level5[c] = (c + 1) * CHUNK_SLOTS > stream4(LANES);
  end

  assign result_depth5 = depth[result_context] == 3'd5;
  assign result_last = result_chunk == (result_depth5 ? CHUNK_WIDTH'(CHUNKS - 1) : CHUNK_WIDTH'(CHUNKS4 - 1));

  assign next_depth5 = depth[compute_context] == 3'd5;
  assign next_chunk_pack = compute_valid && next_depth5 && sends[compute_chunk];
  assign next_hold_write = compute_valid && next_depth5 && has_level5[compute_chunk];
  assign next_tail = !next_chunk_pack && tail_next != '0;
  assign next_tail_context = !tail_next[0];
  // A context loaded in this cycle flushes from the cycle after next, so the transfer stays off the packer's choice
  logic [1:0] flushing;

  assign flushing[0] = state_next[0] == FLUSH && !load[0];
  assign flushing[1] = state_next[1] == FLUSH && !load[1];
  assign next_flush = !next_chunk_pack && !next_hold_write && !next_tail && flushing != '0;
  assign next_flush_context = flushing == 2'b11 ? !first_older : flushing[1];

  always_comb begin
    case (depth[next_flush_context])
      3'd4: next_flush_select = SELECT_WIDTH'(CHUNKS + 1) + SELECT_WIDTH'(flush_second_next[next_flush_context]);
      3'd3: next_flush_select = SELECT_WIDTH'(CHUNKS + 3);
      3'd2: next_flush_select = SELECT_WIDTH'(CHUNKS + 4);
      3'd1: next_flush_select = SELECT_WIDTH'(CHUNKS + 5);
      default: next_flush_select = SELECT_WIDTH'(CHUNKS + 6);
    endcase
  end

  assign next_flush_last = depth[next_flush_context] != 3'd4 || flush_second_next[next_flush_context];

  always_comb begin
    if (next_chunk_pack || !next_tail && !next_flush) begin
      next_context = compute_context;
      next_select = SELECT_WIDTH'(compute_chunk);
      next_slot = slot[compute_context];
      next_last = compute_chunk == CHUNK_WIDTH'(CHUNKS - 1) && TAIL_WORDS == 0;
    end else if (next_tail) begin
      next_context = next_tail_context;
      next_select = SELECT_WIDTH'(CHUNKS);
      next_slot = tail_slot_next[next_tail_context];
      next_last = 1'b1;
    end else begin
      next_context = next_flush_context;
      next_select = next_flush_select;
      next_slot = slot[next_flush_context];
      next_last = next_flush_last;
    end
  end

  // Packer choice registers
  logic                           pack_valid;
  logic                           pack_tail;
  logic                           pack_tail_context;
  logic                           pack_flush;
  logic                           pack_flush_context;
  logic                           pack_flush_last;
  logic [1:0]                     pack_hold_write;
  logic                           pack_tail_write;
  logic [2*BANKS*2*PACK_CHOICES-1:0] pack_select;
  logic [2*CHUNKS-1:0]            pack_hold_select;
  logic [SELECT_WIDTH-1:0]        pack_field;
  logic [SLOT_WIDTH-1:0]          pack_slot;
  logic                           pack_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_tail <= 1'b0;
      pack_flush <= 1'b0;
      pack_hold_write <= '0;
    end else if (!hold) begin
      pack_valid <= next_chunk_pack || next_tail || next_flush;
      pack_tail <= next_tail;
      pack_flush <= next_flush;
      pack_hold_write <= {2{next_hold_write}} & {compute_context, !compute_context};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      pack_tail_context <= next_tail_context;
      pack_flush_context <= next_flush_context;
      pack_flush_last <= next_flush_last;
      pack_tail_write <= compute_chunk == CHUNK_WIDTH'(CHUNKS - 1);
      pack_field <= next_select;
      pack_slot <= next_slot;
      pack_last <= next_last;
      for (int copy = 0; copy < 2 * BANKS; copy++) begin
        for (int choice = 0; choice < PACK_CHOICES; choice++) begin
          for (int q = 0; q < 2; q++) begin
            pack_select[2 * PACK_CHOICES * copy + 2 * choice + q] <= (next_chunk_pack || next_tail || next_flush)
                && next_select == SELECT_WIDTH'(choice) && next_context == 1'(q);
          end
        end
      end
      for (int c = 0; c < CHUNKS; c++) begin
        for (int q = 0; q < 2; q++) begin
          pack_hold_select[2 * c + q] <= compute_chunk == CHUNK_WIDTH'(c) && compute_context == 1'(q);
        end
      end
    end
  end

  // Packer
  logic [8*WORD_WIDTH-1:0] pack_data;
  logic [7:0]              pack_mask;
  logic [2:0]              pack_line;
  logic [2:0]              pack_split;
  logic [HOLD_BITS-1:0]    hold_next;

  kl_dec_pack #(
      .LANES(LANES),
      .SELECT_WIDTH(SELECT_WIDTH)
  ) u_pack (
      .select(pack_select),
      .hold_select(pack_hold_select),
      .field_select(pack_field),
      .buffer0(buffer[0]),
      .buffer1(buffer[1]),
      .hold0(held[0]),
      .hold1(held[1]),
      .tail0(tail_store[0]),
      .tail1(tail_store[1]),
      .result(result),
      .data(pack_data),
      .mask(pack_mask),
      .line(pack_line),
      .split(pack_split),
      .hold_next(hold_next)
  );

  for (genvar q = 0; q < 2; q++) begin : g_held
    always_ff @(posedge clk) begin
      if (!hold && pack_hold_write[q]) begin
        held[q] <= hold_next;
      end
      if (!hold && pack_hold_write[q] && pack_tail_write) begin
        tail_store[q] <= hold_next[tail_store_bits(LANES)-1:0];
      end
    end
  end

  // Pack register
  logic                    packed_valid;
  logic [SLOT_WIDTH-1:0]   packed_slot;
  logic [2:0]              packed_line;
  logic [2:0]              packed_split;
  logic [7:0]              packed_mask;
  logic [8*WORD_WIDTH-1:0] packed_data;
  logic                    packed_last;
  logic                    packed_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else if (!hold) begin
      packed_valid <= pack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      packed_slot <= pack_slot;
      packed_line <= pack_line;
      packed_split <= pack_split;
      packed_mask <= pack_mask;
      packed_data <= pack_data;
      packed_last <= pack_last;
    end
  end

  assign packed_move = packed_valid && !freeze_core && !skid_valid;

  // Lane context state
  always_comb begin
    tail_next = tail;
    first_older_next = first_older;
    for (int q = 0; q < 2; q++) begin
      state_next[q] = state[q];
      next_chunk_next[q] = next_chunk[q];
      written_next[q] = written[q];
      flush_second_next[q] = flush_second[q];
      if (load[q]) begin
        state_next[q] = done_depth >= 3'd4 ? STREAM : FLUSH;
        next_chunk_next[q] = '0;
        written_next[q] = '0;
        flush_second_next[q] = 1'b0;
        first_older_next = q == 1;
      end
      if (result_valid && result_context == 1'(q)) begin
        written_next[q] = written[q] + 1'b1;
        if (result_last) state_next[q] = result_depth5 ? FREE : FLUSH;
        if (result_last && result_depth5 && TAIL_WORDS != 0) tail_next[q] = 1'b1;
      end
      if (pack_tail && pack_tail_context == 1'(q)) tail_next[q] = 1'b0;
      if (pack_flush && pack_flush_context == 1'(q)) begin
        if (pack_flush_last) state_next[q] = FREE;
        else flush_second_next[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      tail <= '0;
      first_older <= 1'b0;
    end else if (!hold) begin
      state <= state_next;
      tail <= tail_next;
      first_older <= first_older_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int q = 0; q < 2; q++) begin
        next_chunk[q] <= next_chunk_next[q] + CHUNK_WIDTH'(issue && issue_context == 1'(q));
        written[q] <= written_next[q];
        flush_second[q] <= flush_second_next[q];
        tail_slot[q] <= tail_slot_next[q];
      end
    end
  end

  // Output register and skid on the cache port, outside the hold. The skid takes the pack register's contents
  // whenever it is empty, so only the output register's enable depends on cw_ready.
  logic                    out_take;
  logic [SLOT_WIDTH-1:0]   skid_slot;
  logic [2:0]              skid_line;
  logic [2:0]              skid_split;
  logic [7:0]              skid_mask;
  logic [8*WORD_WIDTH-1:0] skid_data;
  logic                    skid_last;

  assign out_take = !cw_valid || cw_ready;

  // Stall while the pack register and the skid are both full, since the pack register cannot move then. Both are
  // flops, so cw_ready reaches only the output register, the skid's valid bit and cw_valid.
  assign stall_chunk = skid_valid && packed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      cw_valid <= skid_valid || packed_move;
      skid_valid <= 1'b0;
    end else if (packed_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      cw_slot <= skid_valid ? skid_slot : packed_slot;
      cw_line <= skid_valid ? skid_line : packed_line;
      cw_split <= skid_valid ? skid_split : packed_split;
      cw_mask <= skid_valid ? skid_mask : packed_mask;
      cw_data <= skid_valid ? skid_data : packed_data;
      cw_last <= skid_valid ? skid_last : packed_last;
    end
    if (!skid_valid) begin
      skid_slot <= packed_slot;
      skid_line <= packed_line;
      skid_split <= packed_split;
      skid_mask <= packed_mask;
      skid_data <= packed_data;
      skid_last <= packed_last;
    end
  end

endmodule
