// Edge agreement: 32-entry table of the levels of recently seen subtriangles
//
// Each hit reads the levels of its three neighbors, agrees each shared edge on the lower of the two depths and
// writes its own depth back, all in one cycle. The table search is done a cycle early, while the hit is in the last
// footprint stage, and registered as match vectors beside it. The entry that the hit ahead writes at that same edge
// is matched against the writing hit's index instead, which bypasses the write. Entries are filled in turn, and an
// index of all ones is never looked up. An invalidation token empties the table as it passes, between the hits
// ahead of it and those behind.
module kl_edge_agree
  import kl_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         freeze,
    input  logic                         front_hold,
    input  logic                         fp_valid,
    input  logic                         fp_inv,
    input  logic [DEPTH_WIDTH-1:0]       fp_depth,
    input  logic [ROW_WIDTH-1:0]         fp_row,
    input  logic [TAG_WIDTH-1:0]         fp_tag,
    input  logic [INDEX_WIDTH-1:0]       fp_subtri,
    input  logic [BASE_WIDTH-1:0]        fp_base,
    input  logic [INDEX_WIDTH-1:0]       fp_ahead_subtri,
    input  logic [3*INDEX_WIDTH-1:0]     fp_ahead_nbr,
    output logic                         ea_valid,
    output logic                         ea_inv,
    output logic [DEPTH_WIDTH-1:0]       ea_depth,
    output logic [ROW_WIDTH-1:0]         ea_row,
    output logic [TAG_WIDTH-1:0]         ea_tag,
    output logic [INDEX_WIDTH-1:0]       ea_subtri,
    output logic [EDGES_WIDTH-1:0]       ea_edges,
    output logic [BASE_WIDTH-1:0]        ea_base
);

  localparam int ENTRIES = 32;
  localparam int QUERIES = 4;

  logic front_run;

  assign front_run = !freeze & !front_hold;

  // Local copy of the reset, one edge behind the rest as in the footprint unit, to keep the block-wide reset tree
  // off the table and valid flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Table
  logic [ENTRIES-1:0]     entry_valid;
  logic [INDEX_WIDTH-1:0] entry_subtri [ENTRIES];
  logic [DEPTH_WIDTH-1:0] entry_level [ENTRIES];
  logic [ENTRIES-1:0]     next_entry;

  // Match vectors of the current hit: subtri, then neighbors 0 to 2
  logic [ENTRIES-1:0] match [QUERIES];

  // Agreed levels
  logic [DEPTH_WIDTH-1:0] agreed [3];

  always_comb begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      logic [DEPTH_WIDTH-1:0] level;
      level = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        level = level | ({DEPTH_WIDTH{match[edge_index+1][entry]}} & entry_level[entry]);
      end
      if (match[edge_index+1] != '0 && level < fp_depth) begin
        agreed[edge_index] = level;
      end else begin
        agreed[edge_index] = fp_depth;
      end
    end
  end

  // Write-back: the matched entry, else the next entry in turn
  logic               found;
  logic               write;
  logic               clear;
  logic [ENTRIES-1:0] write_select;

  assign found = match[0] != '0;
  assign write = front_run & fp_valid;
  assign clear = front_run & fp_inv;
  assign write_select = found ? match[0] : next_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      next_entry <= ENTRIES'(1);
    end else if (clear) begin
      entry_valid <= '0;
      next_entry <= ENTRIES'(1);
    end else if (write) begin
      entry_valid <= entry_valid | write_select;
      if (!found) begin
        next_entry <= {next_entry[ENTRIES-2:0], next_entry[ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write && write_select[entry]) begin
        entry_subtri[entry] <= fp_subtri;
        entry_level[entry] <= fp_depth;
      end
    end
  end

  // Search for the hit one stage behind, with the write of this hit bypassed
  logic [INDEX_WIDTH-1:0] query [QUERIES];
  logic [ENTRIES-1:0]     match_next [QUERIES];

  assign query[0] = fp_ahead_subtri;
  assign query[1] = fp_ahead_nbr[0+:INDEX_WIDTH];
  assign query[2] = fp_ahead_nbr[INDEX_WIDTH+:INDEX_WIDTH];
  assign query[3] = fp_ahead_nbr[2*INDEX_WIDTH+:INDEX_WIDTH];

  always_comb begin
    for (int index = 0; index < QUERIES; index++) begin
      logic searched;
      logic equals_written;
      searched = query[index] != INDEX_NONE;
      equals_written = query[index] == fp_subtri;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (clear) begin
          match_next[index][entry] = 1'b0;
        end else if (write && write_select[entry]) begin
          match_next[index][entry] = searched & equals_written;
        end else begin
          match_next[index][entry] = searched & entry_valid[entry] & (entry_subtri[entry] == query[index]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_run) begin
      for (int index = 0; index < QUERIES; index++) begin
        match[index] <= match_next[index];
      end
    end
  end

  // Stage 7 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ea_valid <= 1'b0;
      ea_inv <= 1'b0;
    end else if (front_run) begin
      ea_valid <= fp_valid;
      ea_inv <= fp_inv;
    end
  end

  always_ff @(posedge clk) begin
    if (front_run) begin
      ea_depth <= fp_depth;
      ea_row <= fp_row;
      ea_tag <= fp_tag;
      ea_subtri <= fp_subtri;
      ea_edges <= {agreed[2], agreed[1], agreed[0]};
      ea_base <= fp_base;
    end
  end

endmodule
