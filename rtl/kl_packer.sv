// Packer: row bus, alignment, output register with its skid, and the freeze register
//
// Stage 12 registers the eight bank words of a row as they arrive from the captures, with no logic on the way,
// since the bus crosses the cache row. Stage 13 rotates them by the row's first bank into word order, and stage
// 14 shifts them by the row's first value, clears the values past the row's end and adds the header. The output
// register loads straight from isect_ready through its own clock gates, and a two-entry skid takes the beats that
// arrive while it is stalled. The freeze register and its copies are set from the skid's next state, so the whole
// pipeline holds in the cycle after isect_ready is seen low with a beat waiting.
module kl_packer
  import kl_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // Row bus
    input  logic                      row_valid,
    input  logic [8*WORD_WIDTH-1:0]   row_words,
    input  logic [TAG_WIDTH-1:0]      row_tag,
    input  logic [INDEX_WIDTH-1:0]    row_subtri,
    input  logic [DEPTH_WIDTH-1:0]    row_depth,
    input  logic [ROW_WIDTH-1:0]      row_row,
    input  logic [7:0]                row_first_bank,
    input  logic [WORD_VALUES-1:0]    row_first_value,
    input  logic [ROW_VALUES-1:0]     row_keep,

    // Freeze copies
    output logic [7:0]                freeze,

    // Intersection link
    output logic                      isect_valid,
    input  logic                      isect_ready,
    output logic [BEAT_WIDTH-1:0]     isect_data
);

  localparam int HEADER_WIDTH = BEAT_COUNT_LSB + ROW_WIDTH;
  localparam int VALUES_WIDTH = ROW_VALUES * DISPLACEMENT_WIDTH;
  localparam int PACKED_WIDTH = HEADER_WIDTH + VALUES_WIDTH;
  localparam int SIDE_WIDTH = TAG_WIDTH + INDEX_WIDTH + DEPTH_WIDTH + ROW_WIDTH;
  localparam int ROTATE_SPLIT = 4;
  localparam int ROTATE_COPIES = 4 * ROTATE_SPLIT;
  localparam int ROTATE_GROUP = (WORD_WIDTH + ROTATE_SPLIT - 1) / ROTATE_SPLIT;
  localparam int OUTPUT_GATES = 18;
  localparam int OUTPUT_GROUP = PACKED_WIDTH / OUTPUT_GATES;

  // Local reset, a cycle behind the block's, so that the reset net reaches a single flop in the east column.
  // Only isect_valid takes the block's reset directly, since it drives a port.
  (* keep *) logic           local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The packer holds on copies of its own, one for each stage and one for the output side, equal to the eight
  // region copies
  (* keep *) logic           freeze_12;
  (* keep *) logic           freeze_13;
  (* keep *) logic           freeze_14;
  (* keep *) logic           pipe_freeze;
  logic                      freeze_next;

  // Stage 12: row bus register
  logic                      s12_valid;
  logic [8*WORD_WIDTH-1:0]   s12_words;
  logic [SIDE_WIDTH-1:0]     s12_side;
  logic [WORD_VALUES-1:0]    s12_first_value;
  logic [ROW_VALUES-1:0]     s12_keep;
  logic [7:0]                s12_first_bank [ROTATE_COPIES];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s12_valid <= 1'b0;
    end else if (!freeze_12) begin
      s12_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze_12 && row_valid) begin
      s12_words <= row_words;
      s12_side <= {row_row, row_depth, row_subtri, row_tag};
      s12_first_value <= row_first_value;
      s12_keep <= row_keep;
    end
  end

  // One copy of the first bank, one-hot, for each quarter of an output word, to keep the select fan-out short
  for (genvar copy = 0; copy < ROTATE_COPIES; copy++) begin : g_first_bank
    (* keep *) logic [7:0] bank;

    always_ff @(posedge clk) begin
      if (!freeze_12 && row_valid) begin
        bank <= row_first_bank;
      end
    end

    assign s12_first_bank[copy] = bank;
  end

  // Stage 13: words in order from the row's first bank
  logic                      s13_valid;
  logic [4*WORD_WIDTH-1:0]   s13_words;
  logic [SIDE_WIDTH-1:0]     s13_side;
  logic [ROW_WIDTH-1:0]      s13_count;
  logic [4*WORD_WIDTH-1:0]   ordered_words;
  logic [ROW_WIDTH-1:0]      s12_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
        logic [7:0] first;
        logic value;
        first = s12_first_bank[ROTATE_SPLIT*k+bit_index/ROTATE_GROUP];
        value = 1'b0;
        for (int bank = 0; bank < 8; bank++) begin
          value = value | (s12_words[WORD_WIDTH*((bank+k)%8)+bit_index] & first[bank]);
        end
        ordered_words[WORD_WIDTH*k+bit_index] = value;
      end
    end
  end

  assign s12_row = s12_side[SIDE_WIDTH-1-:ROW_WIDTH];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s13_valid <= 1'b0;
    end else if (!freeze_13) begin
      s13_valid <= s12_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze_13 && s12_valid) begin
      s13_words <= ordered_words;
      s13_side <= s12_side;
      s13_count <= s12_row + ROW_WIDTH'(1);
    end
  end

  // Select of each output value: one-hot by the row's first value, and all zero for values that are cleared, so
  // that stage 14 is a plain AND-OR and each select drives eleven bits
  logic [WORD_VALUES-1:0]    s13_select [ROW_VALUES];

  for (genvar value = 0; value < ROW_VALUES; value++) begin : g_select
    logic [WORD_VALUES-1:0] select;

    always_ff @(posedge clk) begin
      if (!freeze_13 && s12_valid) begin
        select <= s12_first_value & {WORD_VALUES{s12_keep[value]}};
      end
    end

    assign s13_select[value] = select;
  end

  // Stage 14: alignment by the first value, clear and header
  logic                      s14_valid;
  logic [PACKED_WIDTH-1:0]   s14_beat;
  logic [VALUES_WIDTH-1:0]   aligned;

  // The first value is at most 10, so value i of the row always lies in the four words
  always_comb begin
    for (int i = 0; i < ROW_VALUES; i++) begin
      logic [DISPLACEMENT_WIDTH-1:0] value;
      value = '0;
      for (int k = 0; k < WORD_VALUES; k++) begin
        value = value | (s13_words[DISPLACEMENT_WIDTH*(i+k)+:DISPLACEMENT_WIDTH]
                         & {DISPLACEMENT_WIDTH{s13_select[i][k]}});
      end
      aligned[DISPLACEMENT_WIDTH*i+:DISPLACEMENT_WIDTH] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s14_valid <= 1'b0;
    end else if (!freeze_14) begin
      s14_valid <= s13_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze_14 && s13_valid) begin
      s14_beat <= {aligned, s13_count, s13_side};
    end
  end

  // Output register and skid, outside the freeze
  logic                      push;
  logic                      output_load;
  logic                      skid_head;
  logic [1:0]                skid_count;
  logic                      skid_write;
  logic                      skid_read;
  logic [PACKED_WIDTH-1:0]   skid_beat [2];
  logic [PACKED_WIDTH-1:0]   output_beat;
  logic [1:0]                skid_count_next;
  logic                      skid_read_next;

  assign push = s14_valid && !pipe_freeze;
  assign output_load = !isect_valid || isect_ready;
  assign skid_head = skid_count != 2'd0;

  // isect_ready arrives late in the cycle, so each next state is chosen by output_load last
  assign skid_count_next = output_load ? skid_count - 2'(skid_head) + 2'(push && skid_head)
                                       : skid_count + 2'(push);
  assign skid_read_next = output_load ? skid_read ^ skid_head : skid_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isect_valid <= 1'b0;
    end else if (output_load) begin
      isect_valid <= skid_head || push;
    end
  end

  // The skid entry under the write pointer is free whenever a beat can enter, so it loads on every push and
  // keeps the beat only if the output register does not take it.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_beat[skid_write] <= s14_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= output_load ? skid_write ^ (push && skid_head) : skid_write ^ push;
      skid_read <= skid_read_next;
    end
  end

  // isect_ready reaches the output register only through these gates, so its fan-out stays small
  for (genvar group = 0; group < OUTPUT_GATES; group++) begin : g_output_beat
    logic                    output_clock;
    logic [OUTPUT_GROUP-1:0] part;

    kl_clock_gate gate (
        .clk        (clk),
        .enable     (output_load),
        .test_enable(scan_en),
        .gated_clk  (output_clock)
    );

    always_ff @(posedge output_clock) begin
      part <= skid_head ? skid_beat[skid_read][OUTPUT_GROUP*group+:OUTPUT_GROUP]
                        : s14_beat[OUTPUT_GROUP*group+:OUTPUT_GROUP];
    end

    assign output_beat[OUTPUT_GROUP*group+:OUTPUT_GROUP] = part;
  end

  // Freeze. The pipeline holds while the skid holds a beat. isect_ready reaches the copies within its own cycle,
  // which is the block's reach path: 285 ps outside, and the rest of the period for the count and the wire to the
  // furthest copy. The second skid entry is spare.
  assign freeze_next = skid_count_next != 2'd0;

  // Freeze copies, one per region and four for the packer; each must stay a flop of its own. They take no reset,
  // since freeze_next is low from the second edge of a reset on and a reset lasts 16 cycles at least, and so the
  // reset tree does not have to reach copies that sit across the die.
  always_ff @(posedge clk) begin
    freeze_12 <= freeze_next;
    freeze_13 <= freeze_next;
    freeze_14 <= freeze_next;
    pipe_freeze <= freeze_next;
  end

  for (genvar region = 0; region < 8; region++) begin : g_freeze
    (* keep *) logic copy;

    always_ff @(posedge clk) begin
      copy <= freeze_next;
    end

    assign freeze[region] = copy;
  end

  assign isect_data = {{(BEAT_WIDTH - BEAT_DISPLACEMENT_LSB - VALUES_WIDTH){1'b0}},
                       output_beat[HEADER_WIDTH+:VALUES_WIDTH],
                       {(BEAT_DISPLACEMENT_LSB - HEADER_WIDTH){1'b0}},
                       output_beat[HEADER_WIDTH-1:0]};

endmodule
