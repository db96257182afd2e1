// Lattice decoder: three pre-decode contexts, the pre-decoder, two lane contexts, the chunk scheduler, the lanes
// and the word packer.
// A lane context streams its level-4 and level-5 new vertices to the lanes as fixed chunks of 4 x LANES vertices.
// Each cycle the scheduler issues one ready chunk, a chunk with level-4 vertices first and then the older
// context. The parents are gathered in the next cycle and the results come back two cycles after that:
// level-4 values go into the context's buffer, and depth-5 chunks are packed into cache words at once. When a
// chunk's words meet a full skid on the cache port, the core and the lanes stall for that cycle.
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
  localparam int SELECT_WIDTH = $clog2(CHUNKS + 7);
  localparam int VALUES = 3 + pre_count(LANES);
  localparam logic [8*32-1:0] SENT = sent_table(LANES);

  typedef enum logic [1:0] {
    FREE,
    STREAM,
    FLUSH
  } lane_state_t;

  // Local reset, a cycle behind the block's. The block's reset comes through the synchronizer's test bypass,
  // which synthesis treats as untimed, and read directly it would keep every hold enable off a clock gate.
  (* keep *) logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Hold: freeze, or the core's own stall (a chunk to pack while the cache port's skid is full, or reset).
  // Freeze reaches only the register enables and the cache port queue. The units on the other side of the start,
  // staging and cache handshakes drop their valid and ready while frozen, so only the stall gates this side's
  // handshakes.
  logic       skid_valid;
  logic       stall_chunk;
  logic       stall;
  logic       hold;
  logic [1:0] hold_lanes;

  assign stall = stall_chunk || !local_rst_n;
  assign hold = freeze_core || stall;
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
  logic [2*SLOT_WIDTH-1:0]       lane_read_slot;
  logic [1:0]                    lane_read_taken;
  logic [1:0]                    lane_response;
  logic [2:0]                    done_shift4;
  logic [7:0]                    done_bias4;
  logic [2:0]                    done_shift5;
  logic [7:0]                    done_bias5;

  kl_dec_pre #(
      .LANES(LANES)
  ) u_pre (
      .clk(clk),
      .rst_n(local_rst_n),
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
      .lane_read_slot(lane_read_slot),
      .lane_read_taken(lane_read_taken),
      .lane_response(lane_response),
      .done_valid(done_valid),
      .done_take(done_take),
      .done_slot(done_slot),
      .done_depth(done_depth),
      .done_edges(done_edges),
      .done_values(done_values),
      .done_residual4(done_residual4),
      .done_shift4(done_shift4),
      .done_bias4(done_bias4),
      .done_shift5(done_shift5),
      .done_bias5(done_bias5)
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
  logic [1:0]                          result_write;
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

  for (genvar q = 0; q < 2; q++) begin : g_context
    kl_dec_context #(
        .LANES(LANES),
        .CHUNK_WIDTH(CHUNK_WIDTH)
    ) u_context (
        .clk(clk),
        .hold(hold),
        .load(load[q]),
        .load_slot(done_slot),
        .load_depth(done_depth),
        .load_edges(done_edges),
        .load_values(done_values),
        .load_residual4(done_residual4),
        .line1_write(lane_response[q]),
        .line1_data(stg_rsp_data[LINE1_USED-1:0]),
        .load_shift4(done_shift4),
        .load_bias4(done_bias4),
        .load_shift5(done_shift5),
        .load_bias5(done_bias5),
        .result_write(result_write[q]),
        .result_chunk(result_chunk),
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

    assign result_write[q] = result_valid && result_context == 1'(q);
    assign lane_read_slot[SLOT_WIDTH * q +: SLOT_WIDTH] = slot[q];
  end

  // Line 1 of each lane context's block: asked for after the load, needed from the first chunk that reads it
  logic [1:0] line1_asked;
  logic [1:0] line1_in;
  logic [1:0] line1_in_next;

  assign lane_read_valid = line1_asked;
  assign line1_in_next = (line1_in | lane_response) & ~load;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      line1_asked <= '0;
      line1_in <= '0;
    end else if (!hold) begin
      for (int q = 0; q < 2; q++) begin
        if (load[q]) line1_asked[q] <= done_depth >= 3'd4;
        else if (lane_read_taken[q]) line1_asked[q] <= 1'b0;
      end
      line1_in <= line1_in_next;
    end
  end

  // Transfer of a pre-decoded lattice into a free lane context
  logic transfer_context;

  assign transfer_context = state[0] != FREE;
  assign done_take = done_valid && (state[0] == FREE || state[1] == FREE);
  assign load = {done_take && transfer_context, done_take && !transfer_context};

  // Lane context state after this cycle's results, loads and transfers. The scheduler decides on these next
  // values and registers its choice, so the gather's selects come straight from flops while a chunk's results
  // are still usable as parents by the chunk gathered three cycles later.
  lane_state_t            state_next [2];
  logic [CHUNK_WIDTH-1:0] next_chunk_next [2];
  logic [CHUNK_WIDTH-1:0] written_next [2];
  logic                   flush_second_next [2];
  logic [1:0]             tail_next;
  logic                   first_older_next;
  logic [DEPTH_WIDTH-1:0] depth_next [2];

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

    assign depth_next[q] = load[q] ? done_depth : depth[q];
    assign total = depth_next[q] == 3'd5 ? CHUNK_WIDTH'(CHUNKS) : CHUNK_WIDTH'(CHUNKS4);
    assign ready[q] = state_next[q] == STREAM && next_chunk_next[q] < total && parents_written[next_chunk_next[q]]
        && residuals_in[next_chunk_next[q]] && hold_free[next_chunk_next[q]];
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

  logic                   gather_valid;
  logic                   gather_context;
  logic [CHUNK_WIDTH-1:0] gather_chunk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      gather_valid <= 1'b0;
    end else if (!hold) begin
      gather_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      gather_context <= issue_context;
      gather_chunk <= issue_chunk;
    end
  end

  // Parent gather and broadcast to the lanes
  logic [CHUNK_SLOTS*VALUE_BITS-1:0] lane_parent0;
  logic [CHUNK_SLOTS*VALUE_BITS-1:0] lane_parent1;
  logic [CHUNK_SLOTS*3-1:0]          lane_code;
  logic [65:0]                       lane_terms;

  kl_dec_gather #(
      .LANES(LANES),
      .CHUNK_WIDTH(CHUNK_WIDTH)
  ) u_gather (
      .select(gather_context),
      .chunk(gather_chunk),
      .buffer0(buffer[0]),
      .buffer1(buffer[1]),
      .residual4_0(residual4[0]),
      .residual4_1(residual4[1]),
      .residual5_0(residual5[0]),
      .residual5_1(residual5[1]),
      .terms0(terms[0]),
      .terms1(terms[1]),
      .drop4_0(drop4[0]),
      .drop4_1(drop4[1]),
      .drop5_0(drop5[0]),
      .drop5_1(drop5[1]),
      .parent0(lane_parent0),
      .parent1(lane_parent1),
      .code(lane_code),
      .terms(lane_terms)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kl_lane u_lane (
        .clk(clk),
        .hold(hold_lanes[l >= LANES / 2]),
        .parent0(lane_parent0[44*l +: 44]),
        .parent1(lane_parent1[44*l +: 44]),
        .code(lane_code[12*l +: 12]),
        .terms(lane_terms),
        .result(result[44*l +: 44])
    );
  end

  // Chunk record beside the lanes
  logic                   compute_valid;
  logic                   compute_context;
  logic [CHUNK_WIDTH-1:0] compute_chunk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      compute_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (!hold) begin
      compute_valid <= gather_valid;
      result_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      compute_context <= gather_context;
      compute_chunk <= gather_chunk;
      result_context <= compute_context;
      result_chunk <= compute_chunk;
    end
  end

  // Packer choice: a depth-5 chunk with words to send, else a waiting tail, else a flush transfer
  logic [CHUNK_CHOICES-1:0] sends;
  logic [CHUNK_CHOICES-1:0] has_level5;
  logic                    result_last;
  logic                    result_depth5;
  logic                    pack_chunk;
  logic                    hold_write;
  logic                    pack_tail;
  logic                    tail_context;
  logic                    pack_flush;
  logic                    flush_context;
  logic [SELECT_WIDTH-1:0] flush_select;
  logic                    flush_last;
  logic                    pack_context;
  logic [SELECT_WIDTH-1:0] pack_select;
  logic                    pack_valid;
  logic [SLOT_WIDTH-1:0]   pack_slot;
  logic                    pack_last;

  assign sends[CHUNK_CHOICES-1:CHUNKS] = '0;
  assign has_level5[CHUNK_CHOICES-1:CHUNKS] = '0;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk_words
    assign sends[c] = SENT[8*c +: 8] != 8'd0;
    assign has_level5[c] = (c + 1) * CHUNK_SLOTS > stream4(LANES);
  end

  assign result_depth5 = depth[result_context] == 3'd5;
  assign result_last = result_chunk == (result_depth5 ? CHUNK_WIDTH'(CHUNKS - 1) : CHUNK_WIDTH'(CHUNKS4 - 1));
  assign pack_chunk = result_valid && result_depth5 && sends[result_chunk];
  // A tail goes in any cycle without a chunk's words. A flush transfer also waits for a cycle without a hold
  // store update, since the hold store's next contents come from the packer's buffer choice.
  assign hold_write = result_valid && result_depth5 && has_level5[result_chunk];
  assign pack_tail = !pack_chunk && !skid_valid && tail != '0;
  assign tail_context = !tail[0];
  assign pack_flush = !pack_chunk && !hold_write && !pack_tail && !skid_valid
      && (state[0] == FLUSH || state[1] == FLUSH);
  assign flush_context = state[0] == FLUSH && state[1] == FLUSH ? !first_older : state[1] == FLUSH;

  always_comb begin
    case (depth[flush_context])
      3'd4: flush_select = SELECT_WIDTH'(CHUNKS + 1) + SELECT_WIDTH'(flush_second[flush_context]);
      3'd3: flush_select = SELECT_WIDTH'(CHUNKS + 3);
      3'd2: flush_select = SELECT_WIDTH'(CHUNKS + 4);
      3'd1: flush_select = SELECT_WIDTH'(CHUNKS + 5);
      default: flush_select = SELECT_WIDTH'(CHUNKS + 6);
    endcase
  end

  assign flush_last = depth[flush_context] != 3'd4 || flush_second[flush_context];

  always_comb begin
    if (pack_chunk || !(pack_tail || pack_flush)) begin
      pack_context = result_context;
      pack_select = SELECT_WIDTH'(result_chunk);
      pack_slot = slot[result_context];
      pack_last = result_chunk == CHUNK_WIDTH'(CHUNKS - 1) && TAIL_WORDS == 0;
    end else if (pack_tail) begin
      pack_context = result_context;
      pack_select = SELECT_WIDTH'(CHUNKS);
      pack_slot = tail_slot[tail_context];
      pack_last = 1'b1;
    end else begin
      pack_context = flush_context;
      pack_select = flush_select;
      pack_slot = slot[flush_context];
      pack_last = flush_last;
    end
  end

  assign pack_valid = !hold && (pack_chunk || pack_tail || pack_flush);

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
      .hold_select(SELECT_WIDTH'(result_chunk)),
      .buffer(buffer[pack_context]),
      .hold(held[pack_context]),
      .tail(tail_store[tail_context]),
      .result(result),
      .data(pack_data),
      .mask(pack_mask),
      .line(pack_line),
      .split(pack_split),
      .hold_next(hold_next)
  );

  for (genvar q = 0; q < 2; q++) begin : g_held
    always_ff @(posedge clk) begin
      if (!hold && hold_write && result_context == 1'(q)) begin
        held[q] <= hold_next;
      end
      if (!hold && hold_write && result_context == 1'(q) && result_last) begin
        tail_store[q] <= hold_next[tail_store_bits(LANES)-1:0];
      end
    end
  end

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
      if (pack_tail && tail_context == 1'(q)) tail_next[q] = 1'b0;
      if (pack_flush && flush_context == 1'(q)) begin
        if (flush_last) state_next[q] = FREE;
        else flush_second_next[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
        if (result_valid && result_context == 1'(q) && result_last && result_depth5) tail_slot[q] <= slot[q];
      end
    end
  end

  // Output register and skid on the cache port, outside the hold
  logic                    out_take;
  logic [SLOT_WIDTH-1:0]   skid_slot;
  logic [2:0]              skid_line;
  logic [2:0]              skid_split;
  logic [7:0]              skid_mask;
  logic [8*WORD_WIDTH-1:0] skid_data;
  logic                    skid_last;

  assign out_take = !cw_valid || cw_ready;

  // Stall in the next cycle only if the skid will be full and a chunk will have words to send. A tail or flush
  // transfer simply waits for an empty skid.
  logic skid_next;
  logic chunk_next;

  assign skid_next = !out_take && (skid_valid || pack_valid);
  assign chunk_next = hold ? pack_chunk : compute_valid && depth[compute_context] == 3'd5 && sends[compute_chunk];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stall_chunk <= 1'b0;
    end else begin
      stall_chunk <= skid_next && chunk_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cw_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      cw_valid <= skid_valid || pack_valid;
      skid_valid <= 1'b0;
    end else if (pack_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take && skid_valid) begin
      cw_slot <= skid_slot;
      cw_line <= skid_line;
      cw_split <= skid_split;
      cw_mask <= skid_mask;
      cw_data <= skid_data;
      cw_last <= skid_last;
    end else if (out_take && pack_valid) begin
      cw_slot <= pack_slot;
      cw_line <= pack_line;
      cw_split <= pack_split;
      cw_mask <= pack_mask;
      cw_data <= pack_data;
      cw_last <= pack_last;
    end
    if (!out_take && pack_valid) begin
      skid_slot <= pack_slot;
      skid_line <= pack_line;
      skid_split <= pack_split;
      skid_mask <= pack_mask;
      skid_data <= pack_data;
      skid_last <= pack_last;
    end
  end

endmodule
