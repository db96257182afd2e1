// Static decode plan: lattice geometry, lane chunks, pre-decoder steps and word packing
package kl_dec_plan_pkg;

  import kl_pkg::WORD_VALUES;

  localparam int LEVEL4_VALUES = 153;
  localparam int LEVEL4_NEW = 108;
  localparam int LEVEL5_VALUES = 561;
  localparam int LEVEL5_NEW = 408;
  localparam int VALUE_BITS = 11;
  localparam int BANKS = 8;
  localparam int PRE_LOW_NEW = 42;
  localparam int EDGE_NONE = 3;
  localparam int SOURCE_NONE = -1;

  // Block fields. Line 0 (bits 511:0) holds the header, the residuals of levels 1 to 3 and the first 93 of level 4.
  localparam int LINE_BITS = 512;
  localparam int LINE1_USED = 438;
  localparam int LINE0_LEVEL4 = 93;
  localparam int SHIFT_LSB = 40;
  localparam int BIAS_LSB = 48;
  localparam int LEVEL_STRIDE = 16;
  localparam int RESIDUAL4_LSB = 326;
  localparam int RESIDUAL5_LSB = 542;

  function automatic int row_start(input int row);
    return row * (row + 1) / 2;
  endfunction

  function automatic int vertex_count(input int level);
    int n;
    n = 1 << level;
    return (n + 1) * (n + 2) / 2;
  endfunction

  function automatic int word_count(input int level);
    return (vertex_count(level) + WORD_VALUES - 1) / WORD_VALUES;
  endfunction

  function automatic int residual_lsb(input int level);
    case (level)
      1: return 128;
      2: return 152;
      3: return 206;
      4: return RESIDUAL4_LSB;
      default: return RESIDUAL5_LSB;
    endcase
  endfunction

  function automatic int residual_width(input int level);
    case (level)
      1: return 8;
      2: return 6;
      3: return 4;
      4: return 2;
      default: return 1;
    endcase
  endfunction

  // Row of vertex index v in row-major order
  function automatic int index_row(input int v);
    int row;
    row = 0;
    while (row_start(row + 1) <= v) row++;
    return row;
  endfunction

  // New vertex j of any level, row-major: odd rows are all new, even rows hold new vertices at odd K
  function automatic int new_row(input int j);
    int row;
    int left;
    row = 0;
    left = j;
    while (1) begin
      int count;
      count = (row % 2 == 1) ? row + 1 : row / 2;
      if (left < count) return row;
      left -= count;
      row++;
    end
  endfunction

  function automatic int new_col(input int j);
    int row;
    int left;
    row = 0;
    left = j;
    while (1) begin
      int count;
      count = (row % 2 == 1) ? row + 1 : row / 2;
      if (left < count) return (row % 2 == 1) ? left : 2 * left + 1;
      left -= count;
      row++;
    end
  endfunction

  // Position of vertex (row, k) of a level in the row-major order of its new vertices
  function automatic int new_index(input int row, input int k);
    int j;
    j = 0;
    for (int r = 0; r < row; r++) j += (r % 2 == 1) ? r + 1 : r / 2;
    return j + ((row % 2 == 1) ? k : (k - 1) / 2);
  endfunction

  // Parent which (0 or 1) of a new vertex, in the coordinates of the vertex's own level
  function automatic int parent_row(input int row, input int which);
    if (row % 2 == 1) return which == 0 ? row - 1 : row + 1;
    return row;
  endfunction

  function automatic int parent_col(input int row, input int k, input int which);
    if (row % 2 == 1 && k % 2 == 1) return which == 0 ? k - 1 : k + 1;
    if (row % 2 == 1) return k;
    return which == 0 ? k - 1 : k + 1;
  endfunction

  function automatic int edge_of(input int level, input int row, input int k);
    if (k == 0) return 0;
    if (row == (1 << level)) return 1;
    if (k == row) return 2;
    return EDGE_NONE;
  endfunction

  // Index of a vertex of level <= 4 in the level-4 buffer
  function automatic int level4_index(input int level, input int row, input int k);
    int scale;
    scale = 1 << (4 - level);
    return row_start(row * scale) + k * scale;
  endfunction

  // Lane stream: level-4 new vertices after the pre-decoded ones, then level-5 new vertices

  function automatic int chunk_size(input int lanes);
    return 4 * lanes;
  endfunction

  // Level-4 vertices that the pre-decoder takes, so that the lane work is a whole number of chunks
  function automatic int extra_level4(input int lanes);
    int remainder;
    remainder = (LEVEL4_NEW + LEVEL5_NEW) % chunk_size(lanes);
    return remainder <= 12 ? remainder : 0;
  endfunction

  function automatic int stream4(input int lanes);
    return LEVEL4_NEW - extra_level4(lanes);
  endfunction

  function automatic int stream5(input int lanes);
    return stream4(lanes) + LEVEL5_NEW;
  endfunction

  function automatic int chunks5(input int lanes);
    return (stream5(lanes) + chunk_size(lanes) - 1) / chunk_size(lanes);
  endfunction

  function automatic int chunks4(input int lanes);
    return (stream4(lanes) + chunk_size(lanes) - 1) / chunk_size(lanes);
  endfunction

  function automatic int stream_level(input int lanes, input int n);
    return n < stream4(lanes) ? 4 : 5;
  endfunction

  function automatic int stream_new(input int lanes, input int n);
    return n < stream4(lanes) ? n + extra_level4(lanes) : n - stream4(lanes);
  endfunction

  function automatic int stream_row(input int lanes, input int n);
    return new_row(stream_new(lanes, n));
  endfunction

  function automatic int stream_col(input int lanes, input int n);
    return new_col(stream_new(lanes, n));
  endfunction

  // Level-4 buffer index of a parent of stream vertex n (n past the stream gives entry 0)
  function automatic int stream_parent(input int lanes, input int n, input int which);
    int level;
    int row;
    int k;
    int prow;
    int pcol;
    if (n >= stream5(lanes)) return 0;
    level = stream_level(lanes, n);
    row = stream_row(lanes, n);
    k = stream_col(lanes, n);
    prow = parent_row(row, which);
    pcol = parent_col(row, k, which);
    if (level == 4) return row_start(prow) + pcol;
    return row_start(prow / 2) + pcol / 2;
  endfunction

  function automatic int stream_edge(input int lanes, input int n);
    if (n >= stream5(lanes)) return EDGE_NONE;
    return edge_of(stream_level(lanes, n), stream_row(lanes, n), stream_col(lanes, n));
  endfunction

  // Bit of the residual within the context's level-4 or level-5 residual store
  function automatic int stream_residual_bit(input int lanes, input int n);
    if (n >= stream5(lanes)) return 0;
    return stream_level(lanes, n) == 4 ? 2 * stream_new(lanes, n) : stream_new(lanes, n);
  endfunction

  // Lane chunk that writes level-4 buffer entry e, or SOURCE_NONE
  function automatic int entry_chunk(input int lanes, input int e);
    int row;
    int k;
    int j;
    row = index_row(e);
    k = e - row_start(row);
    if (row % 2 == 0 && k % 2 == 0) return SOURCE_NONE;
    j = new_index(row, k);
    if (j < extra_level4(lanes)) return SOURCE_NONE;
    return (j - extra_level4(lanes)) / chunk_size(lanes);
  endfunction

  function automatic int entry_slot(input int lanes, input int e);
    int row;
    int k;
    row = index_row(e);
    k = e - row_start(row);
    return (new_index(row, k) - extra_level4(lanes)) % chunk_size(lanes);
  endfunction

  // Latest lane chunk whose results a chunk reads as parents, or -1
  function automatic int chunk_depends(input int lanes, input int c);
    int latest;
    latest = -1;
    for (int s = 0; s < chunk_size(lanes); s++) begin
      int n;
      n = c * chunk_size(lanes) + s;
      if (n < stream5(lanes)) begin
        for (int which = 0; which < 2; which++) begin
          int producer;
          producer = entry_chunk(lanes, stream_parent(lanes, n, which));
          if (producer > latest) latest = producer;
        end
      end
    end
    return latest;
  endfunction

  // A chunk that reads residuals from line 1 (level-4 vertices from 93 on, and every level-5 vertex)
  function automatic bit chunk_needs_line1(input int lanes, input int c);
    return (c + 1) * chunk_size(lanes) > LINE0_LEVEL4 - extra_level4(lanes);
  endfunction

  function automatic bit chunk_has_level4(input int lanes, input int c);
    return c * chunk_size(lanes) < stream4(lanes);
  endfunction

  // Pre-decoder: values 0 to 2 are the anchors, then the new vertices of levels 1 to 3 and the extra level-4
  // vertices in order

  // Pre-decoder vertex units and pre-decode contexts; above 17 lanes a lattice is due every 7 cycles
  function automatic int pre_units(input int lanes);
    return lanes >= 18 ? 10 : 8;
  endfunction

  function automatic int pre_contexts(input int lanes);
    return lanes >= 18 ? 4 : 3;
  endfunction

  function automatic int pre_count(input int lanes);
    return PRE_LOW_NEW + extra_level4(lanes);
  endfunction

  function automatic int pre_level(input int i);
    if (i < 3) return 1;
    if (i < 12) return 2;
    if (i < 42) return 3;
    return 4;
  endfunction

  function automatic int pre_first(input int level);
    case (level)
      1: return 0;
      2: return 3;
      3: return 12;
      default: return 42;
    endcase
  endfunction

  // Value index (anchors first) of vertex (row, k) of a level, reduced to the level where it was born
  function automatic int value_of(input int level, input int row, input int k);
    int l;
    int r;
    int c;
    l = level;
    r = row;
    c = k;
    while (l > 0 && r % 2 == 0 && c % 2 == 0) begin
      l--;
      r /= 2;
      c /= 2;
    end
    if (l == 0) return r == 0 ? 0 : 1 + c;
    return 3 + pre_first(l) + new_index(r, c);
  endfunction

  function automatic int pre_parent(input int i, input int which);
    int level;
    int j;
    int row;
    int k;
    level = pre_level(i);
    j = i - pre_first(level);
    row = new_row(j);
    k = new_col(j);
    return value_of(level, parent_row(row, which), parent_col(row, k, which));
  endfunction

  function automatic int pre_edge(input int i);
    int level;
    int j;
    level = pre_level(i);
    j = i - pre_first(level);
    return edge_of(level, new_row(j), new_col(j));
  endfunction

  function automatic int pre_residual_bit(input int i);
    int level;
    level = pre_level(i);
    return residual_lsb(level) + residual_width(level) * (i - pre_first(level));
  endfunction

  // Static pre-decoder schedule, computed once per LANES
  function automatic int pre_steps(input int lanes);
    int step;
    int used;
    int first;
    step = 0;
    used = 0;
    first = 0;
    for (int t = 0; t < pre_count(lanes); t++) begin
      bit conflict;
      conflict = used == pre_units(lanes);
      for (int which = 0; which < 2; which++) begin
        if (pre_parent(t, which) >= 3 + first) conflict = 1;
      end
      if (conflict) begin
        step++;
        used = 0;
        first = t;
      end
      used++;
    end
    return step + 1;
  endfunction

  // Pre-decoder item in unit u of a step, or SOURCE_NONE
  function automatic int pre_item(input int lanes, input int step_wanted, input int unit);
    int step;
    int used;
    int first;
    step = 0;
    used = 0;
    first = 0;
    for (int t = 0; t < pre_count(lanes); t++) begin
      bit conflict;
      conflict = used == pre_units(lanes);
      for (int which = 0; which < 2; which++) begin
        if (pre_parent(t, which) >= 3 + first) conflict = 1;
      end
      if (conflict) begin
        step++;
        used = 0;
        first = t;
      end
      if (step == step_wanted && used == unit) return t;
      used++;
    end
    return SOURCE_NONE;
  endfunction

  // Value index held in level-4 buffer entry e, if the pre-decoder makes it, else SOURCE_NONE
  function automatic int entry_value(input int lanes, input int e);
    int row;
    int k;
    int v;
    row = index_row(e);
    k = e - row_start(row);
    v = value_of(4, row, k);
    if (v >= 3 + pre_count(lanes)) return SOURCE_NONE;
    return v;
  endfunction

  // Depth-5 word packing. A chunk sends at most eight consecutive words; finished words beyond that wait in the
  // context's hold store with the partly finished word, and those left after the last chunk go out as the tail.

  // Stream position of the level-5 vertex at index v, or SOURCE_NONE for a level-4 value
  function automatic int level5_stream(input int lanes, input int v);
    int row;
    int k;
    row = index_row(v);
    k = v - row_start(row);
    if (row % 2 == 0 && k % 2 == 0) return SOURCE_NONE;
    return stream4(lanes) + new_index(row, k);
  endfunction

  function automatic int level5_old(input int v);
    int row;
    int k;
    row = index_row(v);
    k = v - row_start(row);
    return row_start(row / 2) + k / 2;
  endfunction

  // Chunk after which word w of the depth-5 lattice is complete
  function automatic int word_done(input int lanes, input int w);
    int latest;
    latest = 0;
    for (int v = w * WORD_VALUES; v < (w + 1) * WORD_VALUES && v < LEVEL5_VALUES; v++) begin
      int n;
      n = level5_stream(lanes, v);
      if (n != SOURCE_NONE && n / chunk_size(lanes) > latest) latest = n / chunk_size(lanes);
    end
    return latest;
  endfunction

  // Words finished by each chunk
  function automatic logic [8*32-1:0] done_table(input int lanes);
    logic [8*32-1:0] table_bits;
    table_bits = '0;
    for (int w = 0; w < word_count(5); w++) begin
      int c;
      c = word_done(lanes, w);
      table_bits[8*c +: 8] = table_bits[8*c +: 8] + 8'd1;
    end
    return table_bits;
  endfunction

  // Transfers of a depth-5 lattice, and words left for the tail, when a chunk sends only once `threshold` words
  // are ready (the last chunk always sends)
  function automatic int transfers_at(input int lanes, input logic [8*32-1:0] done, input int threshold,
                                      input bit want_tail);
    int carry;
    int sent;
    int transfers;
    carry = 0;
    transfers = 0;
    for (int c = 0; c < chunks5(lanes); c++) begin
      carry += int'(done[8*c +: 8]);
      sent = (carry >= threshold || c == chunks5(lanes) - 1) ? (carry > BANKS ? BANKS : carry) : 0;
      if (sent != 0) transfers++;
      carry -= sent;
    end
    return want_tail ? carry : transfers + (carry != 0 ? 1 : 0);
  endfunction

  // Words a chunk waits for before it sends. A lattice gets at least one cycle without a transfer when that
  // costs a tail of at most one transfer, so the cache port has room for a refused cycle.
  function automatic int send_threshold(input int lanes);
    logic [8*32-1:0] done;
    done = done_table(lanes);
    if (transfers_at(lanes, done, 1, 1'b0) < chunks5(lanes)) return 1;
    for (int t = 2; t <= BANKS; t++) begin
      if (transfers_at(lanes, done, t, 1'b0) < chunks5(lanes) && transfers_at(lanes, done, t, 1'b1) <= BANKS)
        return t;
    end
    return 1;
  endfunction

  // Words sent after each chunk (one byte a chunk)
  function automatic logic [8*32-1:0] sent_table(input int lanes);
    logic [8*32-1:0] done;
    logic [8*32-1:0] table_bits;
    int threshold;
    int carry;
    int sent;
    done = done_table(lanes);
    threshold = send_threshold(lanes);
    table_bits = '0;
    carry = 0;
    for (int c = 0; c < chunks5(lanes); c++) begin
      carry += int'(done[8*c +: 8]);
      sent = (carry >= threshold || c == chunks5(lanes) - 1) ? (carry > BANKS ? BANKS : carry) : 0;
      carry -= sent;
      table_bits[8*c +: 8] = 8'(sent);
    end
    return table_bits;
  endfunction

  // First word sent after each chunk
  function automatic logic [8*32-1:0] first_table(input int lanes);
    logic [8*32-1:0] sent;
    logic [8*32-1:0] table_bits;
    int first;
    sent = sent_table(lanes);
    table_bits = '0;
    first = 0;
    for (int c = 0; c < chunks5(lanes); c++) begin
      table_bits[8*c +: 8] = 8'(first);
      first += int'(sent[8*c +: 8]);
    end
    return table_bits;
  endfunction

  // Words held after the last chunk, sent later as the tail
  function automatic int tail_words(input int lanes);
    logic [8*32-1:0] sent;
    int total;
    sent = sent_table(lanes);
    total = 0;
    for (int c = 0; c < chunks5(lanes); c++) total += int'(sent[8*c +: 8]);
    return word_count(5) - total;
  endfunction

  // Tail store of a lane context (at least one value wide, so the port exists when there is no tail)
  function automatic int tail_store_bits(input int lanes);
    return tail_words(lanes) == 0 ? VALUE_BITS : tail_words(lanes) * WORD_VALUES * VALUE_BITS;
  endfunction

  // Largest number of finished words waiting after a chunk, plus the partly finished word
  function automatic int hold_words(input int lanes);
    logic [8*32-1:0] done;
    logic [8*32-1:0] sent;
    int carry;
    int most;
    done = done_table(lanes);
    sent = sent_table(lanes);
    carry = 0;
    most = 0;
    for (int c = 0; c < chunks5(lanes); c++) begin
      carry += int'(done[8*c +: 8]) - int'(sent[8*c +: 8]);
      if (carry > most) most = carry;
    end
    return most + 1;
  endfunction

  // Source of a packed value
  localparam int FROM_NONE = 0;
  localparam int FROM_RESULT = 1;
  localparam int FROM_BUFFER = 2;
  localparam int FROM_HOLD = 3;

  // Source of vertex v when chunk c is packed; hold index is word offset * 11 + value
  function automatic int pack_kind(input int lanes, input int c, input int v);
    int n;
    if (v >= LEVEL5_VALUES) return FROM_NONE;
    n = level5_stream(lanes, v);
    if (n == SOURCE_NONE) return FROM_BUFFER;
    if (n / chunk_size(lanes) == c) return FROM_RESULT;
    if (n / chunk_size(lanes) < c) return FROM_HOLD;
    return FROM_NONE;
  endfunction

  // Index of the source: lane slot for a result, buffer entry for a level-4 value
  function automatic int pack_index(input int lanes, input int c, input int v);
    int n;
    n = level5_stream(lanes, v);
    case (pack_kind(lanes, c, v))
      FROM_RESULT: return n % chunk_size(lanes);
      FROM_BUFFER: return level5_old(v);
      default:     return 0;
    endcase
  endfunction

endpackage
