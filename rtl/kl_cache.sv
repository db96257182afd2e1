// Cache: eight 256x128 banks, read path stages 9 to 11, decoder writes and read capture
//
// Stage 9 turns the slot and row into one read of up to four consecutive words, which lie in four different
// banks. Every bank returns into a two-entry capture that is outside the freeze, so a read issued just before a
// freeze is kept, and the row bus drains the captures in order. A decoder write brings up to eight consecutive
// words, each for its own bank, and waits on the port until all are written. A bank read by the read path is not
// written in that cycle. A transfer that has lost a bank for two cycles is written in full in the next cycle,
// while the read path holds for that one cycle. The fill is reported complete once its last transfer is in.
module kl_cache
  import kl_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      freeze_low,
    input  logic                      freeze_high,

    // Stage 8 register
    input  logic                      lookup_valid,
    input  logic [SLOT_WIDTH-1:0]     lookup_slot,
    input  logic [ROW_WIDTH-1:0]      lookup_row,
    input  logic [DEPTH_WIDTH-1:0]    lookup_depth,
    input  logic [TAG_WIDTH-1:0]      lookup_tag,
    input  logic [INDEX_WIDTH-1:0]    lookup_subtri,
    output logic                      read_hold,
    output logic                      read_hold_next,
    output logic                      read_issue,
    output logic [SLOT_WIDTH-1:0]     read_issue_slot,

    // Decoder write, a line of eight words
    input  logic                      cw_valid,
    output logic                      cw_ready,
    input  logic [SLOT_WIDTH-1:0]     cw_slot,
    input  logic [2:0]                cw_line,
    input  logic [2:0]                cw_split,
    input  logic [7:0]                cw_mask,
    input  logic [8*WORD_WIDTH-1:0]   cw_data,
    input  logic                      cw_last,

    // Fill completion
    output logic                      fill_done,
    output logic [SLOT_WIDTH-1:0]     fill_slot,

    // Row bus
    output logic                      row_valid,
    output logic [8*WORD_WIDTH-1:0]   row_words,
    output logic [TAG_WIDTH-1:0]      row_tag,
    output logic [INDEX_WIDTH-1:0]    row_subtri,
    output logic [DEPTH_WIDTH-1:0]    row_depth,
    output logic [ROW_WIDTH-1:0]      row_row,
    output logic [7:0]                row_first_bank,
    output logic [WORD_VALUES-1:0]    row_first_value,
    output logic [ROW_VALUES-1:0]     row_keep
);

  localparam int SIDE_WIDTH = TAG_WIDTH + INDEX_WIDTH + DEPTH_WIDTH + ROW_WIDTH + 3 + 4;
  localparam int ISSUED_WIDTH = TAG_WIDTH + INDEX_WIDTH + DEPTH_WIDTH + ROW_WIDTH + 8 + WORD_VALUES + ROW_VALUES;

  // Local reset, a cycle behind the block's, so that the reset net reaches a single flop here
  (* keep *) logic           local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // First word, first value in it and word count of each row
  function automatic logic [12:0] row_layout(logic [ROW_WIDTH-1:0] row);
    logic [12:0] layout;
    case (row)
      6'd0: layout = {6'd0, 4'd0, 3'd1};
      6'd1: layout = {6'd0, 4'd1, 3'd1};
      6'd2: layout = {6'd0, 4'd3, 3'd1};
      6'd3: layout = {6'd0, 4'd6, 3'd1};
      6'd4: layout = {6'd0, 4'd10, 3'd2};
      6'd5: layout = {6'd1, 4'd4, 3'd1};
      6'd6: layout = {6'd1, 4'd10, 3'd2};
      6'd7: layout = {6'd2, 4'd6, 3'd2};
      6'd8: layout = {6'd3, 4'd3, 3'd2};
      6'd9: layout = {6'd4, 4'd1, 3'd1};
      6'd10: layout = {6'd5, 4'd0, 3'd1};
      6'd11: layout = {6'd6, 4'd0, 3'd2};
      6'd12: layout = {6'd7, 4'd1, 3'd2};
      6'd13: layout = {6'd8, 4'd3, 3'd2};
      6'd14: layout = {6'd9, 4'd6, 3'd2};
      6'd15: layout = {6'd10, 4'd10, 3'd3};
      6'd16: layout = {6'd12, 4'd4, 3'd2};
      6'd17: layout = {6'd13, 4'd10, 3'd3};
      6'd18: layout = {6'd15, 4'd6, 3'd3};
      6'd19: layout = {6'd17, 4'd3, 3'd3};
      6'd20: layout = {6'd19, 4'd1, 3'd2};
      6'd21: layout = {6'd21, 4'd0, 3'd2};
      6'd22: layout = {6'd23, 4'd0, 3'd3};
      6'd23: layout = {6'd25, 4'd1, 3'd3};
      6'd24: layout = {6'd27, 4'd3, 3'd3};
      6'd25: layout = {6'd29, 4'd6, 3'd3};
      6'd26: layout = {6'd31, 4'd10, 3'd4};
      6'd27: layout = {6'd34, 4'd4, 3'd3};
      6'd28: layout = {6'd36, 4'd10, 3'd4};
      6'd29: layout = {6'd39, 4'd6, 3'd4};
      6'd30: layout = {6'd42, 4'd3, 3'd4};
      6'd31: layout = {6'd45, 4'd1, 3'd3};
      6'd32: layout = {6'd48, 4'd0, 3'd3};
      default: layout = '0;
    endcase
    return layout;
  endfunction

  // Stage 9: bank addresses
  logic [12:0]               layout;
  logic [5:0]                first_word;
  logic [3:0]                first_offset;
  logic [2:0]                word_count;
  logic [7:0]                bank_read_next;
  logic                      advance;

  assign layout = row_layout(lookup_row);
  assign first_word = layout[12:7];
  assign first_offset = layout[6:3];
  assign word_count = layout[2:0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] position;
      position = 3'(b) - first_word[2:0];
      bank_read_next[b] = position < word_count;
    end
  end

  logic                      s9_valid;
  logic [7:0]                s9_read;
  logic [5:0]                s9_first_word;
  logic [SLOT_WIDTH-1:0]     s9_slot;
  logic [7:0]                s9_addr [8];
  logic [SIDE_WIDTH-1:0]     s9_side;

  assign advance = !freeze_low && !read_hold;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && lookup_valid) begin
      s9_read <= bank_read_next;
      s9_first_word <= first_word;
      s9_slot <= lookup_slot;
      s9_side <= {lookup_tag, lookup_subtri, lookup_depth, lookup_row, first_word[2:0], first_offset};
    end
  end

  // Bank addresses of the row, formed in the read cycle from the registered first word, so that the tag
  // stage's row reaches stage 9 through the layout table alone
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      s9_addr[b] = {s9_slot, s9_first_word[5:3] + 3'(3'(b) < s9_first_word[2:0])};
    end
  end

  // Bank arbitration
  logic [7:0]                read_wants;
  logic [7:0]                write_wants;
  logic [7:0]                bank_freeze;
  logic                      read_fire;

  logic [7:0]                written;
  logic [7:0]                pending;
  logic                      lost;
  logic                      blocked;
  logic                      write_done;
  logic [7:0]                next_line;

  assign bank_freeze = {{4{freeze_high}}, {4{freeze_low}}};
  assign read_fire = s9_valid && advance;
  assign read_issue = read_fire;
  assign read_issue_slot = s9_slot;
  assign read_wants = s9_read & {8{s9_valid && !read_hold}};
  assign pending = cw_mask & ~written & {8{cw_valid}};
  assign write_wants = pending & ~read_wants;
  assign blocked = |(pending & read_wants);

  // Decoder write. The transfer waits on the port, held by the decoder, until all its banks are written; we only
  // keep which banks are done.
  assign cw_ready = !freeze_low && !blocked;
  assign write_done = cw_valid && cw_ready;
  assign read_hold_next = freeze_low ? read_hold : blocked && lost;
  assign next_line = (8'd1 << cw_split) - 8'd1;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      written <= '0;
      lost <= 1'b0;
      read_hold <= 1'b0;
      fill_done <= 1'b0;
    end else if (!freeze_low) begin
      read_hold <= read_hold_next;
      fill_done <= write_done && cw_last;
      if (write_done) begin
        written <= '0;
        lost <= 1'b0;
      end else begin
        written <= written | write_wants;
        lost <= lost || blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze_low && write_done) begin
      fill_slot <= cw_slot;
    end
  end

  // Stage 10: the read in the banks; outside the freeze like the captures it feeds
  logic                      read_issued;
  logic [7:0]                issued_read;
  logic [ISSUED_WIDTH-1:0]   issued_side;
  logic [ISSUED_WIDTH-1:0]   issued_next;

  // The packer's selects are decoded here, a long way ahead of the row bus: the first bank and the first value
  // one-hot, and the values to keep (row r holds r + 1 values)
  always_comb begin
    logic [ROW_WIDTH-1:0]   row;
    logic [2:0]             first_bank;
    logic [3:0]             first_value;
    logic [ROW_VALUES-1:0]  keep;
    {row, first_bank, first_value} = s9_side[ROW_WIDTH+6:0];
    keep[0] = 1'b1;
    for (int i = 1; i < ROW_VALUES; i++) begin
      keep[i] = ROW_WIDTH'(i) <= row;
    end
    issued_next = {s9_side[SIDE_WIDTH-1:7], 8'd1 << first_bank, WORD_VALUES'(1) << first_value, keep};
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      issued_read <= s9_read;
      issued_side <= issued_next;
    end
  end

  // Stage 11: read capture of two entries, the head and the tail. The row bus reads the head straight from its
  // flops. A pop moves the tail into the head, and a returning read goes to the head when that is empty or
  // being emptied, else to the tail.
  logic [1:0]                capture_count;
  logic                      row_pop;
  logic                      head_from_tail;
  logic                      head_load;
  logic                      tail_load;
  logic [ISSUED_WIDTH-1:0]   head_side;
  logic [ISSUED_WIDTH-1:0]   tail_side;

  assign row_valid = capture_count != '0;
  assign row_pop = row_valid && !freeze_high;
  assign head_from_tail = capture_count == 2'd2;
  assign head_load = capture_count == 2'd0 || (capture_count == 2'd1 && row_pop);
  assign tail_load = (capture_count == 2'd1 && !row_pop) || (capture_count == 2'd2 && row_pop);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      capture_count <= '0;
    end else begin
      capture_count <= capture_count + 2'(read_issued) - 2'(row_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail && row_pop) begin
      head_side <= tail_side;
    end else if (read_issued && head_load) begin
      head_side <= issued_side;
    end
    if (read_issued && tail_load) begin
      tail_side <= issued_side;
    end
  end

  assign {row_tag, row_subtri, row_depth, row_row, row_first_bank, row_first_value, row_keep} = head_side;

  // Banks, each with eight copies of the full-capture flag, which selects the head's input beside the bank
  logic                      two_held_next;

  assign two_held_next = capture_count + 2'(read_issued) - 2'(row_pop) == 2'd2;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0] two_held;

    for (genvar copy = 0; copy < 8; copy++) begin : g_copy
      (* keep *) logic held;

      always_ff @(posedge clk) begin
        if (!local_rst_n) begin
          held <= 1'b0;
        end else begin
          held <= two_held_next;
        end
      end

      assign two_held[copy] = held;
    end

    kl_cache_bank u_bank (
        .clk           (clk),
        .freeze        (bank_freeze[b]),
        .read_request  (read_wants[b]),
        .read_addr     (s9_addr[b]),
        .write_request (write_wants[b]),
        .write_addr    ({cw_slot, cw_line + 3'(next_line[b])}),
        .write_data    (cw_data[WORD_WIDTH*b+:WORD_WIDTH]),
        .head_from_tail(two_held),
        .head_shift    (two_held[0] && row_pop),
        .head_load     (read_issued && issued_read[b] && head_load),
        .tail_load     (read_issued && issued_read[b] && tail_load),
        .head_data     (row_words[WORD_WIDTH*b+:WORD_WIDTH])
    );
  end

endmodule
