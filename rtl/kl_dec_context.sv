// Lane context store: the level-4 buffer, the residuals of levels 4 and 5 and the six residual terms.
// The residuals in line 1 of the block (level 4 from vertex 93 on, and level 5) arrive from staging after the load.
// Every buffer entry has one writer, the transfer from a pre-decode context or one slot of one lane chunk, so
// entries load from fixed wires.
module kl_dec_context
  import kl_pkg::*;
  import kl_dec_plan_pkg::*;
#(
    parameter int LANES = 16,
    parameter int CHUNK_WIDTH = 4
) (
    input  logic                                       clk,
    input  logic                                       hold,

    // Transfer from a pre-decode context
    input  logic                                       load,
    input  logic [SLOT_WIDTH-1:0]                      load_slot,
    input  logic [DEPTH_WIDTH-1:0]                     load_depth,
    input  logic [EDGES_WIDTH-1:0]                     load_edges,
    input  logic [(3+pre_count(LANES))*VALUE_BITS-1:0] load_values,
    input  logic [2*LINE0_LEVEL4-1:0]                  load_residual4,
    input  logic [2:0]                                 load_shift4,
    input  logic [7:0]                                 load_bias4,
    input  logic [2:0]                                 load_shift5,
    input  logic [7:0]                                 load_bias5,

    // Line 1 of the block
    input  logic                                       line1_write,
    input  logic [LINE1_USED-1:0]                      line1_data,

    // Level-4 results of a lane chunk
    input  logic                                       result_write,
    input  logic [CHUNK_WIDTH-1:0]                     result_chunk,
    input  logic [4*LANES*VALUE_BITS-1:0]              result,

    output logic [SLOT_WIDTH-1:0]                      slot,
    output logic [DEPTH_WIDTH-1:0]                     depth,
    output logic [LEVEL4_VALUES*VALUE_BITS-1:0]        buffer,
    output logic [2*LEVEL4_NEW-1:0]                    residual4,
    output logic [LEVEL5_NEW-1:0]                      residual5,
    output logic [65:0]                                terms,
    output logic [2:0]                                 drop4,
    output logic [2:0]                                 drop5
);

  // Lattice settings
  always_ff @(posedge clk) begin
    if (!hold && load) begin
      slot <= load_slot;
      depth <= load_depth;
      residual4[2*LINE0_LEVEL4-1:0] <= load_residual4;
      for (int e = 0; e < 3; e++) begin
        drop4[e] <= load_edges[DEPTH_WIDTH * e +: DEPTH_WIDTH] < 3'd4;
        drop5[e] <= load_edges[DEPTH_WIDTH * e +: DEPTH_WIDTH] < 3'd5;
      end
      for (int r = 0; r < 4; r++) terms[VALUE_BITS * r +: VALUE_BITS] <= term(2'(r), load_shift4, load_bias4);
      for (int r = 0; r < 2; r++) terms[VALUE_BITS * (4 + r) +: VALUE_BITS] <= term(2'(r), load_shift5, load_bias5);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && line1_write) begin
      residual4[2*LEVEL4_NEW-1:2*LINE0_LEVEL4] <= line1_data[RESIDUAL4_LSB + 2*LEVEL4_NEW - LINE_BITS - 1:0];
      residual5 <= line1_data[RESIDUAL5_LSB - LINE_BITS +: LEVEL5_NEW];
    end
  end

  function automatic logic [VALUE_BITS-1:0] term(input logic [1:0] residual, input logic [2:0] shift,
                                                  input logic [7:0] bias);
    logic [VALUE_BITS-1:0] sum;
    sum = VALUE_BITS'(residual) + {{3{bias[7]}}, bias};
    return sum << shift;
  endfunction

  // Level-4 buffer
  for (genvar e = 0; e < LEVEL4_VALUES; e++) begin : g_entry
    localparam int VALUE = entry_value(LANES, e);
    localparam int CHUNK = entry_chunk(LANES, e);

    if (VALUE != SOURCE_NONE) begin : g_transfer
      always_ff @(posedge clk) begin
        if (!hold && load) begin
          buffer[VALUE_BITS * e +: VALUE_BITS] <= load_values[VALUE_BITS * VALUE +: VALUE_BITS];
        end
      end
    end else begin : g_lane
      localparam int SLOT = entry_slot(LANES, e);

      always_ff @(posedge clk) begin
        if (!hold && result_write && result_chunk == CHUNK_WIDTH'(CHUNK)) begin
          buffer[VALUE_BITS * e +: VALUE_BITS] <= result[VALUE_BITS * SLOT +: VALUE_BITS];
        end
      end
    end
  end

endmodule
