// Parent gather for one lane chunk: for every lane slot, the two parents and the residual code that the chunk's
// fixed plan assigns to it, taken from the issuing context. The select is a one-hot register by context and chunk
// with a copy for each lane, so every copy drives only the multiplexers of its own four slots.
module kl_dec_gather
  import kl_dec_plan_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic [LANES*2*chunks5(LANES)-1:0]      select,
    input  logic [LEVEL4_VALUES*VALUE_BITS-1:0]    buffer0,
    input  logic [LEVEL4_VALUES*VALUE_BITS-1:0]    buffer1,
    input  logic [2*LEVEL4_NEW-1:0]                residual4_0,
    input  logic [2*LEVEL4_NEW-1:0]                residual4_1,
    input  logic [LEVEL5_NEW-1:0]                  residual5_0,
    input  logic [LEVEL5_NEW-1:0]                  residual5_1,
    input  logic [2:0]                             drop4_0,
    input  logic [2:0]                             drop4_1,
    input  logic [2:0]                             drop5_0,
    input  logic [2:0]                             drop5_1,
    output logic [4*LANES*VALUE_BITS-1:0]          parent0,
    output logic [4*LANES*VALUE_BITS-1:0]          parent1,
    output logic [4*LANES*3-1:0]                   code
);

  localparam int CHUNK_SLOTS = chunk_size(LANES);
  localparam int CHUNKS = chunks5(LANES);
  localparam int SOURCES = 2 * CHUNKS;

  // Residual code: 0 to 3 a level-4 residual, 4 and 5 a level-5 residual, 7 no term
  localparam logic [2:0] CODE_NONE = 3'd7;

  logic [LEVEL4_VALUES*VALUE_BITS-1:0] buffer [2];
  logic [2*LEVEL4_NEW-1:0]             residual4 [2];
  logic [LEVEL5_NEW-1:0]               residual5 [2];
  logic [2:0]                          drop4 [2];
  logic [2:0]                          drop5 [2];

  assign buffer[0] = buffer0;
  assign buffer[1] = buffer1;
  assign residual4[0] = residual4_0;
  assign residual4[1] = residual4_1;
  assign residual5[0] = residual5_0;
  assign residual5[1] = residual5_1;
  assign drop4[0] = drop4_0;
  assign drop4[1] = drop4_1;
  assign drop5[0] = drop5_0;
  assign drop5[1] = drop5_1;


  // Slots
  for (genvar s = 0; s < CHUNK_SLOTS; s++) begin : g_slot
    localparam int LANE = s / 4;

    logic [SOURCES-1:0]    slot_select;
    logic [SOURCES-1:0]    parent0_column [VALUE_BITS];
    logic [SOURCES-1:0]    parent1_column [VALUE_BITS];
    logic [SOURCES-1:0]    code_column [3];

    assign slot_select = select[SOURCES * LANE +: SOURCES];

    // Source k is chunk k / 2 of context k % 2
    for (genvar k = 0; k < SOURCES; k++) begin : g_source
      localparam int Q = k % 2;
      localparam int C = k / 2;
      localparam int N = C * CHUNK_SLOTS + s;
      localparam int PARENT0 = stream_parent(LANES, N, 0);
      localparam int PARENT1 = stream_parent(LANES, N, 1);
      localparam int EDGE = stream_edge(LANES, N);
      localparam int BIT = stream_residual_bit(LANES, N);

      logic [2:0] source_code;

      if (N >= stream5(LANES)) begin : g_past
        assign source_code = CODE_NONE;
      end else if (stream_level(LANES, N) == 4) begin : g_level4
        logic drop;
        if (EDGE == EDGE_NONE) begin : g_inside
          assign drop = 1'b0;
        end else begin : g_edge
          assign drop = drop4[Q][EDGE];
        end
        assign source_code = drop ? CODE_NONE : {1'b0, residual4[Q][BIT +: 2]};
      end else begin : g_level5
        logic drop;
        if (EDGE == EDGE_NONE) begin : g_inside
          assign drop = 1'b0;
        end else begin : g_edge
          assign drop = drop5[Q][EDGE];
        end
        assign source_code = drop ? CODE_NONE : {2'b10, residual5[Q][BIT]};
      end

      for (genvar i = 0; i < VALUE_BITS; i++) begin : g_bit
        assign parent0_column[i][k] = buffer[Q][VALUE_BITS * PARENT0 + i];
        assign parent1_column[i][k] = buffer[Q][VALUE_BITS * PARENT1 + i];
      end
      for (genvar i = 0; i < 3; i++) begin : g_code_bit
        assign code_column[i][k] = source_code[i];
      end
    end

    for (genvar i = 0; i < VALUE_BITS; i++) begin : g_value_bit
      assign parent0[VALUE_BITS * s + i] = |(slot_select & parent0_column[i]);
      assign parent1[VALUE_BITS * s + i] = |(slot_select & parent1_column[i]);
    end
    for (genvar i = 0; i < 3; i++) begin : g_code_bit
      assign code[3 * s + i] = |(slot_select & code_column[i]);
    end
  end

endmodule
