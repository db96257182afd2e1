// Parent gather for one lane chunk: picks the issuing context, then for every lane slot the two parents and the
// residual code that the chunk's fixed plan assigns to it.
module kl_dec_gather
  import kl_dec_plan_pkg::*;
#(
    parameter int LANES = 16,
    parameter int CHUNK_WIDTH = 4
) (
    input  logic                                select,
    input  logic [CHUNK_WIDTH-1:0]              chunk,
    input  logic [LEVEL4_VALUES*VALUE_BITS-1:0] buffer0,
    input  logic [LEVEL4_VALUES*VALUE_BITS-1:0] buffer1,
    input  logic [2*LEVEL4_NEW-1:0]             residual4_0,
    input  logic [2*LEVEL4_NEW-1:0]             residual4_1,
    input  logic [LEVEL5_NEW-1:0]               residual5_0,
    input  logic [LEVEL5_NEW-1:0]               residual5_1,
    input  logic [65:0]                         terms0,
    input  logic [65:0]                         terms1,
    input  logic [2:0]                          drop4_0,
    input  logic [2:0]                          drop4_1,
    input  logic [2:0]                          drop5_0,
    input  logic [2:0]                          drop5_1,
    output logic [4*LANES*VALUE_BITS-1:0]       parent0,
    output logic [4*LANES*VALUE_BITS-1:0]       parent1,
    output logic [4*LANES*3-1:0]                code,
    output logic [65:0]                         terms
);

  localparam int CHUNK_SLOTS = chunk_size(LANES);
  localparam int CHUNKS = chunks5(LANES);
  localparam int CHOICES = 1 << CHUNK_WIDTH;

  // Issuing context
  logic [LEVEL4_VALUES*VALUE_BITS-1:0] buffer;
  logic [2*LEVEL4_NEW-1:0]             residual4;
  logic [LEVEL5_NEW-1:0]               residual5;
  logic [2:0]                          drop4;
  logic [2:0]                          drop5;

  assign buffer = select ? buffer1 : buffer0;
  assign residual4 = select ? residual4_1 : residual4_0;
  assign residual5 = select ? residual5_1 : residual5_0;
  assign drop4 = select ? drop4_1 : drop4_0;
  assign drop5 = select ? drop5_1 : drop5_0;
  assign terms = select ? terms1 : terms0;

  // Slots
  for (genvar s = 0; s < CHUNK_SLOTS; s++) begin : g_slot
    logic [VALUE_BITS-1:0] parent0_by_chunk [CHOICES];
    logic [VALUE_BITS-1:0] parent1_by_chunk [CHOICES];
    logic [2:0]            code_by_chunk [CHOICES];

    for (genvar c = CHUNKS; c < CHOICES; c++) begin : g_spare
      assign parent0_by_chunk[c] = '0;
      assign parent1_by_chunk[c] = '0;
      assign code_by_chunk[c] = '0;
    end

    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      localparam int N = c * CHUNK_SLOTS + s;
      localparam int PARENT0 = stream_parent(LANES, N, 0);
      localparam int PARENT1 = stream_parent(LANES, N, 1);
      localparam int EDGE = stream_edge(LANES, N);
      localparam int BIT = stream_residual_bit(LANES, N);

      assign parent0_by_chunk[c] = buffer[VALUE_BITS * PARENT0 +: VALUE_BITS];
      assign parent1_by_chunk[c] = buffer[VALUE_BITS * PARENT1 +: VALUE_BITS];

      if (N >= stream5(LANES)) begin : g_past
        assign code_by_chunk[c] = 3'd0;
      end else if (stream_level(LANES, N) == 4) begin : g_level4
        logic drop;
        if (EDGE == EDGE_NONE) begin : g_inside
          assign drop = 1'b0;
        end else begin : g_edge
          assign drop = drop4[EDGE];
        end
        assign code_by_chunk[c] = drop ? 3'd0 : 3'd1 + {1'b0, residual4[BIT +: 2]};
      end else begin : g_level5
        logic drop;
        if (EDGE == EDGE_NONE) begin : g_inside
          assign drop = 1'b0;
        end else begin : g_edge
          assign drop = drop5[EDGE];
        end
        assign code_by_chunk[c] = drop ? 3'd0 : 3'd5 + {2'b00, residual5[BIT]};
      end
    end

    assign parent0[VALUE_BITS * s +: VALUE_BITS] = parent0_by_chunk[chunk];
    assign parent1[VALUE_BITS * s +: VALUE_BITS] = parent1_by_chunk[chunk];
    assign code[3 * s +: 3] = code_by_chunk[chunk];
  end

endmodule
