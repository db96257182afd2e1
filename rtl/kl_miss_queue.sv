// Hits waiting for a fill, and their replay into the read path
//
// A pool of DEPTH entries holds the slot, row and hit tag of every hit that found its slot filling. When the fill
// of a slot completes, all of its entries are marked ready, and ready entries leave one a cycle, lowest entry
// first, through a replay register that the tag stage puts into the read path ahead of new hits. Entries are
// free-listed, so hits of different slots need no order among themselves.
module kl_miss_queue
  import kl_pkg::*;
#(
    parameter int DEPTH = 32
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   freeze,

    // Park
    input  logic                   park_valid,
    input  logic                   park_ready,
    input  logic [SLOT_WIDTH-1:0]  park_slot,
    input  logic [ROW_WIDTH-1:0]   park_row,
    input  logic [TAG_WIDTH-1:0]   park_tag,
    output logic                   nearly_full,

    // Fill completion
    input  logic                   fill_done,
    input  logic [SLOT_WIDTH-1:0]  fill_slot,

    // Replay
    output logic                   replay_valid,
    output logic [SLOT_WIDTH-1:0]  replay_slot,
    output logic [ROW_WIDTH-1:0]   replay_row,
    output logic [TAG_WIDTH-1:0]   replay_tag,
    input  logic                   replay_take
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_ready;
  logic [SLOT_WIDTH-1:0] entry_slot [DEPTH];
  logic [ROW_WIDTH-1:0]  entry_row [DEPTH];
  logic [TAG_WIDTH-1:0]  entry_tag [DEPTH];
  logic [COUNT_WIDTH-1:0] used;
  logic [COUNT_WIDTH-1:0] used_up;
  logic [COUNT_WIDTH-1:0] used_down;

  // The entry the next parked hit takes and the entry the next replay takes are registers, chosen a cycle ahead
  // from the registered flags, so neither choice sits behind the late park decision. A parked hit or a replay
  // taken at an edge moves its choice on to the next lowest entry. Entries freed or made ready at an edge are
  // seen one cycle later.
  logic [DEPTH-1:0]      free_select;
  logic [DEPTH-1:0]      pick_select;
  logic                  pick_any;
  logic [DEPTH-1:0]      free_now;
  logic [DEPTH-1:0]      ready_now;
  logic                  replay_load;
  logic [SLOT_WIDTH-1:0] pick_slot;
  logic [ROW_WIDTH-1:0]  pick_row;
  logic [TAG_WIDTH-1:0]  pick_tag;

  function automatic logic [DEPTH-1:0] lowest(logic [DEPTH-1:0] candidates);
    logic [DEPTH-1:0] select;
    for (int e = 0; e < DEPTH; e++) begin
      select[e] = candidates[e] && !(|(candidates & ((DEPTH'(1) << e) - DEPTH'(1))));
    end
    return select;
  endfunction

  assign free_now = ~entry_valid;
  assign ready_now = entry_valid & entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_select <= DEPTH'(1);
      pick_select <= '0;
      pick_any <= 1'b0;
    end else if (!freeze) begin
      free_select <= park_valid ? lowest(free_now & ~free_select) : lowest(free_now);
      pick_select <= replay_load ? lowest(ready_now & ~pick_select) : lowest(ready_now);
      pick_any <= replay_load ? |(ready_now & ~pick_select) : |ready_now;
    end
  end

  always_comb begin
    pick_slot = '0;
    pick_row = '0;
    pick_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      pick_slot = pick_slot | (entry_slot[e] & {SLOT_WIDTH{pick_select[e]}});
      pick_row = pick_row | (entry_row[e] & {ROW_WIDTH{pick_select[e]}});
      pick_tag = pick_tag | (entry_tag[e] & {TAG_WIDTH{pick_select[e]}});
    end
  end

  // Replay register
  assign replay_load = (!replay_valid || replay_take) && pick_any;
  assign nearly_full = used >= COUNT_WIDTH'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (!freeze) begin
      replay_valid <= replay_load || (replay_valid && !replay_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && replay_load) begin
      replay_slot <= pick_slot;
      replay_row <= pick_row;
      replay_tag <= pick_tag;
    end
  end

  // Entry state
  // The count's three possible next values are formed from the register alone, so the late park decision only
  // selects one
  assign used_up = used + COUNT_WIDTH'(1);
  assign used_down = used - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      used <= '0;
    end else if (!freeze) begin
      if (park_valid && !replay_load) begin
        used <= used_up;
      end else if (!park_valid && replay_load) begin
        used <= used_down;
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (park_valid && free_select[e]) begin
          entry_valid[e] <= 1'b1;
          entry_ready[e] <= park_ready;
        end else if (replay_load && pick_select[e]) begin
          entry_valid[e] <= 1'b0;
          entry_ready[e] <= 1'b0;
        end else if (fill_done && entry_valid[e] && entry_slot[e] == fill_slot) begin
          entry_ready[e] <= 1'b1;
        end
      end
    end
  end

  // The lowest free entry takes the fields in every cycle, whether or not a hit parks, so the park decision
  // reaches only the valid and ready flags
  always_ff @(posedge clk) begin
    if (!freeze) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (free_select[e]) begin
          entry_slot[e] <= park_slot;
          entry_row[e] <= park_row;
          entry_tag[e] <= park_tag;
        end
      end
    end
  end

endmodule
