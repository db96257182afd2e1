// Word packer: builds one cache transfer of up to eight consecutive words.
// Choices are a depth-5 lane chunk (its results, the level-4 buffer and the words held from earlier chunks), the
// tail kept after a lattice's last chunk, or one transfer of a lattice below depth 5 read from the buffer.
// For a depth-5 chunk it also forms the next contents of the context's hold store.
module kl_dec_pack
  import kl_pkg::*;
  import kl_dec_plan_pkg::*;
#(
    parameter int LANES = 16,
    parameter int SELECT_WIDTH = 5
) (
    input  logic [SELECT_WIDTH-1:0]                                select,
    input  logic [SELECT_WIDTH-1:0]                                hold_select,
    input  logic [LEVEL4_VALUES*VALUE_BITS-1:0]                    buffer,
    input  logic [hold_words(LANES)*WORD_VALUES*VALUE_BITS-1:0]    hold,
    input  logic [tail_store_bits(LANES)-1:0]                      tail,
    input  logic [4*LANES*VALUE_BITS-1:0]                          result,
    output logic [BANKS*WORD_VALUES*VALUE_BITS-1:0]                data,
    output logic [BANKS-1:0]                                       mask,
    output logic [2:0]                                             line,
    output logic [2:0]                                             split,
    output logic [hold_words(LANES)*WORD_VALUES*VALUE_BITS-1:0]    hold_next
);

  localparam int CHUNK_SLOTS = chunk_size(LANES);
  localparam int CHUNKS = chunks5(LANES);
  localparam int HOLD_VALUES = hold_words(LANES) * WORD_VALUES;
  localparam int TAIL = CHUNKS;
  localparam int FLUSH = CHUNKS + 1;
  localparam int CHOICES = CHUNKS + 7;
  localparam logic [8*32-1:0] SENT = sent_table(LANES);
  localparam logic [8*32-1:0] FIRST = first_table(LANES);
  localparam int TAIL_FIRST = int'(FIRST[8*(CHUNKS-1) +: 8]) + int'(SENT[8*(CHUNKS-1) +: 8]);

  // Flush choices in order: depth 4 first and second transfer, then depths 3, 2, 1 and 0
  function automatic int flush_depth(input int f);
    return f < 2 ? 4 : 5 - f;
  endfunction

  function automatic int flush_line(input int f);
    return f == 1 ? 1 : 0;
  endfunction

  // First word and word count of a choice
  function automatic int choice_first(input int choice);
    if (choice < CHUNKS) return int'(FIRST[8*choice +: 8]);
    if (choice == TAIL) return TAIL_FIRST;
    return BANKS * flush_line(choice - FLUSH);
  endfunction

  function automatic int choice_words(input int choice);
    int left;
    if (choice < CHUNKS) return int'(SENT[8*choice +: 8]);
    if (choice == TAIL) return tail_words(LANES);
    left = word_count(flush_depth(choice - FLUSH)) - choice_first(choice);
    return left > BANKS ? BANKS : left;
  endfunction

  // Transfer fields
  logic [BANKS-1:0] mask_by_choice [1 << SELECT_WIDTH];
  logic [2:0]       line_by_choice [1 << SELECT_WIDTH];
  logic [2:0]       split_by_choice [1 << SELECT_WIDTH];

  for (genvar choice = CHOICES; choice < (1 << SELECT_WIDTH); choice++) begin : g_spare
    assign mask_by_choice[choice] = '0;
    assign line_by_choice[choice] = '0;
    assign split_by_choice[choice] = '0;
  end

  for (genvar choice = 0; choice < CHOICES; choice++) begin : g_fields
    localparam int FIRST_WORD = choice_first(choice);
    localparam int WORDS = choice_words(choice);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign mask_by_choice[choice][b] = ((b - FIRST_WORD % BANKS + BANKS) % BANKS) < WORDS;
    end
    assign line_by_choice[choice] = 3'(FIRST_WORD / BANKS);
    assign split_by_choice[choice] = 3'(FIRST_WORD % BANKS);
  end

  assign mask = mask_by_choice[select];
  assign line = line_by_choice[select];
  assign split = split_by_choice[select];

  // Word data, by bank and value
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar v = 0; v < WORD_VALUES; v++) begin : g_value
      logic [VALUE_BITS-1:0] value_by_choice [1 << SELECT_WIDTH];

      for (genvar choice = CHOICES; choice < (1 << SELECT_WIDTH); choice++) begin : g_spare
        assign value_by_choice[choice] = '0;
      end

      for (genvar choice = 0; choice < CHOICES; choice++) begin : g_choice
        localparam int FIRST_WORD = choice_first(choice);
        localparam int OFFSET = (b - FIRST_WORD % BANKS + BANKS) % BANKS;
        localparam int WORD = FIRST_WORD + OFFSET;
        localparam int VERTEX = WORD * WORD_VALUES + v;

        if (OFFSET >= choice_words(choice)) begin : g_unused
          assign value_by_choice[choice] = '0;
        end else if (choice < CHUNKS) begin : g_chunk
          localparam int KIND = pack_kind(LANES, choice, VERTEX);
          localparam int INDEX = pack_index(LANES, choice, VERTEX);
          localparam int HELD = choice == 0 ? 0 :
              VERTEX - WORD_VALUES * (int'(FIRST[8*(choice-1) +: 8]) + int'(SENT[8*(choice-1) +: 8]));

          if (KIND == FROM_RESULT) begin : g_result
            assign value_by_choice[choice] = result[VALUE_BITS * INDEX +: VALUE_BITS];
          end else if (KIND == FROM_BUFFER) begin : g_buffer
            assign value_by_choice[choice] = buffer[VALUE_BITS * INDEX +: VALUE_BITS];
          end else if (KIND == FROM_HOLD) begin : g_hold
            assign value_by_choice[choice] = hold[VALUE_BITS * HELD +: VALUE_BITS];
          end else begin : g_none
            assign value_by_choice[choice] = '0;
          end
        end else if (choice == TAIL) begin : g_tail
          assign value_by_choice[choice] = tail[VALUE_BITS * (VERTEX - WORD_VALUES * TAIL_FIRST) +: VALUE_BITS];
        end else begin : g_flush
          localparam int DEPTH = flush_depth(choice - FLUSH);

          if (VERTEX < vertex_count(DEPTH)) begin : g_vertex
            localparam int ROW = index_row(VERTEX);
            localparam int ENTRY = level4_index(DEPTH, ROW, VERTEX - row_start(ROW));
            assign value_by_choice[choice] = buffer[VALUE_BITS * ENTRY +: VALUE_BITS];
          end else begin : g_pad
            assign value_by_choice[choice] = '0;
          end
        end
      end

      assign data[VALUE_BITS * (WORD_VALUES * b + v) +: VALUE_BITS] = value_by_choice[select];
    end
  end

  // Hold store after the depth-5 chunk hold_select: words from the first one not yet sent
  for (genvar h = 0; h < HOLD_VALUES; h++) begin : g_hold
    logic [VALUE_BITS-1:0] value_by_chunk [1 << SELECT_WIDTH];

    for (genvar c = CHUNKS; c < (1 << SELECT_WIDTH); c++) begin : g_other
      assign value_by_chunk[c] = '0;
    end

    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      localparam int HOLD_FIRST = int'(FIRST[8*c +: 8]) + int'(SENT[8*c +: 8]);
      localparam int VERTEX = HOLD_FIRST * WORD_VALUES + h;
      localparam int KIND = pack_kind(LANES, c, VERTEX);
      localparam int INDEX = pack_index(LANES, c, VERTEX);
      localparam int HELD = c == 0 ? 0 :
          VERTEX - WORD_VALUES * (int'(FIRST[8*(c-1) +: 8]) + int'(SENT[8*(c-1) +: 8]));

      if (KIND == FROM_RESULT) begin : g_result
        assign value_by_chunk[c] = result[VALUE_BITS * INDEX +: VALUE_BITS];
      end else if (KIND == FROM_BUFFER) begin : g_buffer
        assign value_by_chunk[c] = buffer[VALUE_BITS * INDEX +: VALUE_BITS];
      end else if (KIND == FROM_HOLD) begin : g_hold
        assign value_by_chunk[c] = hold[VALUE_BITS * HELD +: VALUE_BITS];
      end else begin : g_none
        assign value_by_chunk[c] = '0;
      end
    end

    assign hold_next[VALUE_BITS * h +: VALUE_BITS] = value_by_chunk[hold_select];
  end

endmodule
