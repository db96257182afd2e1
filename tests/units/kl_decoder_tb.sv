`timescale 1ns / 1ps
// Decoder unit testbench: staging and cache models around kl_decoder, every cache word checked
module kl_decoder_tb;
  import kl_pkg::*;

  parameter int LANES = 16;

  localparam int MAX_CASES = 1024;
  localparam int VALUE_BITS = 11;
  localparam int EXPECTED_BITS = 6172;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  // Cases
  logic [1039:0]              cases [MAX_CASES];
  logic [EXPECTED_BITS-1:0]   expected [MAX_CASES];
  logic [31:0]                count_line [1];
  int                         count;
  string                      name;
  int                         freeze_percent;
  int                         stall_percent;
  int                         delay_percent;
  bit                         measure;

  // Design under test
  logic                       rst_n;
  logic                       frozen;
  logic                       dec_start_valid;
  logic                       dec_start_ready;
  logic [SLOT_WIDTH-1:0]      dec_start_slot;
  logic [DEPTH_WIDTH-1:0]     dec_start_depth;
  logic [EDGES_WIDTH-1:0]     dec_start_edges;
  logic                       stg_rd_valid;
  logic                       stg_rd_ready;
  logic [7:0]                 stg_rd_addr;
  logic                       stg_rsp_valid;
  logic                       stg_rsp_ready;
  logic [511:0]               stg_rsp_data;
  logic                       cw_valid;
  logic                       cw_ready;
  logic [SLOT_WIDTH-1:0]      cw_slot;
  logic [2:0]                 cw_line;
  logic [2:0]                 cw_split;
  logic [7:0]                 cw_mask;
  logic [8*WORD_WIDTH-1:0]    cw_data;
  logic                       cw_last;

  kl_decoder #(
      .LANES(LANES)
  ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .freeze_core(frozen),
      .freeze_lanes({frozen, frozen}),
      .dec_start_valid(dec_start_valid),
      .dec_start_ready(dec_start_ready),
      .dec_start_slot(dec_start_slot),
      .dec_start_depth(dec_start_depth),
      .dec_start_edges(dec_start_edges),
      .stg_rd_valid(stg_rd_valid),
      .stg_rd_ready(stg_rd_ready),
      .stg_rd_addr(stg_rd_addr),
      .stg_rsp_valid(stg_rsp_valid),
      .stg_rsp_ready(stg_rsp_ready),
      .stg_rsp_data(stg_rsp_data),
      .cw_valid(cw_valid),
      .cw_ready(cw_ready),
      .cw_slot(cw_slot),
      .cw_line(cw_line),
      .cw_split(cw_split),
      .cw_mask(cw_mask),
      .cw_data(cw_data),
      .cw_last(cw_last)
  );

  // Start queue: lattice i goes to slot i mod 32 once that slot's earlier lattice is written
  int           next_case;
  int           cycle;
  logic [31:0]  slot_busy;
  int           slot_case [32];
  logic [511:0] staging [256];
  logic         start_pending;

  assign dec_start_valid = start_pending && !frozen;
  assign dec_start_slot = SLOT_WIDTH'(next_case % 32);
  assign dec_start_depth = cases[next_case][1026:1024];
  assign dec_start_edges = cases[next_case][1036:1028];

  // Staging read port: at most two reads outstanding, answered after a random delay
  logic [511:0] answer_data [2];
  int           answer_time [2];
  int           answers;
  logic         read_allow;

  assign stg_rd_ready = !frozen && read_allow && answers < 2 && rst_n;
  assign stg_rsp_valid = !frozen && answers > 0 && answer_time[0] <= cycle;
  assign stg_rsp_data = answer_data[0];

  // Cache write port
  logic         cache_allow;
  int           next_word [32];
  int           done;
  int           done_cycle [MAX_CASES];
  int           errors;

  // Resets in mid-traffic: rst_n low for 16 cycles at each multiple of reset_every. Lattices started before it
  // are dropped, and the staging side forgets its reads, as it is reset with the same rst_n.
  int           reset_every;
  int           reset_left;
  int           dropped;

  assign cw_ready = !frozen && cache_allow && rst_n;

  function automatic logic [VALUE_BITS-1:0] expected_value(input int lattice, input int vertex);
    int depth;
    int side;
    depth = int'(cases[lattice][1026:1024]);
    side = 1 << depth;
    if (vertex >= (side + 1) * (side + 2) / 2) return '0;
    return expected[lattice][VALUE_BITS * vertex +: VALUE_BITS];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset_every != 0 && cycle % reset_every == reset_every - 1 && rst_n) begin
      rst_n <= 1'b0;
      reset_left <= 16;
    end else if (reset_left > 1) begin
      reset_left <= reset_left - 1;
    end else if (reset_left == 1) begin
      reset_left <= 0;
      rst_n <= 1'b1;
    end

    if (rst_n) begin
      frozen <= frozen ? ($urandom_range(0, 2) != 0) : ($urandom_range(0, 99) < freeze_percent);
      read_allow <= $urandom_range(0, 99) >= delay_percent;
      cache_allow <= $urandom_range(0, 99) >= stall_percent;
    end

    // Start
    if (dec_start_valid && dec_start_ready) begin
      slot_busy[next_case % 32] <= 1'b1;
      slot_case[next_case % 32] <= next_case;
      next_word[next_case % 32] <= 0;
      next_case <= next_case + 1;
      start_pending <= 1'b0;
    end else if (!start_pending && next_case < count && !slot_busy[next_case % 32]) begin
      staging[{2'b00, 5'(next_case % 32), 1'b0}] <= cases[next_case][511:0];
      staging[{2'b00, 5'(next_case % 32), 1'b1}] <= cases[next_case][1023:512];
      start_pending <= 1'b1;
    end

    // Staging reads and answers
    begin
      int left;
      left = answers;
      if (stg_rsp_valid && stg_rsp_ready) begin
        answer_data[0] <= answer_data[1];
        answer_time[0] <= answer_time[1];
        left = answers - 1;
      end
      if (stg_rd_valid && stg_rd_ready) begin
        answer_data[left] <= staging[stg_rd_addr];
        answer_time[left] <= cycle + 1 + ($urandom_range(0, 99) < delay_percent ? $urandom_range(1, 4) : 0);
        left = left + 1;
      end
      answers <= left;
    end

    // Cache writes
    if ($test$plusargs("trace") && cw_valid && cw_ready)
      $display("cycle %0d write slot %0d line %0d split %0d mask %b last %0d", cycle, cw_slot, cw_line, cw_split,
               cw_mask, cw_last);
    if (cw_valid && cw_ready) begin
      int lattice;
      int words;
      int depth;
      lattice = slot_case[cw_slot];
      depth = int'(cases[lattice][1026:1024]);
      words = (((1 << depth) + 1) * ((1 << depth) + 2) / 2 + 10) / 11;
      if (!slot_busy[cw_slot]) begin
        $display("ERROR cycle %0d: write to idle slot %0d", cycle, cw_slot);
        errors <= errors + 1;
      end
      for (int step = 0; step < 8; step++) begin
        int bank;
        int word;
        bank = (int'(cw_split) + step) % 8;
        word = 8 * (int'(cw_line) + (bank < int'(cw_split) ? 1 : 0)) + bank;
        if (cw_mask[bank]) begin
          if (word != next_word[cw_slot] + step) begin
            $display("ERROR cycle %0d: slot %0d word %0d out of order (next %0d)", cycle, cw_slot, word,
                     next_word[cw_slot]);
            errors <= errors + 1;
          end
          for (int v = 0; v < 11; v++) begin
            if (cw_data[WORD_WIDTH * bank + VALUE_BITS * v +: VALUE_BITS] !== expected_value(lattice, 11 * word + v))
            begin
              $display("ERROR cycle %0d: lattice %0d depth %0d word %0d value %0d is %03x, expected %03x", cycle,
                       lattice, depth, word, v, cw_data[WORD_WIDTH * bank + VALUE_BITS * v +: VALUE_BITS],
                       expected_value(lattice, 11 * word + v));
              errors <= errors + 1;
            end
          end
        end
      end
      next_word[cw_slot] <= next_word[cw_slot] + $countones(cw_mask);
      if (cw_last) begin
        if (next_word[cw_slot] + $countones(cw_mask) != words) begin
          $display("ERROR cycle %0d: lattice %0d ended after %0d of %0d words", cycle, lattice,
                   next_word[cw_slot] + $countones(cw_mask), words);
          errors <= errors + 1;
        end
        slot_busy[cw_slot] <= 1'b0;
        done_cycle[done] <= cycle;
        done <= done + 1;
      end
    end

    if (!rst_n) begin
      dropped <= dropped + $countones(slot_busy);
      slot_busy <= '0;
      answers <= 0;
      frozen <= 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", name)) name = "mixed";
    if (!$value$plusargs("freeze=%d", freeze_percent)) freeze_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("delay=%d", delay_percent)) delay_percent = 0;
    measure = $test$plusargs("measure");
    if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 0;
    $readmemh({"tests/cases/decoder_", name, "_blocks.hex"}, cases);
    $readmemh({"tests/cases/decoder_", name, "_values.hex"}, expected);
    $readmemh({"tests/cases/decoder_", name, "_count.hex"}, count_line);
    count = int'(count_line[0]);

    rst_n = 1'b0;
    frozen = 1'b0;
    read_allow = 1'b1;
    cache_allow = 1'b1;
    next_case = 0;
    cycle = 0;
    slot_busy = '0;
    start_pending = 1'b0;
    answers = 0;
    done = 0;
    errors = 0;
    dropped = 0;
    reset_left = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    while (done + dropped < count && cycle < 200 * count + 1000) @(posedge clk);

    if (done + dropped != count) begin
      $display("ERROR: %0d of %0d lattices written by cycle %0d", done, count, cycle);
      $display("  next case %0d pending %0d slot busy %08x", next_case, start_pending, slot_busy);
      $display("  pre states %0d %0d %0d, lane states %0d %0d, next %0d %0d, written %0d %0d, tail %b",
               dut.u_pre.state[0], dut.u_pre.state[1], dut.u_pre.state[2], dut.state[0], dut.state[1],
               dut.next_chunk[0], dut.next_chunk[1], dut.written[0], dut.written[1], dut.tail);
      errors++;
    end
    if (measure && count > 250) begin
      real rate;
      rate = 561.0 * 150.0 / real'(done_cycle[250] - done_cycle[100]);
      $display("FIGURE decoder_vertices_per_cycle %0.2f", rate);
      $display("FIGURE decoder_vertices_per_lane_cycle %0.3f (LANES %0d)", rate / LANES, LANES);
    end
    $display("%s LANES %0d cases %s: %0d lattices, %0d dropped by resets, %0d errors, %0d cycles",
             errors == 0 ? "PASS" : "FAIL", LANES, name, done, dropped, errors, cycle);
    $finish;
  end

endmodule
