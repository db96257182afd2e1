// Packer: row bus, alignment, output register with its skid, and the freeze register
//
// Stage 12 takes the up to four words of a row from the bank captures, in word order. Stage 13 shifts them by the
// row's first value, clears the values past the row's end and adds the header. The output register and its
// one-entry skid load from isect_ready directly. The freeze register is set from the skid's next state, so the
// pipeline holds in the cycle after a beat enters the skid. Eight copies of it, one per region, are kept apart.
module kl_packer
  import kl_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    // Row bus
    input  logic                      row_valid,
    input  logic [8*WORD_WIDTH-1:0]   row_words,
    input  logic [TAG_WIDTH-1:0]      row_tag,
    input  logic [INDEX_WIDTH-1:0]    row_subtri,
    input  logic [DEPTH_WIDTH-1:0]    row_depth,
    input  logic [ROW_WIDTH-1:0]      row_row,
    input  logic [2:0]                row_first_bank,
    input  logic [3:0]                row_offset,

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
  localparam int BUS_VALUES = 4 * WORD_VALUES;

  logic                      local_freeze;

  assign local_freeze = freeze[7];

  // Stage 12: row bus register, words in order
  logic                      s12_valid;
  logic [4*WORD_WIDTH-1:0]   s12_words;
  logic [TAG_WIDTH-1:0]      s12_tag;
  logic [INDEX_WIDTH-1:0]    s12_subtri;
  logic [DEPTH_WIDTH-1:0]    s12_depth;
  logic [ROW_WIDTH-1:0]      s12_row;
  logic [3:0]                s12_offset;
  logic [4*WORD_WIDTH-1:0]   ordered_words;

  // Rotate the eight bank words so that the row's first word comes first, one bit of the shift per step
  always_comb begin
    logic [WORD_WIDTH-1:0] rotated [8];
    logic [WORD_WIDTH-1:0] step [8];
    for (int b = 0; b < 8; b++) begin
      rotated[b] = row_words[WORD_WIDTH*b+:WORD_WIDTH];
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      for (int b = 0; b < 8; b++) begin
        step[b] = row_first_bank[bit_index] ? rotated[(b + (1 << bit_index)) % 8] : rotated[b];
      end
      rotated = step;
    end
    for (int k = 0; k < 4; k++) begin
      ordered_words[WORD_WIDTH*k+:WORD_WIDTH] = rotated[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s12_valid <= 1'b0;
    end else if (!local_freeze) begin
      s12_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_freeze && row_valid) begin
      s12_words <= ordered_words;
      s12_tag <= row_tag;
      s12_subtri <= row_subtri;
      s12_depth <= row_depth;
      s12_row <= row_row;
      s12_offset <= row_offset;
    end
  end

  // Stage 13: alignment and header
  logic                      s13_valid;
  logic [PACKED_WIDTH-1:0]   s13_beat;
  logic [VALUES_WIDTH-1:0]   aligned;
  logic [ROW_WIDTH-1:0]      count;

  assign count = s12_row + ROW_WIDTH'(1);

  // Shift by the row's first value, one bit of the offset per step, then clear past the row's end
  always_comb begin
    logic [DISPLACEMENT_WIDTH-1:0] shifted [BUS_VALUES];
    logic [DISPLACEMENT_WIDTH-1:0] step [BUS_VALUES];
    for (int j = 0; j < BUS_VALUES; j++) begin
      shifted[j] = s12_words[DISPLACEMENT_WIDTH*j+:DISPLACEMENT_WIDTH];
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int j = 0; j < BUS_VALUES; j++) begin
        if (j + (1 << bit_index) < BUS_VALUES) begin
          step[j] = s12_offset[bit_index] ? shifted[j+(1<<bit_index)] : shifted[j];
        end else begin
          step[j] = s12_offset[bit_index] ? '0 : shifted[j];
        end
      end
      shifted = step;
    end
    for (int i = 0; i < ROW_VALUES; i++) begin
      aligned[DISPLACEMENT_WIDTH*i+:DISPLACEMENT_WIDTH] = ROW_WIDTH'(i) < count ? shifted[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s13_valid <= 1'b0;
    end else if (!local_freeze) begin
      s13_valid <= s12_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_freeze && s12_valid) begin
      s13_beat <= {aligned, count, s12_row, s12_depth, s12_subtri, s12_tag};
    end
  end

  // Output register and skid, outside the freeze
  logic                      output_load;
  logic                      take_in;
  logic                      skid_full;
  logic                      skid_full_next;
  logic                      skid_load;
  logic [PACKED_WIDTH-1:0]   output_beat;
  logic [PACKED_WIDTH-1:0]   skid_beat;

  assign take_in = s13_valid && !skid_full;
  assign output_load = !isect_valid || isect_ready;
  assign skid_load = take_in && isect_valid && !isect_ready;
  assign skid_full_next = !isect_ready && (skid_full || skid_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isect_valid <= 1'b0;
    end else if (output_load) begin
      isect_valid <= skid_full || take_in;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat <= skid_full ? skid_beat : s13_beat;
    end
    if (skid_load) begin
      skid_beat <= s13_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
    end
  end

  // Freeze copies, one per region; each must stay a flop of its own
  for (genvar region = 0; region < 8; region++) begin : g_freeze
    (* keep *) logic copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= skid_full_next;
      end
    end

    assign freeze[region] = copy;
  end

  assign isect_data = {{(BEAT_WIDTH - BEAT_DISPLACEMENT_LSB - VALUES_WIDTH){1'b0}},
                       output_beat[HEADER_WIDTH+:VALUES_WIDTH],
                       {(BEAT_DISPLACEMENT_LSB - HEADER_WIDTH){1'b0}},
                       output_beat[HEADER_WIDTH-1:0]};

endmodule
