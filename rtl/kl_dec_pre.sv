// Pre-decode contexts, the pre-decoder and the staging read port.
// A started lattice takes a free context, which reads line 0 of its block from staging and then waits for one of
// the pre-decoder's two threads. Line 1 is read later by the lane context that takes the lattice. The threads run
// on alternate cycles, so each step sees the results of the thread's previous step. A step gathers parents and
// shifted residual and bias terms in one cycle and adds in the next. The stepping context and step are chosen a
// cycle ahead into one-hot registers, and so is the finished context offered to the lane contexts.
module kl_dec_pre
  import kl_pkg::*;
  import kl_dec_plan_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   hold,
    input  logic                   stall,

    // Decoder start
    input  logic                   dec_start_valid,
    output logic                   dec_start_ready,
    input  logic [SLOT_WIDTH-1:0]  dec_start_slot,
    input  logic [DEPTH_WIDTH-1:0] dec_start_depth,
    input  logic [EDGES_WIDTH-1:0] dec_start_edges,

    // Staging read port
    output logic                   stg_rd_valid,
    input  logic                   stg_rd_ready,
    output logic [7:0]             stg_rd_addr,
    input  logic                   stg_rsp_valid,
    output logic                   stg_rsp_ready,
    input  logic [511:0]           stg_rsp_data,

    // Line-1 reads of the lane contexts, answered on lane_response
    input  logic [1:0]                   lane_read_valid,
    input  logic [1:0]                   lane_read_load,
    input  logic [2*SLOT_WIDTH-1:0]      lane_read_slot,
    output logic [1:0]                   lane_read_taken,
    output logic [1:0]                   lane_response,
    output logic [1:0]                   lane_write,

    // Finished lattice to a lane context
    output logic                                   done_valid,
    input  logic                                   done_take,
    output logic [SLOT_WIDTH-1:0]                  done_slot,
    output logic [DEPTH_WIDTH-1:0]                 done_depth,
    output logic [EDGES_WIDTH-1:0]                 done_edges,
    output logic [(3+pre_count(LANES))*VALUE_BITS-1:0] done_values,
    output logic [2*LINE0_LEVEL4-1:0]              done_residual4,
    output logic [65:0]                            done_terms
);

  localparam int CONTEXTS = pre_contexts(LANES);
  localparam int UNITS = pre_units(LANES);
  localparam int ITEMS = pre_count(LANES);
  localparam int VALUES = 3 + ITEMS;
  localparam int STEPS = pre_steps(LANES);
  localparam int STEP_WIDTH = $clog2(STEPS + 1);
  localparam int CONTEXT_WIDTH = $clog2(CONTEXTS);

  typedef enum logic [2:0] {
    FREE,
    LOAD,
    WAIT,
    RUN,
    DONE
  } state_t;

  // Contexts
  state_t                 state [CONTEXTS];
  logic [CONTEXTS-1:0]    older [CONTEXTS];
  logic [SLOT_WIDTH-1:0]  slot [CONTEXTS];
  logic [DEPTH_WIDTH-1:0] depth [CONTEXTS];
  logic [EDGES_WIDTH-1:0] edges [CONTEXTS];
  logic                   read_sent [CONTEXTS];
  logic [LINE_BITS-1:0]   block [CONTEXTS];
  logic [VALUE_BITS-1:0]  items [CONTEXTS][ITEMS];

  // Oldest context among those flagged, one-hot
  function automatic logic [CONTEXTS-1:0] oldest(input logic [CONTEXTS-1:0] flags,
                                                 input logic [CONTEXTS-1:0] order [CONTEXTS]);
    logic [CONTEXTS-1:0] pick;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick[i] = flags[i] && (order[i] & flags) == (flags & ~(CONTEXTS'(1) << i));
    end
    return pick;
  endfunction

  function automatic logic [CONTEXT_WIDTH-1:0] encode(input logic [CONTEXTS-1:0] onehot);
    logic [CONTEXT_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) if (onehot[i]) index = index | CONTEXT_WIDTH'(i);
    return index;
  endfunction

  logic [CONTEXTS-1:0] is_free;
  logic [CONTEXTS-1:0] wants_read;
  logic [CONTEXTS-1:0] is_waiting;
  logic [CONTEXTS-1:0] is_done;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      is_free[i] = state[i] == FREE;
      wants_read[i] = state[i] == LOAD && !read_sent[i];
      is_waiting[i] = state[i] == WAIT;
      is_done[i] = state[i] == DONE;
    end
  end

  // Start
  logic                     start_fire;
  logic [CONTEXT_WIDTH-1:0] start_index;

  always_comb begin
    start_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) if (is_free[i]) start_index = CONTEXT_WIDTH'(i);
  end

  // Handshakes drop only for the core's own stall; the other side drops its own while frozen
  assign dec_start_ready = !stall && is_free != '0;
  assign start_fire = dec_start_valid && dec_start_ready;

  // Staging reads through a request register, answered in request order. Line-1 reads of the lane contexts go
  // first, since a lane context waits for them within a few cycles.
  localparam int OUTSTANDING = 4;

  logic                     request_valid;
  logic [7:0]               request_addr;
  logic                     request_lane;
  logic [CONTEXT_WIDTH-1:0] request_owner;
  logic                     read_lane [OUTSTANDING];
  logic [CONTEXT_WIDTH-1:0] read_owner [OUTSTANDING];
  logic [1:0]               read_put;
  logic [1:0]               read_get;
  logic [2:0]               read_count;
  logic [CONTEXTS-1:0]      read_pick;
  logic [SLOT_WIDTH-1:0]    read_slot;
  logic                     read_for_lane;
  logic                     lane_index;
  logic                     read_fire;
  logic                     request_load;
  logic                     response_fire;
  logic                     response_lane;
  logic [CONTEXT_WIDTH-1:0] response_index;
  logic [CONTEXTS-1:0]      line0_in;

  assign read_pick = oldest(wants_read, older);
  // A lane context's read waiting in its register goes first, then a pre-decode context's read, then the read of a
  // lane context loaded in this cycle, which otherwise waits in its register. That keeps the transfer off the
  // pre-decode contexts' read state.
  logic read_for_load;

  assign read_for_load = lane_read_valid == '0 && wants_read == '0 && lane_read_load != '0;
  assign read_for_lane = lane_read_valid != '0 || read_for_load;
  assign lane_index = lane_read_valid != '0 ? !lane_read_valid[0] : !lane_read_load[0];
  assign stg_rd_valid = request_valid && !stall;
  assign stg_rd_addr = request_addr;
  assign read_fire = stg_rd_valid && stg_rd_ready;
  // The request register loads only while empty, so stg_rd_ready reaches only the valid bit and the read queue
  assign request_load = !request_valid && (lane_read_valid != '0 || wants_read != '0 || lane_read_load != '0)
      && read_count < 3'(OUTSTANDING);
  assign lane_read_taken = {2{request_load && read_for_lane}} & {lane_index, !lane_index};

  always_comb begin
    read_slot = '0;
    for (int i = 0; i < CONTEXTS; i++) read_slot = read_slot | ({SLOT_WIDTH{read_pick[i]}} & slot[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (!hold) begin
      if (request_load) request_valid <= 1'b1;
      else if (read_fire) request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && request_load) begin
      request_lane <= read_for_lane;
      request_owner <= read_for_lane ? CONTEXT_WIDTH'(lane_index) : encode(read_pick);
      request_addr <= read_for_lane ? {2'b00, lane_read_slot[SLOT_WIDTH * lane_index +: SLOT_WIDTH], 1'b1}
                                    : {2'b00, read_slot, 1'b0};
    end
  end

  assign stg_rsp_ready = !stall && read_count != '0;
  assign response_fire = stg_rsp_valid && stg_rsp_ready;
  assign response_lane = read_lane[read_get];
  assign response_index = read_owner[read_get];
  assign lane_response = {2{response_fire && response_lane}} & {response_index[0], !response_index[0]};

  // The line registers load in every cycle in which the next response is due, whether or not it comes, so their
  // enables come from flops alone. A register loaded early is not yet read, and the answer overwrites it.
  logic [CONTEXTS-1:0] line0_write;
  logic                response_due;

  assign response_due = !hold && read_count != '0;
  assign lane_write = {2{response_due && response_lane}} & {response_index[0], !response_index[0]};

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_line0
    assign line0_in[i] = response_fire && !response_lane && response_index == CONTEXT_WIDTH'(i);
    assign line0_write[i] = response_due && !response_lane && response_index == CONTEXT_WIDTH'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_put <= '0;
      read_get <= '0;
      read_count <= '0;
    end else begin
      read_put <= read_put + 2'(read_fire);
      read_get <= read_get + 2'(response_fire);
      read_count <= read_count + 3'(read_fire) - 3'(response_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_lane[read_put] <= request_lane;
      read_owner[read_put] <= request_owner;
    end
  end

  // Pre-decoder threads. The step of the next cycle belongs to the other thread, whose registers do not change in
  // this cycle, so it is chosen now: that thread's next step, or step 0 of the oldest context that will be waiting.
  logic                     parity;
  logic [1:0]               thread_busy;
  logic [CONTEXTS-1:0]      thread_context [2];
  logic [STEP_WIDTH-1:0]    thread_step [2];
  logic                     step_valid;
  logic                     step_claim;
  logic [CONTEXTS-1:0]      step_context;
  logic [STEP_WIDTH-1:0]    step_number;
  logic [STEPS-1:0]         step_select;
  logic                     step_last;
  logic [CONTEXTS-1:0]      waiting_next;
  logic [CONTEXTS-1:0]      claim_next;
  logic                     other_busy;

  assign step_last = step_number == STEP_WIDTH'(STEPS - 1);
  assign waiting_next = (is_waiting & ~({CONTEXTS{step_valid && step_claim}} & step_context)) | line0_in;
  assign claim_next = oldest(waiting_next, older);
  assign other_busy = thread_busy[!parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      thread_busy <= '0;
      step_valid <= 1'b0;
    end else if (!hold) begin
      parity <= !parity;
      if (step_valid) thread_busy[parity] <= !step_last;
      step_valid <= other_busy || waiting_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (step_valid) begin
        thread_context[parity] <= step_context;
        thread_step[parity] <= step_number + 1'b1;
      end
      step_claim <= !other_busy;
      step_context <= other_busy ? thread_context[!parity] : claim_next;
      step_number <= other_busy ? thread_step[!parity] : '0;
      for (int s = 0; s < STEPS; s++) begin
        step_select[s] <= other_busy ? thread_step[!parity] == STEP_WIDTH'(s) : s == 0;
      end
    end
  end

  // Step gather. Each unit has its own one-hot pick by context and step, so a pick register drives only the
  // multiplexers of one unit.
  localparam int PICKS = CONTEXTS * STEPS;

  logic [PICKS-1:0] unit_pick [UNITS];

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int u = 0; u < UNITS; u++) begin
        for (int i = 0; i < CONTEXTS; i++) begin
          for (int s = 0; s < STEPS; s++) begin
            unit_pick[u][STEPS * i + s] <= (other_busy ? thread_context[!parity][i] : claim_next[i])
                && (other_busy ? thread_step[!parity] == STEP_WIDTH'(s) : s == 0);
          end
        end
      end
    end
  end

  logic [VALUE_BITS-1:0] gather_parent0 [UNITS];
  logic [VALUE_BITS-1:0] gather_parent1 [UNITS];
  logic [VALUE_BITS-1:0] gather_residual_term [UNITS];
  logic [VALUE_BITS-1:0] gather_bias_term [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_gather
    logic [PICKS-1:0]      parent0_column [VALUE_BITS];
    logic [PICKS-1:0]      parent1_column [VALUE_BITS];
    logic [PICKS-1:0]      residual_column [8];
    logic [PICKS-1:0]      bias_column [8];
    logic [PICKS-1:0]      shift_column [3];
    logic [PICKS-1:0]      drop_column;
    logic [VALUE_BITS-1:0] parent0;
    logic [VALUE_BITS-1:0] parent1;
    logic [7:0]            residual;
    logic [7:0]            bias;
    logic [2:0]            shift;
    logic                  drop;

    for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
      for (genvar s = 0; s < STEPS; s++) begin : g_step
        localparam int ITEM = pre_item(LANES, s, u);
        localparam int K = STEPS * i + s;

        if (ITEM == SOURCE_NONE) begin : g_idle
          for (genvar b = 0; b < VALUE_BITS; b++) begin : g_value_bit
            assign parent0_column[b][K] = 1'b0;
            assign parent1_column[b][K] = 1'b0;
          end
          for (genvar b = 0; b < 8; b++) begin : g_byte_bit
            assign residual_column[b][K] = 1'b0;
            assign bias_column[b][K] = 1'b0;
          end
          for (genvar b = 0; b < 3; b++) begin : g_shift_bit
            assign shift_column[b][K] = 1'b0;
          end
          assign drop_column[K] = 1'b1;
        end else begin : g_item
          localparam int LEVEL = pre_level(ITEM);
          localparam int EDGE = pre_edge(ITEM);
          localparam int WIDTH = residual_width(LEVEL);

          logic [VALUE_BITS-1:0] parent0_value;
          logic [VALUE_BITS-1:0] parent1_value;

          // Value v of a context is anchor v of its block for v below 3, else result v - 3 of an earlier step
          if (pre_parent(ITEM, 0) < 3) begin : g_anchor0
            assign parent0_value = block[i][VALUE_BITS * pre_parent(ITEM, 0) +: VALUE_BITS];
          end else begin : g_result0
            assign parent0_value = items[i][pre_parent(ITEM, 0) - 3];
          end
          if (pre_parent(ITEM, 1) < 3) begin : g_anchor1
            assign parent1_value = block[i][VALUE_BITS * pre_parent(ITEM, 1) +: VALUE_BITS];
          end else begin : g_result1
            assign parent1_value = items[i][pre_parent(ITEM, 1) - 3];
          end

          for (genvar b = 0; b < VALUE_BITS; b++) begin : g_value_bit
            assign parent0_column[b][K] = parent0_value[b];
            assign parent1_column[b][K] = parent1_value[b];
          end
          for (genvar b = 0; b < 8; b++) begin : g_byte_bit
            if (b < WIDTH) begin : g_used
              assign residual_column[b][K] = block[i][pre_residual_bit(ITEM) + b];
            end else begin : g_zero
              assign residual_column[b][K] = 1'b0;
            end
            assign bias_column[b][K] = block[i][BIAS_LSB + LEVEL_STRIDE * (LEVEL - 1) + b];
          end
          for (genvar b = 0; b < 3; b++) begin : g_shift_bit
            assign shift_column[b][K] = block[i][SHIFT_LSB + LEVEL_STRIDE * (LEVEL - 1) + b];
          end

          if (EDGE == EDGE_NONE) begin : g_inside
            assign drop_column[K] = 1'b0;
          end else begin : g_edge
            assign drop_column[K] = edges[i][DEPTH_WIDTH * EDGE +: DEPTH_WIDTH] < DEPTH_WIDTH'(LEVEL);
          end
        end
      end
    end

    for (genvar b = 0; b < VALUE_BITS; b++) begin : g_value_bit
      assign parent0[b] = |(unit_pick[u] & parent0_column[b]);
      assign parent1[b] = |(unit_pick[u] & parent1_column[b]);
    end
    for (genvar b = 0; b < 8; b++) begin : g_byte_bit
      assign residual[b] = |(unit_pick[u] & residual_column[b]);
      assign bias[b] = |(unit_pick[u] & bias_column[b]);
    end
    for (genvar b = 0; b < 3; b++) begin : g_shift_bit
      assign shift[b] = |(unit_pick[u] & shift_column[b]);
    end
    assign drop = |(unit_pick[u] & drop_column);

    // ((r + bias) << shift) modulo 2^11 is (r << shift) + (bias << shift), with r unsigned and the bias
    // sign-extended, so both terms are shifted here and added to the parents in the add stage
    assign gather_parent0[u] = parent0;
    assign gather_parent1[u] = parent1;
    assign gather_residual_term[u] = drop ? '0 : VALUE_BITS'({3'b000, residual} << shift);
    assign gather_bias_term[u] = drop ? '0 : VALUE_BITS'({{3{bias[7]}}, bias} << shift);
  end

  // Add stage
  logic                  add_valid;
  logic                  add_last;
  logic [CONTEXTS-1:0]   add_context;
  logic [STEPS-1:0]      add_step;
  logic [VALUE_BITS-1:0] add_parent0 [UNITS];
  logic [VALUE_BITS-1:0] add_parent1 [UNITS];
  logic [VALUE_BITS-1:0] add_residual_term [UNITS];
  logic [VALUE_BITS-1:0] add_bias_term [UNITS];
  logic [VALUE_BITS-1:0] add_value [UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else if (!hold) begin
      add_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      add_last <= step_last;
      add_context <= step_context;
      add_step <= step_select;
      add_parent0 <= gather_parent0;
      add_parent1 <= gather_parent1;
      add_residual_term <= gather_residual_term;
      add_bias_term <= gather_bias_term;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [23:0] vertex;

    assign vertex = vertex_rows2(add_parent0[u], add_parent1[u], add_residual_term[u], add_bias_term[u]);

    kl_dec_vertex u_vertex (
        .row_sum(vertex[11:0]),
        .row_carry(vertex[23:12]),
        .value(add_value[u])
    );
  end

  // Results into the context's value store
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_store
    for (genvar s = 0; s < STEPS; s++) begin : g_step
      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        localparam int ITEM = pre_item(LANES, s, u);

        if (ITEM != SOURCE_NONE) begin : g_item
          always_ff @(posedge clk) begin
            if (!hold && add_valid && add_context[c] && add_step[s]) begin
              items[c][ITEM] <= add_value[u];
            end
          end
        end
      end
    end
  end

  // Residual terms of levels 4 and 5 for the lanes, ((r + bias) << shift) modulo 2^11 for r = 0 to 3 of level 4
  // and r = 0 to 1 of level 5. They follow the block register a cycle later, long before the context finishes.
  logic [65:0] terms [CONTEXTS];

  function automatic logic [VALUE_BITS-1:0] term(input logic [1:0] residual, input logic [2:0] shift,
                                                  input logic [7:0] bias);
    logic [VALUE_BITS-1:0] sum;
    sum = VALUE_BITS'(residual) + {{3{bias[7]}}, bias};
    return sum << shift;
  endfunction

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int r = 0; r < 4; r++) begin
          terms[i][VALUE_BITS * r +: VALUE_BITS] <= term(2'(r), block[i][SHIFT_LSB + 3 * LEVEL_STRIDE +: 3],
                                                         block[i][BIAS_LSB + 3 * LEVEL_STRIDE +: 8]);
        end
        for (int r = 0; r < 2; r++) begin
          terms[i][VALUE_BITS * (4 + r) +: VALUE_BITS] <= term(2'(r), block[i][SHIFT_LSB + 4 * LEVEL_STRIDE +: 3],
                                                               block[i][BIAS_LSB + 4 * LEVEL_STRIDE +: 8]);
        end
      end
    end
  end

  // Offer of the oldest finished context, chosen a cycle ahead from the contexts that will be finished. The
  // offer's multiplexers take about 800 bits, so the offer register has a copy for each group of them.
  localparam int OFFER_COPIES = 16;

  logic [CONTEXTS-1:0] offer;
  logic [CONTEXTS-1:0] offer_copy [OFFER_COPIES];
  logic [CONTEXTS-1:0] done_next;

  assign done_next = (is_done & ~({CONTEXTS{done_take}} & offer)) | ({CONTEXTS{add_valid && add_last}} & add_context);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= '0;
    end else if (!hold) begin
      offer <= oldest(done_next, older);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int k = 0; k < OFFER_COPIES; k++) offer_copy[k] <= oldest(done_next, older);
    end
  end

  assign done_valid = offer != '0;

  always_comb begin
    logic [LINE_BITS-1:0] offer_block;
    offer_block = '0;
    done_slot = '0;
    done_depth = '0;
    done_edges = '0;
    done_values = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int b = 0; b < LINE_BITS; b++) begin
        offer_block[b] = offer_block[b] | (offer_copy[b / 32][i] & block[i][b]);
      end
      done_slot = done_slot | ({SLOT_WIDTH{offer[i]}} & slot[i]);
      done_depth = done_depth | ({DEPTH_WIDTH{offer[i]}} & depth[i]);
      done_edges = done_edges | ({EDGES_WIDTH{offer[i]}} & edges[i]);
      for (int j = 0; j < ITEMS; j++) begin
        done_values[(3 + j) * VALUE_BITS +: VALUE_BITS] = done_values[(3 + j) * VALUE_BITS +: VALUE_BITS]
            | ({VALUE_BITS{offer_copy[j % OFFER_COPIES][i]}} & items[i][j]);
      end
    end
    done_values[0 +: VALUE_BITS] = offer_block[10:0];
    done_values[VALUE_BITS +: VALUE_BITS] = offer_block[21:11];
    done_values[2 * VALUE_BITS +: VALUE_BITS] = offer_block[32:22];
    done_residual4 = offer_block[RESIDUAL4_LSB +: 2 * LINE0_LEVEL4];
    done_terms = '0;
    for (int i = 0; i < CONTEXTS; i++) done_terms = done_terms | ({66{offer[i]}} & terms[i]);
  end


  // Context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        state[i] <= FREE;
        older[i] <= '0;
      end
    end else if (!hold) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (start_fire && start_index == CONTEXT_WIDTH'(i)) begin
          state[i] <= LOAD;
          older[i] <= '0;
          for (int j = 0; j < CONTEXTS; j++) if (j != i) older[j][i] <= 1'b1;
        end
        if (line0_in[i]) state[i] <= WAIT;
        if (step_valid && step_claim && step_context[i]) state[i] <= RUN;
        if (add_valid && add_last && add_context[i]) state[i] <= DONE;
        if (done_take && offer[i]) state[i] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!hold && start_fire && start_index == CONTEXT_WIDTH'(i)) begin
        slot[i] <= dec_start_slot;
        depth[i] <= dec_start_depth;
        edges[i] <= dec_start_edges;
        read_sent[i] <= 1'b0;
      end else if (!hold && !request_valid && read_count < 3'(OUTSTANDING) && lane_read_valid == '0 && read_pick[i])
      begin
        read_sent[i] <= 1'b1;
      end
      if (line0_write[i]) begin
        block[i] <= stg_rsp_data;
      end
    end
  end

endmodule
