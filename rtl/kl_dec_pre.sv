// Pre-decode contexts, the pre-decoder and the staging read port.
// A started lattice takes a free context, which reads line 0 of its block from staging and then waits for one of
// the pre-decoder's two threads. Line 1 is read later by the lane context that takes the lattice. The threads run
// on alternate cycles, so each step sees the results of the thread's previous step. A step gathers parents for the
// vertex units in one cycle and adds in the next.
// A finished context offers its level-0 to level-3 values, residuals and level settings to the lane contexts.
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
    input  logic [2*SLOT_WIDTH-1:0]      lane_read_slot,
    output logic [1:0]                   lane_read_taken,
    output logic [1:0]                   lane_response,

    // Finished lattice to a lane context
    output logic                                   done_valid,
    input  logic                                   done_take,
    output logic [SLOT_WIDTH-1:0]                  done_slot,
    output logic [DEPTH_WIDTH-1:0]                 done_depth,
    output logic [EDGES_WIDTH-1:0]                 done_edges,
    output logic [(3+pre_count(LANES))*VALUE_BITS-1:0] done_values,
    output logic [2*LINE0_LEVEL4-1:0]              done_residual4,
    output logic [2:0]                             done_shift4,
    output logic [7:0]                             done_bias4,
    output logic [2:0]                             done_shift5,
    output logic [7:0]                             done_bias5
);

  localparam int CONTEXTS = pre_contexts(LANES);
  localparam int UNITS = pre_units(LANES);
  localparam int ITEMS = pre_count(LANES);
  localparam int VALUES = 3 + ITEMS;
  localparam int STEPS = pre_steps(LANES);
  localparam int STEP_WIDTH = $clog2(STEPS + 1);
  localparam int STEP_CHOICES = 1 << STEP_WIDTH;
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
  logic [ITEMS-1:0][VALUE_BITS-1:0] items [CONTEXTS];

  // Oldest context among those flagged
  function automatic logic [CONTEXT_WIDTH-1:0] oldest(input logic [CONTEXTS-1:0] flags,
                                                      input logic [CONTEXTS-1:0] order [CONTEXTS]);
    logic [CONTEXT_WIDTH-1:0] pick;
    pick = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (flags[i] && (order[i] & flags) == (flags & ~(CONTEXTS'(1) << i))) pick = CONTEXT_WIDTH'(i);
    end
    return pick;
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
  logic                   start_fire;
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
  logic [CONTEXT_WIDTH-1:0] read_index;
  logic                     read_for_lane;
  logic                     lane_index;
  logic                     read_fire;
  logic                     request_load;
  logic                     response_fire;
  logic                     response_lane;
  logic [CONTEXT_WIDTH-1:0] response_index;

  assign read_index = oldest(wants_read, older);
  assign read_for_lane = lane_read_valid != '0;
  assign lane_index = !lane_read_valid[0];
  assign stg_rd_valid = request_valid && !stall;
  assign stg_rd_addr = request_addr;
  assign read_fire = stg_rd_valid && stg_rd_ready;
  assign request_load = (!request_valid || read_fire) && (read_for_lane || wants_read != '0)
      && read_count + 3'(request_valid) < 3'(OUTSTANDING);
  assign lane_read_taken = {2{request_load && read_for_lane}} & {lane_index, !lane_index};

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
      request_owner <= read_for_lane ? CONTEXT_WIDTH'(lane_index) : read_index;
      request_addr <= read_for_lane ? {2'b00, lane_read_slot[SLOT_WIDTH * lane_index +: SLOT_WIDTH], 1'b1}
                                    : {2'b00, slot[read_index], 1'b0};
    end
  end

  assign stg_rsp_ready = !stall && read_count != '0;
  assign response_fire = stg_rsp_valid && stg_rsp_ready;
  assign response_lane = read_lane[read_get];
  assign response_index = read_owner[read_get];
  assign lane_response = {2{response_fire && response_lane}} & {response_index[0], !response_index[0]};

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

  // Pre-decoder threads
  logic                   parity;
  logic [1:0]             thread_busy;
  logic [CONTEXT_WIDTH-1:0] thread_context [2];
  logic [STEP_WIDTH-1:0]  thread_step [2];
  logic                   claim;
  logic [CONTEXT_WIDTH-1:0] claim_index;
  logic                   step_valid;
  logic [CONTEXT_WIDTH-1:0] step_context;
  logic [STEP_WIDTH-1:0]  step_number;
  logic                   step_last;

  assign claim_index = oldest(is_waiting, older);
  assign claim = !thread_busy[parity] && is_waiting != '0;
  assign step_valid = thread_busy[parity] || claim;
  assign step_context = thread_busy[parity] ? thread_context[parity] : claim_index;
  assign step_number = thread_busy[parity] ? thread_step[parity] : '0;
  assign step_last = step_number == STEP_WIDTH'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      thread_busy <= '0;
    end else if (!hold) begin
      parity <= !parity;
      if (step_valid) begin
        thread_busy[parity] <= !step_last;
        thread_context[parity] <= step_context;
        thread_step[parity] <= step_number + 1'b1;
      end
    end
  end

  // Step gather from the stepping context
  logic [VALUE_BITS-1:0]  values [VALUES];
  logic [LINE_BITS-1:0]   step_block;
  logic [EDGES_WIDTH-1:0] step_edges;

  assign step_block = block[step_context];
  assign step_edges = edges[step_context];

  always_comb begin
    values[0] = step_block[10:0];
    values[1] = step_block[21:11];
    values[2] = step_block[32:22];
    for (int i = 0; i < ITEMS; i++) values[3 + i] = items[step_context][i];
  end

  logic [UNITS-1:0][VALUE_BITS-1:0] gather_parent0;
  logic [UNITS-1:0][VALUE_BITS-1:0] gather_parent1;
  logic [7:0]            gather_residual [UNITS];
  logic [7:0]            gather_bias [UNITS];
  logic [2:0]            gather_shift [UNITS];
  logic [UNITS-1:0]      gather_drop;

  for (genvar u = 0; u < UNITS; u++) begin : g_gather
    logic [VALUE_BITS-1:0] parent0_by_step [STEP_CHOICES];
    logic [VALUE_BITS-1:0] parent1_by_step [STEP_CHOICES];
    logic [7:0]            residual_by_step [STEP_CHOICES];
    logic [2:0]            level_by_step [STEP_CHOICES];
    logic                  drop_by_step [STEP_CHOICES];
    logic [7:0]            residual;
    logic [2:0]            level;
    logic [7:0]            bias;
    logic [2:0]            shift;

    for (genvar s = 0; s < STEP_CHOICES; s++) begin : g_step
      localparam int ITEM = s < STEPS ? pre_item(LANES, s, u) : SOURCE_NONE;

      if (ITEM == SOURCE_NONE) begin : g_idle
        assign parent0_by_step[s] = '0;
        assign parent1_by_step[s] = '0;
        assign residual_by_step[s] = '0;
        assign level_by_step[s] = 3'd1;
        assign drop_by_step[s] = 1'b1;
      end else begin : g_item
        localparam int LEVEL = pre_level(ITEM);
        localparam int EDGE = pre_edge(ITEM);

        assign parent0_by_step[s] = values[pre_parent(ITEM, 0)];
        assign parent1_by_step[s] = values[pre_parent(ITEM, 1)];
        assign residual_by_step[s] = 8'(step_block[pre_residual_bit(ITEM) +: residual_width(LEVEL)]);
        assign level_by_step[s] = 3'(LEVEL);

        if (EDGE == EDGE_NONE) begin : g_inside
          assign drop_by_step[s] = 1'b0;
        end else begin : g_edge
          assign drop_by_step[s] = step_edges[DEPTH_WIDTH * EDGE +: DEPTH_WIDTH] < DEPTH_WIDTH'(LEVEL);
        end
      end
    end

    // Residual, bias and shift of the unit's vertex; the term is formed in the add stage
    assign residual = residual_by_step[step_number];
    assign level = level_by_step[step_number];

    always_comb begin
      bias = '0;
      shift = '0;
      for (int l = 1; l <= 4; l++) begin
        if (level == 3'(l)) begin
          bias = step_block[BIAS_LSB + LEVEL_STRIDE * (l - 1) +: 8];
          shift = step_block[SHIFT_LSB + LEVEL_STRIDE * (l - 1) +: 3];
        end
      end
    end

    assign gather_parent0[u] = parent0_by_step[step_number];
    assign gather_parent1[u] = parent1_by_step[step_number];
    assign gather_residual[u] = residual;
    assign gather_bias[u] = bias;
    assign gather_shift[u] = shift;
    assign gather_drop[u] = drop_by_step[step_number];
  end

  // Add stage
  logic                   add_valid;
  logic                   add_last;
  logic [CONTEXT_WIDTH-1:0] add_context;
  logic [STEP_WIDTH-1:0]  add_step;
  logic [UNITS-1:0][VALUE_BITS-1:0] add_parent0;
  logic [UNITS-1:0][VALUE_BITS-1:0] add_parent1;
  logic [7:0]             add_residual [UNITS];
  logic [7:0]             add_bias [UNITS];
  logic [2:0]             add_shift [UNITS];
  logic [UNITS-1:0]       add_drop;
  logic [VALUE_BITS-1:0]  add_value [UNITS];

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
      add_step <= step_number;
      add_parent0 <= gather_parent0;
      add_parent1 <= gather_parent1;
      add_residual <= gather_residual;
      add_bias <= gather_bias;
      add_shift <= gather_shift;
      add_drop <= gather_drop;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [VALUE_BITS-1:0] sum;
    logic [VALUE_BITS-1:0] term;

    assign sum = VALUE_BITS'(add_residual[u]) + {{3{add_bias[u][7]}}, add_bias[u]};
    assign term = add_drop[u] ? '0 : sum << add_shift[u];

    kl_dec_vertex u_vertex (
        .parent0(add_parent0[u]),
        .parent1(add_parent1[u]),
        .term(term),
        .value(add_value[u])
    );
  end

  // Results into the context's value store, a packed row for each context
  localparam int ITEM_BITS = 16;
  localparam logic [ITEM_BITS-1:0] ITEM_NONE = '1;

  // Item of each unit and step, ITEM_NONE where there is none
  function automatic logic [STEPS*UNITS*ITEM_BITS-1:0] item_map();
    for (int s = 0; s < STEPS; s++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (pre_item(LANES, s, u) == SOURCE_NONE) begin
          item_map[(s * UNITS + u) * ITEM_BITS +: ITEM_BITS] = ITEM_NONE;
        end else begin
          item_map[(s * UNITS + u) * ITEM_BITS +: ITEM_BITS] = ITEM_BITS'(pre_item(LANES, s, u));
        end
      end
    end
  endfunction

  localparam logic [STEPS*UNITS*ITEM_BITS-1:0] ITEM_OF = item_map();

  logic [ITEMS-1:0][VALUE_BITS-1:0] store_write;
  logic [ITEMS-1:0]                 store_enable;

  always_comb begin
    store_write = '0;
    store_enable = '0;
    for (int s = 0; s < STEPS; s++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (ITEM_OF[(s * UNITS + u) * ITEM_BITS +: ITEM_BITS] != ITEM_NONE && add_step == STEP_WIDTH'(s)) begin
          store_write[ITEM_OF[(s * UNITS + u) * ITEM_BITS +: ITEM_BITS]] = add_value[u];
          store_enable[ITEM_OF[(s * UNITS + u) * ITEM_BITS +: ITEM_BITS]] = 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_store
    logic [ITEMS-1:0][VALUE_BITS-1:0] store;

    always_ff @(posedge clk) begin
      if (!hold && add_valid && add_context == CONTEXT_WIDTH'(c)) begin
        for (int i = 0; i < ITEMS; i++) begin
          if (store_enable[i]) store[i] <= store_write[i];
        end
      end
    end

    assign items[c] = store;
  end

  // Offer of the oldest finished context
  logic [CONTEXT_WIDTH-1:0] done_index;

  assign done_index = oldest(is_done, older);
  assign done_valid = is_done != '0;
  assign done_slot = slot[done_index];
  assign done_depth = depth[done_index];
  assign done_edges = edges[done_index];
  assign done_residual4 = block[done_index][RESIDUAL4_LSB +: 2 * LINE0_LEVEL4];
  assign done_shift4 = block[done_index][SHIFT_LSB + 3 * LEVEL_STRIDE +: 3];
  assign done_bias4 = block[done_index][BIAS_LSB + 3 * LEVEL_STRIDE +: 8];
  assign done_shift5 = block[done_index][SHIFT_LSB + 4 * LEVEL_STRIDE +: 3];
  assign done_bias5 = block[done_index][BIAS_LSB + 4 * LEVEL_STRIDE +: 8];

  always_comb begin
    done_values[0 +: VALUE_BITS] = block[done_index][10:0];
    done_values[VALUE_BITS +: VALUE_BITS] = block[done_index][21:11];
    done_values[2 * VALUE_BITS +: VALUE_BITS] = block[done_index][32:22];
    for (int i = 0; i < ITEMS; i++) done_values[(3 + i) * VALUE_BITS +: VALUE_BITS] = items[done_index][i];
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
        if (response_fire && !response_lane && response_index == CONTEXT_WIDTH'(i)) state[i] <= WAIT;
        if (claim && !thread_busy[parity] && claim_index == CONTEXT_WIDTH'(i)) state[i] <= RUN;
        if (add_valid && add_last && add_context == CONTEXT_WIDTH'(i)) state[i] <= DONE;
        if (done_take && done_index == CONTEXT_WIDTH'(i)) state[i] <= FREE;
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
      end else if (!hold && request_load && !read_for_lane && read_index == CONTEXT_WIDTH'(i)) begin
        read_sent[i] <= 1'b1;
      end
      if (!hold && response_fire && !response_lane && response_index == CONTEXT_WIDTH'(i)) begin
        block[i] <= stg_rsp_data;
      end
    end
  end

endmodule
