// Self-checking top-level testbench of kalimba_lod
module kalimba_lod_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxCommands = 16384;
  localparam int MaxHits = 16384;
  localparam int MaxLines = 65536;
  localparam int MaxBenchLines = 4096;
  localparam int MaxGroups = 64;
  localparam int ScenarioCount = 9;

  // Scenarios
  localparam int ScenarioCached = 0;
  localparam int ScenarioMiss = 1;
  localparam int ScenarioRandom = 2;
  localparam int ScenarioEdges = 3;
  localparam int ScenarioDepths = 4;
  localparam int ScenarioRows = 5;
  localparam int ScenarioBias = 6;
  localparam int ScenarioCases = 7;
  localparam int ScenarioProtocol = 8;
  localparam int TagCount = 65536;
  localparam int MaxErrors = 12;
  localparam int LatticeSize5 = 561;

  // Tag states
  localparam int TagFree = 0;
  localparam int TagQueued = 1;
  localparam int TagOutstanding = 2;
  localparam int TagReturned = 3;
  localparam int TagDropped = 4;

  // Ready patterns
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyToggle = 2;
  localparam int ReadyBursty = 3;
  localparam int ReadyMixed = 4;

  // L1 return modes
  localparam int L1Fixed = 0;
  localparam int L1Random = 1;

  // Register window variants
  localparam int WindowPlain = 0;
  localparam int WindowFreeze = 1;
  localparam int WindowHold = 2;
  localparam int WindowOverlap = 3;
  localparam int WindowRotate = 4;

  // Random streams
  localparam int StreamProgram = 0;
  localparam int StreamDriver = 1;
  localparam int StreamL1 = 2;
  localparam int StreamNode = 3;
  localparam int StreamConfig = 4;

  // Minimum reset lengths, in cycles of their own clock
  localparam int RstMinCycles = 16;
  localparam int CfgRstMinCycles = 8;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic [255:0] hit_data = '0;
  logic         node_in_valid = 1'b0;
  logic [511:0] node_in_data = '0;
  logic         node_out_valid;
  logic [511:0] node_out_data;
  logic         isect_valid;
  logic         isect_ready = 1'b0;
  logic [511:0] isect_data;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b0;
  logic [33:0]  l1_req_addr;
  logic [4:0]   l1_req_id;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [4:0]   l1_rsp_id = '0;
  logic         l1_rsp_last = 1'b0;
  logic [511:0] l1_rsp_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  kalimba_lod dut (
      .clk           (clk),
      .cfg_clk       (cfg_clk),
      .rst_n         (rst_n),
      .cfg_rst_n     (cfg_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .hit_valid     (hit_valid),
      .hit_ready     (hit_ready),
      .hit_data      (hit_data),
      .node_in_valid (node_in_valid),
      .node_in_data  (node_in_data),
      .node_out_valid(node_out_valid),
      .node_out_data (node_out_data),
      .isect_valid   (isect_valid),
      .isect_ready   (isect_ready),
      .isect_data    (isect_data),
      .l1_req_valid  (l1_req_valid),
      .l1_req_ready  (l1_req_ready),
      .l1_req_addr   (l1_req_addr),
      .l1_req_id     (l1_req_id),
      .l1_rsp_valid  (l1_rsp_valid),
      .l1_rsp_ready  (l1_rsp_ready),
      .l1_rsp_id     (l1_rsp_id),
      .l1_rsp_last   (l1_rsp_last),
      .l1_rsp_data   (l1_rsp_data),
      .reg_req       (reg_req),
      .reg_ack       (reg_ack),
      .reg_write     (reg_write),
      .reg_addr      (reg_addr),
      .reg_wdata     (reg_wdata),
      .reg_rdata     (reg_rdata)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // Clocks

  int clk_period_ps = 709;
  int clk_high_ps = 354;
  int cfg_period_ps = 2857;
  int cfg_high_ps = 1428;
  int cfg_offset_ps = 1117;
  longint cycle = 0;

  initial begin : clock_generator
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    clk_high_ps = clk_period_ps / 2;
    forever begin
      #((clk_period_ps - clk_high_ps) * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin : cfg_clock_generator
    real period_ns;
    if ($value$plusargs("cfg_period_ns=%f", period_ns)) begin
      cfg_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    cfg_high_ps = cfg_period_ps / 2;
    #(cfg_offset_ps * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_high_ps * 1ps) cfg_clk = 1'b0;
      #((cfg_period_ps - cfg_high_ps) * 1ps);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------------------------------------------
  // Random numbers
  //
  // Own xorshift streams, one for each process, so a seed gives the same stimulus in every simulator.

  longint unsigned rng_state[5];

  function automatic int unsigned random32(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(random32(stream) % 100) < percent;
  endfunction

  function automatic logic [511:0] random512(int stream);
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i+:32] = random32(stream);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Run state and errors

  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit finishing = 1'b0;
  bit checks_on = 1'b0;
  bit cfg_checks_on = 1'b0;
  longint watchdog_cycles = 150000;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%s] cycle %0d, %0t: %s", test_name, cycle, $realtime, message);
    if (errors >= MaxErrors && !finishing) begin
      finishing = 1'b1;
      $display("INFO too many errors, stopping");
      print_counts();
      $display("BENCH FAIL");
      $error("testbench failed");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Scenario data

  logic [271:0] cmd_mem[MaxCommands];
  logic [511:0] exp_mem[MaxHits];
  logic [31:0]  len_mem[2];
  int           cmd_hit_index[MaxCommands];
  int           cmd_count = 0;
  int           hit_count = 0;
  int           last_quiesce = 0;
  int           scenario_id = 0;
  string        scenario_names[ScenarioCount] = '{"cached", "miss", "random", "edges", "depths", "bench_rows",
                                                  "bench_bias", "bench_cases", "bench_protocol"};
  int           group_start[MaxGroups];
  int           group_count = 0;

  logic [33:0]  l1_addr_mem[MaxLines];
  logic [511:0] l1_data_mem[MaxLines];
  logic [31:0]  l1_count_mem[1];
  int           l1_index[logic [33:0]];
  int           l1_lines = 0;

  task automatic load_memory();
    l1_count_mem[0] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/l1_count.hex", l1_count_mem);
    if (l1_count_mem[0] === 32'hFFFF_FFFF || $isunknown(l1_count_mem[0]) || l1_count_mem[0] > MaxLines) begin
      fail("tests/cases/l1_count.hex missing or unreadable");
      return;
    end
    l1_lines = int'(l1_count_mem[0]);
    $readmemh("tests/cases/l1_addr.hex", l1_addr_mem);
    $readmemh("tests/cases/l1_data.hex", l1_data_mem);
    l1_index.delete();
    for (int i = 0; i < l1_lines; i++) begin
      if ($isunknown(l1_addr_mem[i]) || $isunknown(l1_data_mem[i])) begin
        fail($sformatf("L1 image line %0d unreadable", i));
        return;
      end
      l1_index[l1_addr_mem[i]] = i;
    end
    load_bench_memory();
  endtask

  // Blocks of the directed cases, which tests/gen_bench_cases.py writes at bases of their own
  logic [33:0]  bench_addr_mem[MaxBenchLines];
  logic [511:0] bench_data_mem[MaxBenchLines];

  task automatic load_bench_memory();
    int count;
    l1_count_mem[0] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/bench_l1_count.hex", l1_count_mem);
    if (l1_count_mem[0] === 32'hFFFF_FFFF || $isunknown(l1_count_mem[0]) || l1_count_mem[0] > MaxBenchLines ||
        l1_lines + int'(l1_count_mem[0]) > MaxLines) begin
      fail("tests/cases/bench_l1_count.hex missing or unreadable");
      return;
    end
    count = int'(l1_count_mem[0]);
    $readmemh("tests/cases/bench_l1_addr.hex", bench_addr_mem);
    $readmemh("tests/cases/bench_l1_data.hex", bench_data_mem);
    for (int i = 0; i < count; i++) begin
      if ($isunknown(bench_addr_mem[i]) || $isunknown(bench_data_mem[i]) || l1_index.exists(bench_addr_mem[i])) begin
        fail($sformatf("bench L1 image line %0d unreadable or already in the main image", i));
        return;
      end
      l1_addr_mem[l1_lines] = bench_addr_mem[i];
      l1_data_mem[l1_lines] = bench_data_mem[i];
      l1_index[bench_addr_mem[i]] = l1_lines;
      l1_lines++;
    end
  endtask

  task automatic load_scenario(input int id);
    string base;
    int hits;
    scenario_id = id;
    base = {"tests/cases/", scenario_names[id]};
    len_mem[0] = 32'hFFFF_FFFF;
    len_mem[1] = 32'hFFFF_FFFF;
    $readmemh({base, "_len.hex"}, len_mem);
    if (len_mem[0] === 32'hFFFF_FFFF || $isunknown(len_mem[0]) || $isunknown(len_mem[1]) ||
        len_mem[0] > MaxCommands || len_mem[1] > MaxHits) begin
      fail({base, "_len.hex missing or out of range"});
      cmd_count = 0;
      return;
    end
    cmd_count = int'(len_mem[0]);
    hit_count = int'(len_mem[1]);
    $readmemh({base, "_cmd.hex"}, cmd_mem);
    $readmemh({base, "_exp.hex"}, exp_mem);
    hits = 0;
    last_quiesce = 0;
    for (int i = 0; i < cmd_count; i++) begin
      cmd_hit_index[i] = hits;
      if ($isunknown(cmd_mem[i])) begin
        fail($sformatf("%s command %0d unreadable", base, i));
        cmd_count = 0;
        return;
      end
      if (cmd_mem[i][271:264] == 8'h00) begin
        if ($isunknown(exp_mem[hits])) begin
          fail($sformatf("%s expected beat %0d unreadable", base, hits));
          cmd_count = 0;
          return;
        end
        hits++;
      end else if (cmd_mem[i][271:264] == 8'h02) begin
        last_quiesce = i;
      end
    end
    if (hits != hit_count) begin
      fail($sformatf("%s: %0d hits in the commands, %0d in the length file", base, hits, hit_count));
    end
    group_count = 0;
    if (id == ScenarioProtocol) begin
      for (int i = 0; i < MaxGroups; i++) group_start[i] = -1;
      $readmemh({base, "_group.hex"}, group_start);
      while (group_count < MaxGroups && group_start[group_count] >= 0 && group_start[group_count] <= cmd_count) begin
        group_count++;
      end
    end
    $display("INFO scenario %s: %0d commands, %0d hits", scenario_names[id], cmd_count, hit_count);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Scoreboard
  //
  // Every hit gets a tag of the bench's own, since the tag never changes a result. A beat from a hit dropped by a
  // reset can then never pass for a later one.

  logic [255:0] hit_queue[$];
  bit           held_isect = 1'b0;
  logic [511:0] held_isect_data;
  bit           held_req = 1'b0;
  logic [33:0]  held_req_addr;
  logic [4:0]   held_req_id;
  logic [7:0]   lanes = '0;
  bit           tag_loose[TagCount];
  bit           loose_lines[logic [33:0]];

  byte          tag_state[TagCount];
  logic [511:0] tag_exp[TagCount];
  int           tag_cmd[TagCount];
  byte          tag_scenario[TagCount];
  longint       tag_accept[TagCount];
  bit           tag_probe[TagCount];
  bit           tag_row_check[TagCount];
  logic [31:0]  tag_uv[TagCount];
  longint       tag_return[TagCount];
  int           next_tag = 0;
  int           outstanding = 0;
  longint       hits_accepted = 0;
  longint       beats_received = 0;
  longint       last_progress = 0;
  int           max_latency = 0;
  int           probe_max_latency = 0;
  int           probe_returned = 0;

  // Row counts at the intersection port, kept apart from the scoreboard's tag states
  bit           tag_expected[TagCount];
  int           tag_beats[TagCount];
  longint       rows_expected = 0;
  longint       rows_received = 0;
  longint       rows_duplicated = 0;

  // Traffic window of the stalls run, from its first command to its last row
  bit           stall_window = 1'b0;
  longint       stall_cycles = 0;
  longint       isect_ready_low = 0;
  longint       l1_req_ready_low = 0;

  // Cached throughput window
  bit           cached_measure = 1'b0;
  bit           cached_started = 1'b0;
  longint       cached_window_start = 0;
  int           cached_window_hits = 0;
  int           cached_window_length = 2000;

  // Miss throughput window
  bit           miss_measure = 1'b0;
  bit           miss_seen[int];
  longint       miss_done_cycle[$];

  function automatic int allocate_tag();
    for (int i = 0; i < TagCount; i++) begin
      int candidate;
      candidate = (next_tag + i) % TagCount;
      if (tag_state[candidate] == TagFree || tag_state[candidate] == TagReturned) begin
        next_tag = (candidate + 1) % TagCount;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic string describe_beat(logic [511:0] beat);
    return $sformatf("tag %04h subtri %05h depth %0d row %0d count %0d", beat[15:0], beat[35:16], beat[38:36],
                     beat[44:39], beat[50:45]);
  endfunction

  task automatic report_mismatch(input int tag, input logic [511:0] seen);
    logic [511:0] expected;
    int shown;
    expected = tag_exp[tag];
    fail($sformatf("wrong beat for %s command %0d (hit %0d), tag %04h", scenario_names[tag_scenario[tag]],
                   tag_cmd[tag], cmd_hit_index[tag_cmd[tag]], tag));
    $display("  expected %s", describe_beat(expected));
    $display("  seen     %s", describe_beat(seen));
    if (seen[63:51] !== 13'd0 || seen[511:427] !== '0) begin
      $display("  seen has nonzero reserved bits: 63:51 %h, 511:427 %h", seen[63:51], seen[511:427]);
    end
    $display("  expected beat %h", expected);
    $display("  seen beat     %h", seen);
    shown = 0;
    for (int i = 0; i < 33; i++) begin
      if (seen[64+11*i+:11] !== expected[64+11*i+:11] && shown < 8) begin
        $display("  displacement %0d: expected %03h seen %03h", i, expected[64+11*i+:11], seen[64+11*i+:11]);
        shown++;
      end
    end
  endtask

  // Row that holds the base of the hit's microtriangle: the strip from v, one row up for an inverted one
  function automatic int base_row(logic [15:0] u, logic [15:0] v, int depth);
    int strip;
    int frac_u;
    int frac_v;
    strip = (1 << depth) - int'((32'(v) << depth) >> 16);
    frac_u = int'((32'(u) << depth) & 32'hFFFF);
    frac_v = int'((32'(v) << depth) & 32'hFFFF);
    if (frac_u + frac_v > 32'h10000 && strip > 1) return strip - 1;
    return strip;
  endfunction

  task automatic check_beat(input logic [511:0] beat, input longint edge_index);
    int tag;
    int latency;
    int row;
    if ($isunknown(beat)) begin
      fail($sformatf("row beat with unknown bits: %h", beat));
      return;
    end
    tag = int'(beat[15:0]);
    beats_received++;
    last_progress = cycle;
    case (int'(tag_state[tag]))
      TagOutstanding: begin
        tag_return[tag] = edge_index;
        if (!rst_n) window_beats++;
        if (tag_row_check[tag]) begin
          row = base_row(tag_uv[tag][15:0], tag_uv[tag][31:16], int'(tag_exp[tag][38:36]));
          if (int'(beat[44:39]) != row || int'(tag_exp[tag][44:39]) != row) begin
            fail($sformatf("row %0d in the beat, %0d in the case file, %0d from u %04h v %04h at depth %0d",
                           beat[44:39], tag_exp[tag][44:39], row, tag_uv[tag][15:0], tag_uv[tag][31:16],
                           tag_exp[tag][38:36]));
          end
        end
        latency = int'(edge_index - tag_accept[tag]);
        if (latency > max_latency) max_latency = latency;
        if (tag_probe[tag]) begin
          if (latency > probe_max_latency) probe_max_latency = latency;
          probe_returned++;
        end
        if (tag_loose[tag]) begin
          // Block fetched with the reset BLOCK_BASE: the header and the zero fields are still exact
          if (beat[50:0] !== tag_exp[tag][50:0] || beat[63:51] !== '0 || beat[511:427] !== '0) begin
            report_mismatch(tag, beat);
          end
          for (int i = 0; i < 33; i++) begin
            if (i >= int'(beat[50:45]) && beat[64+11*i+:11] !== '0) begin
              fail($sformatf("displacement %0d beyond the count is not zero: %s", i, describe_beat(beat)));
            end
          end
        end else if (beat !== tag_exp[tag]) begin
          report_mismatch(tag, beat);
        end
        tag_state[tag] = TagReturned;
        outstanding--;
        if (miss_measure && beat[38:36] == 3'd5 && !miss_seen.exists(int'(beat[35:16]))) begin
          miss_seen[int'(beat[35:16])] = 1'b1;
          miss_done_cycle.push_back(edge_index);
        end
      end
      TagReturned: fail($sformatf("duplicated beat: %s", describe_beat(beat)));
      TagDropped: fail($sformatf("beat of a hit dropped by rst_n: %s", describe_beat(beat)));
      TagQueued: fail($sformatf("beat of a hit that was never accepted: %s", describe_beat(beat)));
      default: fail($sformatf("unexpected beat: %s", describe_beat(beat)));
    endcase
  endtask

  task automatic count_row(input logic [511:0] beat);
    int tag;
    rows_received++;
    if ($isunknown(beat[15:0])) return;
    tag = int'(beat[15:0]);
    if (tag_beats[tag] > 0) rows_duplicated++;
    tag_beats[tag]++;
  endtask

  function automatic longint count_lost_rows();
    longint lost;
    lost = 0;
    for (int i = 0; i < TagCount; i++) begin
      if (tag_expected[i] && tag_beats[i] == 0) lost++;
    end
    return lost;
  endfunction

  // Ends the run at once, naming the rows still missing
  task automatic stop_run(input string message);
    int shown;
    fail(message);
    finishing = 1'b1;
    shown = 0;
    for (int i = 0; i < TagCount && shown < 8; i++) begin
      if (tag_state[i] == TagOutstanding) begin
        $display("  missing: %s command %0d tag %04h accepted at cycle %0d, expected %s",
                 scenario_names[tag_scenario[i]], tag_cmd[i], i, tag_accept[i], describe_beat(tag_exp[i]));
        shown++;
      end
    end
    print_counts();
    $display("BENCH FAIL");
    $error("testbench stopped");
    $finish;
  endtask

  // Every accepted hit that has not left is dropped by rst_n, and queued ones are taken back.
  task automatic drop_all_hits();
    for (int i = 0; i < TagCount; i++) begin
      if (tag_state[i] == TagOutstanding || tag_state[i] == TagQueued) tag_state[i] = TagDropped;
      if (tag_expected[i] && tag_beats[i] == 0) begin
        tag_expected[i] = 1'b0;
        rows_expected--;
      end
    end
    outstanding = 0;
    hit_queue.delete();
    hit_taken = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Edge table mirror
  //
  // Follows which subtriangles the table holds, only to know when a repeated hit is sure to give the same row.

  int et_subtri[32];
  bit et_used[32];
  int et_next = 0;

  function automatic int et_find(int subtri);
    for (int i = 0; i < 32; i++) begin
      if (et_used[i] && et_subtri[i] == subtri) return i;
    end
    return -1;
  endfunction

  function automatic void et_clear();
    for (int i = 0; i < 32; i++) et_used[i] = 1'b0;
    et_next = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Settings mirror and the last scenario hit

  int           bias_now = 0;
  logic [31:0]  base_now = '0;
  logic [255:0] last_hit = '0;
  logic [511:0] last_exp = '0;
  int           last_hit_cmd = 0;
  int           last_hit_bias = 0;
  bit           last_hit_valid = 1'b0;
  bit           last_hit_repeatable = 1'b0;
  int           writes_since_hit = 0;

  function automatic int signed_bias(logic [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Clock-domain drivers and monitors
  //
  // Outputs are sampled 20 ps after the rising edge, inputs change at 60 ps, the program acts at 100 ps and
  // handshakes are judged at the falling edge, when nothing moves. The cfg_clk side drives at 200 ps.

  int           hit_queue_limit = 2;
  bit           play_stop = 1'b0;
  int           hit_gap_percent = 0;
  bit           hit_junk = 1'b0;
  bit           hit_taken = 1'b0;
  bit           l1_line_taken = 1'b0;

  int           ready_mode[2] = '{ReadyAlways, ReadyAlways};
  int           ready_percent[2] = '{70, 70};
  int           ready_long_low[2] = '{200, 200};
  int           ready_run[2] = '{0, 0};
  bit           ready_level[2] = '{1'b1, 1'b1};
  int           ready_sub_mode[2] = '{ReadyRandom, ReadyRandom};
  int           ready_switch[2] = '{0, 0};
  bit           isect_force_low = 1'b0;
  bit           l1_req_force_low = 1'b0;
  longint       isect_low_from = -1;
  longint       isect_low_until = -1;

  // One freeze window, placed relative to the first acceptance after it is armed
  bit           freeze_armed = 1'b0;
  int           freeze_offset = 0;
  int           freeze_length = 0;

  // Samples of the early point, for the within-cycle stability check
  logic         early_hit_ready;
  logic         early_isect_valid;
  logic [511:0] early_isect_data;
  logic         early_l1_req_valid;
  logic [33:0]  early_l1_req_addr;
  logic [4:0]   early_l1_req_id;
  logic         early_l1_rsp_ready;
  logic         early_node_out_valid;
  logic [511:0] early_node_out_data;
  longint       reset_event_cycle = -10;

  // rst_n bookkeeping. The clk domain enters reset at the second or third clk edge after rst_n falls, so
  // transfers are still judged up to the third edge, and the hits inside are dropped there.
  longint       rst_release_cycle = -100;
  bit           bypass_reset = 1'b0;
  bit           rst_releasing = 1'b0;
  realtime      last_clk_rise = 0;
  realtime      last_cfg_rise = 0;
  realtime      rst_fall_time = 0;
  realtime      rst_release_time = 0;
  bit           rst_entry_pending = 1'b0;
  int           rst_entry_edges = 0;
  bit           rst_entered = 1'b0;
  longint       rst_falls = 0;
  longint       window_hits = 0;
  longint       window_beats = 0;
  realtime      cfg_fall_time = 0;
  bit           cfg_entry_pending = 1'b0;
  int           cfg_entry_edges = 0;
  bit           cfg_entered = 1'b0;

  function automatic bit next_ready(int channel);
    int mode;
    mode = ready_mode[channel];
    if (mode == ReadyMixed) begin
      if (ready_switch[channel] <= 0) begin
        ready_sub_mode[channel] = random_range(StreamDriver, ReadyAlways, ReadyBursty);
        ready_percent[channel] = random_range(StreamDriver, 20, 90);
        ready_switch[channel] = random_range(StreamDriver, 100, 600);
      end
      ready_switch[channel]--;
      mode = ready_sub_mode[channel];
    end
    case (mode)
      ReadyAlways: return 1'b1;
      ReadyRandom: return chance(StreamDriver, ready_percent[channel]);
      ReadyToggle: begin
        ready_level[channel] = !ready_level[channel];
        return ready_level[channel];
      end
      default: begin
        if (ready_run[channel] <= 0) begin
          ready_level[channel] = !ready_level[channel];
          if (ready_level[channel]) begin
            ready_run[channel] = random_range(StreamDriver, 1, 40);
          end else if (chance(StreamDriver, 15)) begin
            ready_run[channel] = random_range(StreamDriver, ready_long_low[channel] / 2, ready_long_low[channel]);
          end else begin
            ready_run[channel] = random_range(StreamDriver, 1, 6);
          end
        end
        ready_run[channel]--;
        return ready_level[channel];
      end
    endcase
  endfunction

  // L1 model state
  int           l1_mode = L1Fixed;
  int           l1_latency = 32;
  int           l1_max_delay = 120;
  int           l1_keep_percent = 70;
  int           l1_idle_percent = 15;
  bit           l1_busy[32];
  logic [33:0]  l1_req_line[32];
  int           l1_sent[32];
  longint       l1_due[32];
  int           l1_fifo_id[$];
  int           l1_fifo_line[$];
  longint       l1_fifo_due[$];
  bit           l1_offer = 1'b0;
  int           l1_offer_id = 0;
  int           l1_offer_line = 0;
  longint       l1_requests = 0;
  longint       l1_lines_sent = 0;
  bit           l1_hold = 1'b0;
  logic [511:0] l1_req_data[32][2];
  logic [511:0] l1_override[logic [33:0]];
  int           l1_line_requests[logic [33:0]];

  task automatic l1_forget();
    for (int i = 0; i < 32; i++) begin
      l1_busy[i] = 1'b0;
      l1_sent[i] = 0;
    end
    l1_fifo_id.delete();
    l1_fifo_line.delete();
    l1_fifo_due.delete();
    l1_offer = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_line_taken = 1'b0;
  endtask

  // Memory content as it is now. A request is answered with the content at the time it was taken.
  function automatic logic [511:0] l1_line_data(logic [33:0] line);
    if (l1_override.exists(line)) return l1_override[line];
    if (l1_index.exists(line)) return l1_data_mem[l1_index[line]];
    return '0;
  endfunction

  task automatic drive_l1();
    if (l1_line_taken) begin
      l1_line_taken = 1'b0;
      l1_sent[l1_offer_id]++;
      l1_lines_sent++;
      if (l1_sent[l1_offer_id] == 2) begin
        l1_busy[l1_offer_id] = 1'b0;
      end else begin
        l1_due[l1_offer_id] = cycle + random_range(StreamL1, 0, 3);
      end
      if (l1_mode == L1Fixed) begin
        void'(l1_fifo_id.pop_front());
        void'(l1_fifo_line.pop_front());
        void'(l1_fifo_due.pop_front());
      end
      l1_offer = 1'b0;
    end
    if (!rst_n || l1_hold) begin
      l1_offer = 1'b0;
    end else if (l1_mode == L1Fixed) begin
      l1_offer = l1_fifo_id.size() > 0 && l1_fifo_due[0] <= cycle;
      if (l1_offer) begin
        l1_offer_id = l1_fifo_id[0];
        l1_offer_line = l1_fifo_line[0];
      end
    end else if (!(l1_offer && chance(StreamL1, l1_keep_percent))) begin
      int ready_ids[$];
      l1_offer = 1'b0;
      if (!chance(StreamL1, l1_idle_percent)) begin
        for (int i = 0; i < 32; i++) begin
          if (l1_busy[i] && l1_sent[i] < 2 && l1_due[i] <= cycle) ready_ids.push_back(i);
        end
        if (ready_ids.size() > 0) begin
          l1_offer = 1'b1;
          l1_offer_id = ready_ids[random_range(StreamL1, 0, ready_ids.size() - 1)];
          l1_offer_line = l1_sent[l1_offer_id];
        end
      end
    end
    l1_rsp_valid = l1_offer;
    if (l1_offer) begin
      l1_rsp_id = 5'(l1_offer_id);
      l1_rsp_last = l1_offer_line[0];
      l1_rsp_data = l1_req_data[l1_offer_id][l1_offer_line];
    end else if (l1_mode == L1Random) begin
      l1_rsp_id = 5'(random32(StreamL1));
      l1_rsp_last = random32(StreamL1) % 2 == 0;
    end
  endtask

  // Pass-through stimulus
  int           node_percent = 50;
  bit           node_auto = 1'b1;
  logic         node_next_valid = 1'b0;
  logic [511:0] node_next_data = '0;
  bit           node_next_set = 1'b0;
  logic         node_hist_valid[3];
  logic [511:0] node_hist_data[3];
  longint       node_beats = 0;

  // Pass-through latency of each beat, matched by its data
  longint       node_sent_cycle[$];
  logic [511:0] node_sent_data[$];
  logic [511:0] node_last_data;
  bit           node_matched = 1'b0;
  longint       node_measured = 0;
  longint       node_latency_min = 0;
  longint       node_latency_max = 0;
  longint       node_lost = 0;
  longint       node_repeated = 0;
  longint       node_unmatched = 0;

  task automatic drive_node();
    if (node_next_set) begin
      node_in_valid = node_next_valid;
      node_in_data = node_next_data;
      node_next_set = 1'b0;
    end else if (node_auto) begin
      node_in_valid = chance(StreamNode, node_percent);
      if (node_in_valid || chance(StreamNode, 10)) node_in_data = random512(StreamNode);
    end else begin
      node_in_valid = 1'b0;
    end
  endtask

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge cfg_clk) last_cfg_rise = $realtime;

  always @(posedge clk) begin : clk_driver
    #(20ps);
    if (rst_entry_pending && rst_fall_time < last_clk_rise) begin
      rst_entry_edges++;
      if (rst_entry_edges == 3) begin
        rst_entry_pending = 1'b0;
        rst_entered = 1'b1;
        drop_all_hits();
      end
    end
    early_hit_ready = hit_ready;
    early_isect_valid = isect_valid;
    early_isect_data = isect_data;
    early_l1_req_valid = l1_req_valid;
    early_l1_req_addr = l1_req_addr;
    early_l1_req_id = l1_req_id;
    early_l1_rsp_ready = l1_rsp_ready;
    early_node_out_valid = node_out_valid;
    early_node_out_data = node_out_data;
    #(40ps);

    // Hit link
    if (hit_taken) begin
      hit_taken = 1'b0;
      void'(hit_queue.pop_front());
    end
    if (hit_queue.size() > 0 && !chance(StreamDriver, hit_gap_percent)) begin
      hit_valid = 1'b1;
      hit_data = hit_queue[0];
    end else begin
      hit_valid = 1'b0;
      if (hit_junk) begin
        for (int i = 0; i < 8; i++) hit_data[32*i+:32] = random32(StreamDriver);
      end
    end

    // Intersection and L1 request readies
    isect_ready = next_ready(0);
    if (isect_force_low || (cycle >= isect_low_from && cycle < isect_low_until)) isect_ready = 1'b0;
    l1_req_ready = next_ready(1);
    if (l1_req_force_low) l1_req_ready = 1'b0;

    drive_l1();
    drive_node();
  end

  task automatic check_known(input logic value, input string name);
    if ($isunknown(value)) fail($sformatf("%s is unknown", name));
  endtask

  always @(negedge clk) begin : clk_monitor
    bit in_reset;
    bit stable_cycle;
    in_reset = rst_entered || (rst_releasing && !bypass_reset && cycle < rst_release_cycle + 2);
    stable_cycle = reset_event_cycle != cycle;
    if (rst_releasing && cycle >= rst_release_cycle + 2) rst_releasing = 1'b0;

    if (checks_on) begin
      // Known control outputs
      check_known(hit_ready, "hit_ready");
      check_known(isect_valid, "isect_valid");
      check_known(l1_req_valid, "l1_req_valid");
      check_known(l1_rsp_ready, "l1_rsp_ready");
      if (isect_valid === 1'b1 && $isunknown(isect_data)) fail("isect_data unknown while isect_valid");
      if (l1_req_valid === 1'b1 && $isunknown({l1_req_addr, l1_req_id})) fail("L1 request unknown while valid");

      // Handshakes closed in reset and for two edges after it
      if (in_reset && (hit_ready !== 1'b0 || isect_valid !== 1'b0 || l1_req_valid !== 1'b0 || l1_rsp_ready !== 1'b0))
      begin
        fail($sformatf("handshake output high in reset or within two edges of its release (%b%b%b%b)", hit_ready,
                       isect_valid, l1_req_valid, l1_rsp_ready));
      end

      // Outputs come from registers, so nothing moves within a cycle
      if (stable_cycle) begin
        if (hit_ready !== early_hit_ready) fail("hit_ready changed within a cycle");
        if (isect_valid !== early_isect_valid || isect_data !== early_isect_data) begin
          fail("isect_valid or isect_data changed within a cycle");
        end
        if (l1_req_valid !== early_l1_req_valid || l1_req_addr !== early_l1_req_addr || l1_req_id !== early_l1_req_id)
        begin
          fail("L1 request changed within a cycle");
        end
        if (l1_rsp_ready !== early_l1_rsp_ready) fail("l1_rsp_ready changed within a cycle");
      end
      if (node_out_valid !== early_node_out_valid || (node_out_valid === 1'b1 && node_out_data !== early_node_out_data))
      begin
        fail("pass-through output changed within a cycle");
      end

      // Intersection link holds an untaken beat
      if (held_isect && rst_n && stable_cycle) begin
        if (isect_valid !== 1'b1 || isect_data !== held_isect_data) begin
          fail($sformatf("untaken row beat changed or withdrawn: was %s, now valid %b %s",
                         describe_beat(held_isect_data), isect_valid, describe_beat(isect_data)));
        end
      end
      held_isect = isect_valid === 1'b1 && isect_ready !== 1'b1;
      held_isect_data = isect_data;

      // L1 request holds until taken
      if (held_req && rst_n && stable_cycle) begin
        if (l1_req_valid !== 1'b1 || l1_req_addr !== held_req_addr || l1_req_id !== held_req_id) begin
          fail($sformatf("untaken L1 request changed or withdrawn: was id %0d line %h, now valid %b id %0d line %h",
                         held_req_id, held_req_addr, l1_req_valid, l1_req_id, l1_req_addr));
        end
      end
      held_req = l1_req_valid === 1'b1 && l1_req_ready !== 1'b1;
      held_req_addr = l1_req_addr;
      held_req_id = l1_req_id;

      // Transfers at the coming edge
      if (hit_valid && hit_ready === 1'b1) accept_hit();
      if (isect_valid === 1'b1 && isect_ready) begin
        count_row(isect_data);
        check_beat(isect_data, cycle + 1);
      end
      if (l1_rsp_valid && l1_rsp_ready === 1'b1) l1_line_taken = 1'b1;
      if (l1_req_valid === 1'b1 && l1_req_ready) accept_l1_request();

      // Ready lows of the stalls run
      if (stall_window) begin
        stall_cycles++;
        if (!isect_ready) isect_ready_low++;
        if (!l1_req_ready) l1_req_ready_low++;
      end

      // Progress watchdog
      if (outstanding == 0 && hit_queue.size() == 0) last_progress = cycle;
      if ((outstanding > 0 || hit_queue.size() > 0) && cycle - last_progress > 5000 && !finishing) begin
        stop_run($sformatf("no hit accepted and no row returned for 5000 cycles: %0d hits outstanding, %0d waiting",
                           outstanding, hit_queue.size()));
      end
      if (cycle > watchdog_cycles && !finishing) stop_run("watchdog: run too long");
    end else begin
      held_isect = 1'b0;
      held_req = 1'b0;
    end
    check_node();
  end

  // Outputs leave registers, also on the way into reset, so they only ever move at a rising edge of their clock.
  // With test_mode high the resets act directly and are exempt.
  always @(hit_ready or isect_valid or l1_req_valid or l1_rsp_ready or isect_data or l1_req_addr or l1_req_id or
           node_out_valid) begin : clk_output_timing
    if (checks_on && !test_mode && !finishing && $realtime - last_clk_rise > 0.001) begin
      fail({$sformatf("a clk-domain output moved %0d ps after the rising edge",
                      longint'(($realtime - last_clk_rise) * 1000.0)),
            $sformatf(" (hit_ready %b isect_valid %b l1_req_valid %b l1_rsp_ready %b, rst_n %b)", hit_ready,
                      isect_valid, l1_req_valid, l1_rsp_ready, rst_n)});
    end
  end

  always @(reg_ack) begin : cfg_output_timing
    if (cfg_checks_on && !test_mode && !finishing && $realtime - last_cfg_rise > 0.001) begin
      fail($sformatf("reg_ack moved to %b %0d ps after the rising edge of cfg_clk (cfg_rst_n %b)", reg_ack,
                     longint'(($realtime - last_cfg_rise) * 1000.0), cfg_rst_n));
    end
  end

  task automatic accept_hit();
    int tag;
    tag = int'(hit_data[255:240]);
    hit_taken = 1'b1;
    hits_accepted++;
    last_progress = cycle;
    if (tag_state[tag] != TagQueued) begin
      fail($sformatf("bench error: accepted tag %04h in state %0d", tag, tag_state[tag]));
      return;
    end
    tag_state[tag] = TagOutstanding;
    tag_accept[tag] = cycle + 1;
    outstanding++;
    tag_expected[tag] = 1'b1;
    tag_beats[tag] = 0;
    rows_expected++;
    if (!rst_n) window_hits++;
    if (cached_measure) begin
      if (!cached_started) begin
        cached_started = 1'b1;
        cached_window_start = cycle + 1;
      end
      if (cycle + 1 < cached_window_start + cached_window_length) cached_window_hits++;
    end
    if (freeze_armed) begin
      freeze_armed = 1'b0;
      isect_low_from = cycle + 1 + freeze_offset;
      isect_low_until = isect_low_from + freeze_length;
    end
  endtask

  task automatic accept_l1_request();
    int id;
    logic [33:0] line;
    id = int'(l1_req_id);
    line = l1_req_addr;
    l1_requests++;
    if (!rst_n) begin
      // Taken between rst_n falling and the clk domain entering reset: L1 is reset with rst_n and forgets it
      return;
    end
    if (l1_line_requests.exists(line)) l1_line_requests[line]++;
    else l1_line_requests[line] = 1;
    if (l1_line_taken && l1_offer_id == id && l1_sent[id] == 1) begin
      // Its last line leaves at this same edge
      l1_sent[id] = 2;
      l1_busy[id] = 1'b0;
      l1_lines_sent++;
      l1_line_taken = 1'b0;
      l1_offer = 1'b0;
      if (l1_mode == L1Fixed) begin
        void'(l1_fifo_id.pop_front());
        void'(l1_fifo_line.pop_front());
        void'(l1_fifo_due.pop_front());
      end
    end
    if (l1_busy[id]) begin
      fail($sformatf("L1 id %0d reused while its request (line %h) is outstanding", id, l1_req_line[id]));
      return;
    end
    if (loose_lines.exists(line)) begin
      // Fetched with the reset BLOCK_BASE, once for each depth and edge levels that its hits reach
    end else if (line[0] !== 1'b0 || !l1_index.exists(line) || !l1_index.exists(line + 34'd1)) begin
      fail($sformatf("L1 request for line %h (id %0d), which holds no compressed block", line, id));
    end
    l1_busy[id] = 1'b1;
    l1_req_line[id] = line;
    l1_req_data[id][0] = l1_line_data(line);
    l1_req_data[id][1] = l1_line_data(line + 34'd1);
    l1_sent[id] = 0;
    l1_due[id] = cycle + 1 + random_range(StreamL1, 1, l1_max_delay);
    if (l1_mode == L1Fixed) begin
      l1_fifo_id.push_back(id);
      l1_fifo_line.push_back(0);
      l1_fifo_due.push_back(cycle + 1 + l1_latency);
      l1_fifo_id.push_back(id);
      l1_fifo_line.push_back(1);
      l1_fifo_due.push_back(cycle + 2 + l1_latency);
    end
  endtask

  // Pass-through: output of each cycle against the input two cycles before
  task automatic check_node();
    if (cycle >= 3) begin
      if ($isunknown(node_out_valid)) begin
        fail("node_out_valid unknown");
      end else if (node_out_valid !== node_hist_valid[1]) begin
        fail($sformatf("node_out_valid %b, node_in_valid two cycles before %b", node_out_valid,
                       node_hist_valid[1]));
      end else if (node_out_valid && node_out_data !== node_hist_data[1]) begin
        fail($sformatf("node_out_data differs from node_in_data two cycles before (bits %h)",
                       node_out_data ^ node_hist_data[1]));
      end
      if (node_out_valid) node_beats++;
      if (node_out_valid === 1'b1) measure_node_beat();
    end
    node_hist_valid[1] = node_hist_valid[0];
    node_hist_data[1] = node_hist_data[0];
    node_hist_valid[0] = node_in_valid;
    node_hist_data[0] = node_in_data;

    // A beat that has not come out within 16 cycles is lost
    while (node_sent_cycle.size() > 0 && node_sent_cycle[0] < cycle - 16) begin
      node_lost++;
      void'(node_sent_cycle.pop_front());
      void'(node_sent_data.pop_front());
    end
    if (node_in_valid === 1'b1) begin
      node_sent_cycle.push_back(cycle);
      node_sent_data.push_back(node_in_data);
    end
  endtask

  // Takes the oldest waiting input beat with the same data. The beats that it passes over are lost, and an output
  // beat that matches none is a repeat of the previous one or unmatched.
  task automatic measure_node_beat();
    int match;
    longint latency;
    match = -1;
    for (int i = 0; i < node_sent_data.size() && match < 0; i++) begin
      if (node_sent_data[i] === node_out_data) match = i;
    end
    if (match < 0) begin
      if (node_matched && node_out_data === node_last_data) begin
        node_repeated++;
      end else begin
        node_unmatched++;
      end
      return;
    end
    node_lost += match;
    for (int i = 0; i < match; i++) begin
      void'(node_sent_cycle.pop_front());
      void'(node_sent_data.pop_front());
    end
    latency = cycle - node_sent_cycle[0];
    if (node_measured == 0 || latency < node_latency_min) node_latency_min = latency;
    if (node_measured == 0 || latency > node_latency_max) node_latency_max = latency;
    node_measured++;
    node_matched = 1'b1;
    node_last_data = node_out_data;
    void'(node_sent_cycle.pop_front());
    void'(node_sent_data.pop_front());
  endtask

  // Count lines of the stalls and pass-through runs. They leave out the word that sign-off reads as a figure.
  task automatic print_counts();
    if (test_name == "stalls") begin
      $display("STALLS rows_expected %0d rows_received %0d rows_lost %0d rows_duplicated %0d", rows_expected,
               rows_received, count_lost_rows(), rows_duplicated);
      $display("STALLS cycles %0d isect_ready_low %0d (%0.1f%%) l1_req_ready_low %0d (%0.1f%%)", stall_cycles,
               isect_ready_low, percent(isect_ready_low, stall_cycles), l1_req_ready_low,
               percent(l1_req_ready_low, stall_cycles));
    end
    if (test_name == "passthrough") begin
      $display("PASSTHROUGH beats %0d latency_min %0d latency_max %0d", node_measured, node_latency_min,
               node_latency_max);
    end
  endtask

  function automatic real percent(longint part, longint whole);
    if (whole == 0) return 0.0;
    return 100.0 * real'(part) / real'(whole);
  endfunction

  // Counts against their expectation, in every run
  task automatic check_counts();
    longint lost;
    lost = count_lost_rows();
    if (lost != 0 || rows_duplicated != 0 || rows_received != rows_expected) begin
      fail($sformatf("rows: %0d expected, %0d received at the port, %0d lost, %0d duplicated", rows_expected,
                     rows_received, lost, rows_duplicated));
    end
    if (node_lost != 0 || node_repeated != 0 || node_unmatched != 0) begin
      fail($sformatf("pass-through: %0d beats lost, %0d repeated, %0d matching no input beat", node_lost,
                     node_repeated, node_unmatched));
    end
    if (node_measured > 0 && (node_latency_min != 2 || node_latency_max != 2)) begin
      fail($sformatf("pass-through latency from %0d to %0d cycles, not exactly 2", node_latency_min,
                     node_latency_max));
    end
    if (test_name == "passthrough" && node_measured == 0) fail("no pass-through beat measured");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Register port requester (cfg_clk)

  bit          reg_job_pending = 1'b0;
  bit          reg_job_done = 1'b0;
  bit          reg_job_aborted = 1'b0;
  bit          reg_job_write = 1'b0;
  realtime     reg_job_ack_time = -1;
  realtime     reg_job_req_fall_time = -1;
  bit          reg_job_ack_dropped = 1'b0;
  int          reg_hold_cycles = 0;
  int          reg_hold_left = 0;
  logic [3:0]  reg_job_addr = '0;
  logic [31:0] reg_job_data = '0;
  logic [31:0] reg_job_rdata = '0;
  int          reg_state = 0;
  int          reg_wait = 0;
  bit          reg_port_busy = 1'b0;
  bit          reg_job_active = 1'b0;
  bit          reg_idle_junk = 1'b0;
  bit          cfg_prev_ack = 1'b0;
  bit          cfg_prev_req = 1'b0;
  bit          cfg_reset_seen = 1'b0;
  longint      reg_accesses = 0;
  int          reg_ack_rises = 0;
  realtime     reg_ack_rise_time = -1;

  always @(posedge reg_ack) begin
    reg_ack_rises++;
    reg_ack_rise_time = $realtime;
  end

  always @(posedge cfg_clk) begin : cfg_driver
    if (cfg_entry_pending && cfg_fall_time < $realtime) begin
      cfg_entry_edges++;
      if (cfg_entry_edges == 3) begin
        cfg_entry_pending = 1'b0;
        cfg_entered = 1'b1;
      end
    end
    #(200ps);
    if (!cfg_rst_n) begin
      reg_req = 1'b0;
      reg_state = 0;
    end else begin
      case (reg_state)
        0: begin
          if (reg_job_pending) begin
            reg_job_pending = 1'b0;
            reg_write = reg_job_write;
            reg_addr = reg_job_addr;
            reg_wdata = reg_job_data;
            reg_req = 1'b1;
            reg_state = 1;
            reg_wait = 0;
          end else if (reg_idle_junk) begin
            reg_write = random32(StreamConfig) % 2 == 0;
            reg_addr = 4'(random32(StreamConfig));
            reg_wdata = random32(StreamConfig);
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            reg_job_ack_time = last_cfg_rise;
            reg_job_rdata = reg_rdata;
            if (!reg_job_write && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is high");
            reg_hold_left = reg_hold_cycles;
            if (reg_hold_left == 0) begin
              reg_req = 1'b0;
              reg_job_req_fall_time = $realtime;
            end
            reg_state = 2;
            reg_wait = 0;
          end else if (++reg_wait > 3000) begin
            fail($sformatf("no reg_ack for an access to address %0h", reg_addr));
            reg_req = 1'b0;
            reg_state = 2;
            reg_wait = 0;
          end
        end
        default: begin
          // A requester may keep reg_req high for a while after the acknowledge
          if (reg_req) begin
            if (reg_ack !== 1'b1) reg_job_ack_dropped = 1'b1;
            if (--reg_hold_left <= 0) begin
              reg_req = 1'b0;
              reg_job_req_fall_time = $realtime;
            end
          end else if (reg_ack === 1'b0) begin
            reg_state = 0;
            reg_accesses++;
            reg_job_done = 1'b1;
          end else if (++reg_wait > 3000) begin
            fail("reg_ack stays high after reg_req fell");
            reg_state = 0;
            reg_job_done = 1'b1;
          end
        end
      endcase
    end
  end

  always @(negedge cfg_clk) begin : cfg_monitor
    if (cfg_checks_on) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else begin
        if (!cfg_rst_n && reg_ack && cfg_entered) fail("reg_ack high while the cfg_clk domain is in reset");
        if (reg_ack && !cfg_prev_ack && !cfg_prev_req && cfg_rst_n && !cfg_entry_pending) begin
          fail("reg_ack rose without a request");
        end
        // Only after the rst_n release, in test mode too. A rise at the instant of the fall counts as before it.
        if (reg_ack && !cfg_prev_ack && time_ps(reg_ack_rise_time) > time_ps(rst_fall_time) &&
            (!rst_n || reg_ack_rise_time <= rst_release_time)) begin
          fail($sformatf("reg_ack rose at %0d ps, %0d ps after rst_n fell and before its release (test_mode %b)",
                         time_ps(reg_ack_rise_time), time_ps(reg_ack_rise_time) - time_ps(rst_fall_time),
                         test_mode));
        end
        if (!reg_ack && cfg_prev_ack && cfg_prev_req && cfg_rst_n && !cfg_reset_seen) begin
          fail("reg_ack fell while reg_req was still high");
        end
        if (reg_ack && reg_state == 2 && !reg_job_write && reg_rdata !== reg_job_rdata) begin
          fail($sformatf("reg_rdata changed while reg_ack is high: %h then %h", reg_job_rdata, reg_rdata));
        end
      end
    end
    cfg_prev_ack = reg_ack === 1'b1;
    cfg_prev_req = reg_req;
    cfg_reset_seen = 1'b0;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Program steps

  task automatic step();
    @(posedge clk);
    #(100ps);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // The port lock keeps a scenario write and other register traffic apart
  task automatic reg_lock();
    while (reg_port_busy) step();
    reg_port_busy = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_access_raw(input bit write, input logic [3:0] addr, input logic [31:0] data,
                                output logic [31:0] rdata, output bit aborted);
    reg_job_write = write;
    reg_job_addr = addr;
    reg_job_data = data;
    reg_job_done = 1'b0;
    reg_job_aborted = 1'b0;
    reg_job_ack_time = -1;
    reg_job_req_fall_time = -1;
    reg_job_ack_dropped = 1'b0;
    reg_job_active = 1'b1;
    reg_job_pending = 1'b1;
    wait (reg_job_done);
    reg_job_active = 1'b0;
    rdata = reg_job_rdata;
    aborted = reg_job_aborted;
  endtask

  task automatic reg_access(input bit write, input logic [3:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    reg_lock();
    reg_access_raw(write, addr, data, rdata, aborted);
    reg_unlock();
  endtask

  task automatic reg_write_checked(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit aborted;
    reg_access(1'b1, addr, data, rdata, aborted);
    if (aborted) fail($sformatf("write of %h to address %0h was cut short", data, addr));
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] rdata);
    bit aborted;
    reg_access(1'b0, addr, '0, rdata, aborted);
    if (aborted) fail($sformatf("read of address %0h was cut short", addr));
  endtask

  task automatic expect_register(input logic [3:0] addr, input logic [31:0] expected, input string context_text);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: register %0h reads %h, expected %h", context_text, addr, rdata, expected));
    end
  endtask

  function automatic logic [31:0] register_value(logic [3:0] addr);
    case (addr)
      4'h0: return {16'h4B4C, 8'h00, lanes};
      4'h1: return {28'd0, 4'(bias_now)};
      4'h2: return base_now;
      default: return '0;
    endcase
  endfunction

  // Settings after a write, as the model sees them
  task automatic note_write(input logic [3:0] addr, input logic [31:0] data);
    case (addr)
      4'h1: bias_now = signed_bias(data[3:0]);
      4'h2: base_now = data;
      4'h3: et_clear();
      default: ;
    endcase
    writes_since_hit++;
  endtask

  // rst_n drops every hit inside, and the L1 side forgets its requests with it
  task automatic rst_assert();
    rst_n = 1'b0;
    rst_falls++;
    rst_fall_time = $realtime;
    loose_lines.delete();
    l1_forget();
    et_clear();
    bias_now = 0;
    base_now = '0;
    last_hit_valid = 1'b0;
    if (test_mode) begin
      // Synchronizers bypassed: the reset acts at once
      reset_event_cycle = cycle;
      rst_entered = 1'b1;
      drop_all_hits();
      #(10ps);
      if (checks_on && (hit_ready !== 1'b0 || isect_valid !== 1'b0 || l1_req_valid !== 1'b0 ||
                        l1_rsp_ready !== 1'b0)) begin
        fail("handshake outputs not low at once when rst_n fell in test mode");
      end
    end else begin
      rst_entry_edges = 0;
      rst_entry_pending = 1'b1;
    end
  endtask

  task automatic rst_release();
    rst_n = 1'b1;
    if (rst_entry_pending) begin
      rst_entry_pending = 1'b0;
      drop_all_hits();
    end
    rst_entered = 1'b0;
    rst_release_cycle = cycle;
    rst_releasing = 1'b1;
    rst_release_time = $realtime;
    if (time_ps(rst_release_time) - time_ps(rst_fall_time) < longint'(RstMinCycles) * clk_period_ps) begin
      fail($sformatf("bench error: rst_n low for %0d ps, less than %0d clk cycles",
                     time_ps(rst_release_time) - time_ps(rst_fall_time), RstMinCycles));
    end
  endtask

  // rst_n low for at least the given number of clk periods and less than one more, falling and rising at random
  // points between two clk edges. The fall also keeps clear of cfg_clk edges, where the order of rst_n and a
  // rising reg_ack would be the simulator's choice.
  task automatic rst_pulse(input int length);
    int release_delay;
    if (!test_mode) #(random_range(StreamProgram, 0, clk_period_ps - 200) * 1ps);
    while (near_clock_edge()) #(20ps);
    rst_assert();
    steps(length);
    release_delay = test_mode ? 0 : random_range(StreamProgram, 0, clk_period_ps - 200);
    // A release point earlier in its cycle than the fall point moves one cycle on
    if (time_ps($realtime) + release_delay - time_ps(rst_fall_time) < longint'(length) * clk_period_ps) step();
    #(release_delay * 1ps);
    rst_release();
  endtask

  // Reset of the cfg_clk domain, held for the given number of cfg_clk periods and released away from an edge
  task automatic cfg_rst_assert();
    cfg_rst_n = 1'b0;
    cfg_reset_seen = 1'b1;
    cfg_fall_time = $realtime;
    cfg_entry_edges = 0;
    cfg_entry_pending = !test_mode;
    cfg_entered = test_mode;
    reg_req = 1'b0;
    reg_state = 0;
    if (reg_job_active && !reg_job_done) begin
      reg_job_pending = 1'b0;
      reg_job_aborted = 1'b1;
      reg_job_done = 1'b1;
    end
    if (test_mode) begin
      #(10ps);
      if (cfg_checks_on && reg_ack !== 1'b0) fail("reg_ack not low at once when cfg_rst_n fell in test mode");
    end
  endtask

  task automatic cfg_rst_release_after(input int periods);
    longint phase;
    #((periods * cfg_period_ps) * 1ps);
    phase = (longint'($realtime * 1000.0) - cfg_offset_ps) % cfg_period_ps;
    if (phase < 40 || phase > cfg_period_ps - 40 || (phase > cfg_high_ps - 40 && phase < cfg_high_ps + 40)) begin
      #(90ps);
    end
    cfg_rst_n = 1'b1;
    cfg_entry_pending = 1'b0;
    cfg_entered = 1'b0;
    if (time_ps($realtime) - time_ps(cfg_fall_time) < longint'(CfgRstMinCycles) * cfg_period_ps) begin
      fail($sformatf("bench error: cfg_rst_n low for %0d ps, less than %0d cfg_clk cycles",
                     time_ps($realtime) - time_ps(cfg_fall_time), CfgRstMinCycles));
    end
  endtask

  task automatic wait_hits_accepted();
    longint start;
    start = cycle;
    while (hit_queue.size() > 0) begin
      step();
      if (cycle - start > 50000) begin
        fail("hits not accepted for 50000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    while (hit_queue.size() > 0 || outstanding > 0) begin
      step();
      if (cycle - start > 100000) begin
        fail($sformatf("rows still missing after 100000 cycles: %0d outstanding", outstanding));
        return;
      end
    end
  endtask

  // Sends one scenario hit
  task automatic push_hit(input int index);
    logic [255:0] record;
    logic [511:0] expected;
    int tag;
    int found;
    bit repeatable;
    logic [19:0] subtri;
    record = cmd_mem[index][255:0];
    expected = exp_mem[cmd_hit_index[index]];
    while (hit_queue.size() >= hit_queue_limit) step();
    if (play_stop) return;
    tag = allocate_tag();
    if (tag < 0) begin
      fail("bench error: no free tag");
      return;
    end
    record[255:240] = 16'(tag);
    expected[15:0] = 16'(tag);
    tag_exp[tag] = expected;
    tag_state[tag] = TagQueued;
    tag_cmd[tag] = index;
    tag_scenario[tag] = 8'(scenario_id);
    tag_probe[tag] = 1'b0;
    tag_loose[tag] = 1'b0;
    tag_row_check[tag] = scenario_id >= ScenarioRows;
    tag_uv[tag] = record[159:128];
    hit_queue.push_back(record);

    // A repeat of this hit gives the same row while no entry that it reads changes
    subtri = record[179:160];
    found = et_find(int'(subtri));
    repeatable = record[199:180] != subtri && record[219:200] != subtri && record[239:220] != subtri;
    if (found < 0 && et_used[et_next]) begin
      if (et_subtri[et_next] == int'(record[199:180]) || et_subtri[et_next] == int'(record[219:200]) ||
          et_subtri[et_next] == int'(record[239:220])) begin
        repeatable = 1'b0;
      end
    end
    if (found < 0) begin
      et_subtri[et_next] = int'(subtri);
      et_used[et_next] = 1'b1;
      et_next = (et_next + 1) % 32;
    end
    last_hit = record;
    last_exp = expected;
    last_hit_cmd = index;
    last_hit_bias = bias_now;
    last_hit_valid = 1'b1;
    last_hit_repeatable = repeatable;
    writes_since_hit = 0;
  endtask

  // Sends the last scenario hit again under a new tag
  task automatic push_repeat();
    logic [255:0] record;
    logic [511:0] expected;
    int tag;
    record = last_hit;
    expected = last_exp;
    while (hit_queue.size() >= hit_queue_limit) step();
    tag = allocate_tag();
    record[255:240] = 16'(tag);
    expected[15:0] = 16'(tag);
    tag_exp[tag] = expected;
    tag_state[tag] = TagQueued;
    tag_cmd[tag] = last_hit_cmd;
    tag_scenario[tag] = 8'(scenario_id);
    tag_probe[tag] = 1'b0;
    tag_loose[tag] = 1'b0;
    tag_row_check[tag] = scenario_id >= ScenarioRows;
    tag_uv[tag] = record[159:128];
    hit_queue.push_back(record);
  endtask

  // Sends a scenario hit while the settings are still at their reset values. Its block comes from the line
  // that BLOCK_BASE 0 gives, so only the beat's header is known.
  task automatic push_loose(input int index);
    logic [255:0] record;
    logic [511:0] expected;
    int tag;
    record = cmd_mem[index][255:0];
    expected = exp_mem[cmd_hit_index[index]];
    tag = allocate_tag();
    record[255:240] = 16'(tag);
    expected[15:0] = 16'(tag);
    tag_exp[tag] = expected;
    tag_state[tag] = TagQueued;
    tag_cmd[tag] = index;
    tag_scenario[tag] = 8'(scenario_id);
    tag_probe[tag] = 1'b0;
    tag_loose[tag] = 1'b1;
    tag_row_check[tag] = 1'b0;
    loose_lines[{13'd0, record[179:160], 1'b0}] = 1'b1;
    hit_queue.push_back(record);
  endtask

  task automatic quiesce();
    wait_idle();
    steps(20);
  endtask

  // A write with no hit accepted between reg_req rising and reg_ack rising, so the model's order is exact
  task automatic scenario_write(input int index);
    logic [3:0] addr;
    logic [31:0] data;
    addr = cmd_mem[index][3:0];
    data = cmd_mem[index][63:32];
    wait_hits_accepted();
    reg_write_checked(addr, data);
    note_write(addr, data);
  endtask

  // Whether repeats of the last hit give the same row whichever value they see
  function automatic bit overlap_safe(logic [3:0] addr, logic [31:0] data);
    int depth;
    int next_bias;
    if (!last_hit_valid || !last_hit_repeatable || writes_since_hit != 0) return 1'b0;
    depth = int'(last_exp[38:36]);
    case (addr)
      4'h1: begin
        next_bias = signed_bias(data[3:0]);
        return (depth == 5 && next_bias >= last_hit_bias) || (depth == 0 && next_bias <= last_hit_bias);
      end
      // A repeat accepted after a BLOCK_BASE write may be fetched from the new base, since the tags do not hold it
      4'h2: return 1'b0;
      4'h3: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  int window_variant = WindowPlain;
  int window_turn = 0;
  longint windows_done[4] = '{0, 0, 0, 0};

  // A run of register writes between two quiesces, played in one of the variants. In the freeze and hold
  // variants the leading quiesce is skipped, so rows of earlier hits are still inside when the writes arrive.
  task automatic register_window(input int first, input int last);
    int variant;
    variant = window_variant;
    if (variant == WindowRotate) begin
      variant = window_turn % 4;
      window_turn++;
    end
    if (variant == WindowOverlap && !overlap_safe(cmd_mem[first][3:0], cmd_mem[first][63:32])) begin
      variant = WindowPlain;
    end
    windows_done[variant]++;
    $display("INFO register window at command %0d: %s", first,
             variant == WindowPlain ? "plain" : variant == WindowFreeze ? "in a freeze" :
             variant == WindowHold ? "in a hold" : "overlapping hits");
    case (variant)
      WindowFreeze, WindowHold: begin
        wait_hits_accepted();
        if (variant == WindowFreeze) isect_force_low = 1'b1;
        else l1_req_force_low = 1'b1;
        fork
          begin
            steps(variant == WindowFreeze ? 150 : 300);
            isect_force_low = 1'b0;
            l1_req_force_low = 1'b0;
          end
          begin
            steps(12);
            for (int i = first; i < last; i++) scenario_write(i);
          end
        join
      end
      WindowOverlap: begin
        quiesce();
        fork
          begin
            logic [3:0] addr;
            logic [31:0] data;
            addr = cmd_mem[first][3:0];
            data = cmd_mem[first][63:32];
            reg_write_checked(addr, data);
            note_write(addr, data);
            writes_since_hit = 1;
          end
          begin
            // Repeats before, during and after the access
            for (int i = 0; i < 80 && writes_since_hit == 0; i++) begin
              push_repeat();
              step();
            end
          end
        join
        for (int i = first + 1; i < last; i++) scenario_write(i);
      end
      default: begin
        quiesce();
        for (int i = first; i < last; i++) scenario_write(i);
      end
    endcase
  endtask

  // Plays commands first..last-1 of the loaded scenario
  task automatic play(input int first, input int last);
    int i;
    i = first;
    while (i < last && !finishing && !play_stop) begin
      case (cmd_mem[i][271:264])
        8'h00: begin
          push_hit(i);
          i++;
        end
        8'h01: begin
          scenario_write(i);
          i++;
        end
        8'h02: begin
          if (i + 1 < last && cmd_mem[i+1][271:264] == 8'h01) begin
            int j;
            j = i + 1;
            while (j < last && cmd_mem[j][271:264] == 8'h01) j++;
            register_window(i + 1, j);
            i = j;
          end else begin
            quiesce();
            i++;
          end
        end
        default: begin
          fail($sformatf("unknown command kind %h at %0d", cmd_mem[i][271:264], i));
          i++;
        end
      endcase
    end
  endtask

  // Loads a scenario and plays it from its start
  task automatic play_scenario(input int id);
    load_scenario(id);
    play(0, cmd_count);
  endtask

  task automatic reset_traffic_modes();
    ready_mode[0] = ReadyAlways;
    ready_mode[1] = ReadyAlways;
    hit_gap_percent = 0;
    hit_junk = 1'b0;
    l1_mode = L1Fixed;
    l1_latency = 32;
    isect_force_low = 1'b0;
    l1_req_force_low = 1'b0;
    isect_low_from = -1;
    isect_low_until = -1;
    window_variant = WindowPlain;
  endtask

  task automatic initial_reset();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(10ps);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_fall_time = $realtime;
    cfg_fall_time = $realtime;
    reset_event_cycle = cycle;
    // Outputs are judged only once the reset has acted on them, three edges after the fall
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    #(100ps);
    rst_entered = 1'b1;
    checks_on = 1'b1;
    reset_event_cycle = cycle;

    // The same for reg_ack, in cfg_clk edges. The two releases follow each other without a fork, since the
    // coverage build of the simulator loses the join of a fork in this part of the program.
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #(300ps);
    cfg_entered = 1'b1;
    cfg_checks_on = 1'b1;
    if (reg_ack !== 1'b0) fail("reg_ack not low in cfg_rst_n");
    step();
    while (cycle < 20) step();
    rst_release();
    cfg_rst_release_after(8);
    steps(4);
  endtask

  task automatic finish_run();
    wait_idle();
    steps(60);
    for (int i = 0; i < TagCount; i++) begin
      if (tag_state[i] == TagOutstanding) begin
        fail($sformatf("row lost: %s command %0d tag %04h", scenario_names[tag_scenario[i]], tag_cmd[i], i));
      end
    end
    $display("INFO %0d hits accepted, %0d beats checked, %0d L1 requests, %0d L1 lines, %0d register accesses",
             hits_accepted, beats_received, l1_requests, l1_lines_sent, reg_accesses);
    $display("INFO %0d pass-through beats checked", node_beats);
    $display("INFO largest acceptance-to-beat latency %0d cycles, %0d cycles simulated", max_latency, cycle);
    check_counts();
    print_counts();
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench failed");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  // Register accesses that change no setting, safe with hits in flight
  task automatic neutral_register_traffic(input int turn);
    logic [31:0] rdata;
    bit aborted;
    reg_lock();
    reg_access_raw(1'b0, 4'h1, '0, rdata, aborted);
    if (rdata !== register_value(4'h1)) fail($sformatf("LOD_BIAS reads %h under traffic, expected %h", rdata,
                                                       register_value(4'h1)));
    reg_access_raw(1'b0, 4'h2, '0, rdata, aborted);
    if (rdata !== register_value(4'h2)) fail($sformatf("BLOCK_BASE reads %h under traffic, expected %h", rdata,
                                                       register_value(4'h2)));
    reg_access_raw(1'b1, 4'h1, register_value(4'h1) | (turn % 2 == 0 ? 32'hFFFF_FFF0 : 32'h0), rdata, aborted);
    reg_access_raw(1'b1, 4'h2, register_value(4'h2), rdata, aborted);
    reg_access_raw(1'b1, 4'(4 + turn % 12), 32'h5A5A_5A5A, rdata, aborted);
    reg_access_raw(1'b1, 4'h0, 32'hFFFF_FFFF, rdata, aborted);
    reg_access_raw(1'b0, 4'h0, '0, rdata, aborted);
    if (rdata !== register_value(4'h0)) fail($sformatf("ID reads %h under traffic", rdata));
    reg_unlock();
    steps(random_range(StreamProgram, 0, 30));
  endtask

  // Sustained workload and the figures
  task automatic run_workload();
    logic [31:0] id;
    int first_cached;
    int probes;
    int node_latency;
    int index;
    longint span;
    int rows;

    reg_read(4'h0, id);
    lanes = id[7:0];
    if (id[31:16] !== 16'h4B4C || id[15:8] !== 8'h00) fail($sformatf("ID register reads %h", id));
    $display("FIGURE lanes %0d", id[7:0]);

    // Pass-through latency from isolated beats
    node_auto = 1'b0;
    steps(4);
    node_latency = 0;
    for (int beat = 0; beat < 4; beat++) begin
      logic [511:0] marker;
      longint sent;
      int seen_at;
      marker = random512(StreamProgram);
      node_next_valid = 1'b1;
      node_next_data = marker;
      node_next_set = 1'b1;
      step();
      sent = cycle;
      seen_at = -1;
      for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
        @(negedge clk);
        if (node_out_valid === 1'b1 && node_out_data === marker && seen_at < 0) seen_at = int'(cycle - sent);
        #(100ps);
      end
      if (seen_at < 0) fail("pass-through beat not seen within 8 cycles");
      if (seen_at > node_latency) node_latency = seen_at;
      step();
    end
    $display("FIGURE node_latency_cycles %0d", node_latency);
    node_auto = 1'b1;

    // Cached scenario: warm-up, single hits for the latency, then back to back
    load_scenario(0);
    play(0, last_quiesce + 1);
    first_cached = last_quiesce + 1;
    probes = 0;
    index = first_cached;
    while (probes < 24 && index < cmd_count) begin
      if (cmd_mem[index][271:264] == 8'h00) begin
        int tag;
        push_hit(index);
        tag = int'(hit_queue[hit_queue.size()-1][255:240]);
        tag_probe[tag] = 1'b1;
        wait_idle();
        steps(6);
        probes++;
      end else begin
        play(index, index + 1);
      end
      index++;
    end
    $display("FIGURE hit_latency_cycles %0d", probe_max_latency);
    if (probe_returned == 0) fail("no cached hit returned for the latency figure");
    if (probe_max_latency > 18) begin
      fail($sformatf("a cached hit alone took %0d cycles, more than the 18 of the specification", probe_max_latency));
    end

    cached_window_length = 2000;
    cached_measure = 1'b1;
    hit_queue_limit = 4;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    play(index, cmd_count);
    wait_idle();
    cached_measure = 1'b0;
    hit_queue_limit = 2;
    span = cycle - cached_window_start;
    if (span < cached_window_length) begin
      fail($sformatf("cached stream covered only %0d cycles of the 2000-cycle window", span));
      cached_window_length = int'(span);
    end
    $display("FIGURE cached_hits_per_cycle %0.3f", real'(cached_window_hits) / real'(cached_window_length));

    // Miss scenario: L1 returns one line a cycle after a fixed latency
    l1_mode = L1Fixed;
    l1_latency = 40;
    miss_seen.delete();
    miss_done_cycle.delete();
    miss_measure = 1'b1;
    play_scenario(1);
    wait_idle();
    miss_measure = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    rows = miss_done_cycle.size();
    if (rows < 20) begin
      fail($sformatf("only %0d depth-5 lattices finished in the miss scenario", rows));
      $display("FIGURE miss_vertices_per_cycle 0");
    end else begin
      int first_row;
      int last_row;
      first_row = rows / 5;
      last_row = rows - rows / 5;
      span = miss_done_cycle[last_row] - miss_done_cycle[first_row];
      if (span <= 0) span = 1;
      $display("INFO miss window: lattices %0d to %0d of %0d, %0d cycles", first_row, last_row, rows, span);
      for (int part = 0; part < 4; part++) begin
        int from;
        int to;
        from = part * (rows - 1) / 4;
        to = (part + 1) * (rows - 1) / 4;
        $display("INFO miss lattices %0d to %0d: %0.2f microvertices per cycle", from, to,
                 real'(LatticeSize5 * (to - from)) / real'(miss_done_cycle[to] - miss_done_cycle[from]));
      end
      $display("FIGURE miss_vertices_per_cycle %0.2f",
               real'(LatticeSize5 * (last_row - first_row)) / real'(span));
    end
  endtask

  // Random traffic with stalls on every interface
  task automatic run_stalls();
    ready_mode[0] = ReadyMixed;
    ready_mode[1] = ReadyMixed;
    ready_long_low[0] = 300;
    ready_long_low[1] = 300;
    hit_gap_percent = 25;
    hit_junk = 1'b1;
    reg_idle_junk = 1'b1;
    l1_mode = L1Random;
    l1_max_delay = 150;
    stall_window = 1'b1;
    // A prefix of each scenario keeps all twelve runs within their time
    load_scenario(2);
    play(0, cmd_count < 700 ? cmd_count : 700);
    wait_idle();

    // Toggling every cycle
    ready_mode[0] = ReadyToggle;
    ready_mode[1] = ReadyToggle;
    hit_gap_percent = 10;
    l1_max_delay = 40;
    load_scenario(1);
    play(0, cmd_count < 50 ? cmd_count : 50);
    ready_mode[0] = ReadyBursty;
    ready_mode[1] = ReadyRandom;
    ready_percent[1] = 30;
    play(cmd_count < 50 ? cmd_count : 50, cmd_count < 100 ? cmd_count : 100);
    wait_idle();
    stall_window = 1'b0;
  endtask

  // Register map and the ordering of writes against hits
  task automatic run_regs();
    logic [31:0] rdata;
    int variant_count;

    // Reset values
    reg_read(4'h0, rdata);
    lanes = rdata[7:0];
    if (rdata[31:16] !== 16'h4B4C || rdata[15:8] !== 8'h00 || rdata[7:0] < 6 || rdata[7:0] > 20) begin
      fail($sformatf("ID register reads %h", rdata));
    end
    expect_register(4'h1, 32'h0, "reset value");
    expect_register(4'h2, 32'h0, "reset value");
    expect_register(4'h3, 32'h0, "reset value");
    for (int addr = 4; addr < 16; addr++) expect_register(4'(addr), 32'h0, "unmapped address");

    // Writable bits, and writes that must change nothing
    reg_write_checked(4'h1, 32'hFFFF_FFF5);
    note_write(4'h1, 32'hFFFF_FFF5);
    expect_register(4'h1, 32'h5, "LOD_BIAS keeps bits 3:0");
    reg_write_checked(4'h2, 32'hDEAD_BEEF);
    note_write(4'h2, 32'hDEAD_BEEF);
    expect_register(4'h2, 32'hDEAD_BEEF, "BLOCK_BASE");
    reg_write_checked(4'h1, 32'h0000_000A);
    note_write(4'h1, 32'h0000_000A);
    reg_write_checked(4'h2, 32'h1234_5678);
    note_write(4'h2, 32'h1234_5678);
    reg_write_checked(4'h0, 32'h0000_0000);
    for (int addr = 4; addr < 16; addr++) reg_write_checked(4'(addr), 32'hFFFF_FFFF);
    reg_write_checked(4'h3, 32'hFFFF_FFFF);
    expect_register(4'h0, {16'h4B4C, 8'h00, lanes}, "ID after a write");
    expect_register(4'h1, 32'hA, "LOD_BIAS after writes elsewhere");
    expect_register(4'h2, 32'h1234_5678, "BLOCK_BASE after writes elsewhere");
    expect_register(4'h3, 32'h0, "INVALIDATE reads 0");
    for (int addr = 4; addr < 16; addr++) expect_register(4'(addr), 32'h0, "unmapped address after a write");

    // Writes during freezes, front-end holds and overlapping hits, with some traffic on the readies
    window_variant = WindowRotate;
    l1_mode = L1Random;
    l1_max_delay = 60;
    load_scenario(2);
    play(0, cmd_count < 1100 ? cmd_count : 1100);
    wait_idle();
    play_scenario(4);
    wait_idle();
    $display("INFO register windows: %0d plain, %0d in a freeze, %0d in a hold, %0d overlapping hits",
             windows_done[0], windows_done[1], windows_done[2], windows_done[3]);
    variant_count = 0;
    for (int i = 0; i < 4; i++) variant_count += windows_done[i] > 0;
    if (variant_count < 4) fail("not every register window variant was played");
    window_variant = WindowPlain;

    // Invalidation while frozen with rows inside: earlier hits keep the old table, and the scenario's first
    // hits then find it empty, as they did at its start
    load_scenario(2);
    play(0, 250);
    wait_hits_accepted();
    isect_force_low = 1'b1;
    fork
      begin
        steps(200);
        isect_force_low = 1'b0;
      end
      begin
        steps(10);
        reg_write_checked(4'h3, 32'h0);
        note_write(4'h3, 32'h0);
      end
    join
    play(0, 250);
    wait_idle();

    // Invalidation with fills in flight, and settings read back under traffic
    l1_max_delay = 300;
    play(0, 200);
    wait_hits_accepted();
    reg_write_checked(4'h3, 32'h0);
    note_write(4'h3, 32'h0);
    fork
      play(0, 200);
      begin
        for (int i = 0; i < 12; i++) neutral_register_traffic(i);
      end
    join
    wait_idle();
  endtask

  // Freezes in every phase of a cached stream and during misses
  task automatic run_freeze();
    int index;
    int lengths[5] = '{1, 2, 3, 9, 40};
    int chunk;
    load_scenario(0);
    play(0, last_quiesce + 1);
    index = last_quiesce + 1;
    chunk = 12;
    for (int offset = 0; offset <= 22 && index < cmd_count; offset++) begin
      for (int l = 0; l < 5 && index < cmd_count; l++) begin
        wait_idle();
        steps(2);
        freeze_offset = offset;
        freeze_length = lengths[l];
        freeze_armed = 1'b1;
        hit_queue_limit = 4;
        play(index, index + chunk < cmd_count ? index + chunk : cmd_count);
        index += chunk;
      end
    end
    hit_queue_limit = 2;
    wait_idle();
    freeze_armed = 1'b0;
    isect_low_from = -1;
    isect_low_until = -1;

    // Single misses, each with a short freeze that starts a little later than the one before, so that
    // freezes land in every cycle of the L1 return, the staging reads and the decode
    l1_mode = L1Fixed;
    l1_latency = 20;
    load_scenario(1);
    index = 0;
    while (index < cmd_count && cmd_mem[index][271:264] != 8'h00) index++;
    play(0, index);
    for (int offset = 0; index < cmd_count && offset < 100; offset++) begin
      wait_idle();
      steps(2);
      freeze_offset = offset;
      freeze_length = offset % 3 == 0 ? 1 : offset % 3 == 1 ? 2 : 5;
      freeze_armed = 1'b1;
      play(index, index + 1);
      index++;
    end
    wait_idle();
    freeze_armed = 1'b0;
    isect_low_from = -1;
    isect_low_until = -1;

    // Misses with long freezes, then with L1 requests held back
    ready_mode[0] = ReadyBursty;
    ready_long_low[0] = 400;
    l1_mode = L1Fixed;
    l1_latency = 20;
    load_scenario(1);
    play(0, cmd_count / 2);
    ready_mode[0] = ReadyAlways;
    fork
      play(cmd_count / 2, cmd_count);
      begin
        for (int i = 0; i < 4; i++) begin
          steps(150);
          l1_req_force_low = 1'b1;
          steps(250);
          l1_req_force_low = 1'b0;
        end
      end
    join
    wait_idle();
  endtask

  // Pass-through patterns
  task automatic node_beat(input logic valid, input logic [511:0] data);
    node_next_valid = valid;
    node_next_data = data;
    node_next_set = 1'b1;
    step();
  endtask

  task automatic run_passthrough();
    node_auto = 1'b0;
    steps(10);
    node_beat(1'b1, random512(StreamProgram));
    steps(6);
    for (int i = 0; i < 6; i++) begin
      node_beat(1'b1, random512(StreamProgram));
      node_beat(1'b0, random512(StreamProgram));
    end
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      logic [511:0] one_hot;
      one_hot = '0;
      one_hot[bit_index] = 1'b1;
      node_beat(1'b1, one_hot);
    end
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      logic [511:0] one_cold;
      one_cold = '1;
      one_cold[bit_index] = 1'b0;
      node_beat(bit_index % 7 != 3, one_cold);
    end
    node_beat(1'b1, '0);
    node_beat(1'b1, '1);
    node_beat(1'b1, '0);
    steps(20);

    // Random traffic across both resets, with hits in flight
    node_auto = 1'b1;
    node_percent = 70;
    load_scenario(0);
    play(0, last_quiesce + 200);
    steps(5);
    rst_pulse(16);
    steps(40);
    cfg_rst_assert();
    cfg_rst_release_after(8);
    steps(10);
    fork
      begin
        cfg_rst_assert();
        cfg_rst_release_after(8);
      end
      rst_pulse(16);
    join
    play(0, last_quiesce + 100);
    wait_idle();
    node_percent = 100;
    steps(100);
  endtask

  // Directed scenarios, once straight and once with stalls
  task automatic run_directed(input int id);
    play_scenario(id);
    wait_idle();
    ready_mode[0] = ReadyMixed;
    ready_mode[1] = ReadyRandom;
    ready_percent[1] = 50;
    hit_gap_percent = 20;
    l1_mode = L1Random;
    l1_max_delay = 60;
    play_scenario(id);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Directed sequences
  //
  // The hits come from tests/cases/bench_protocol, in groups that tests/gen_bench_cases.py lists with the meaning
  // of each hit. Their neighbors are 0xFFFFF unless the group says otherwise, so most rows depend only on the
  // subtriangle, the depth, the point and the block base.

  localparam logic [31:0] BaseProtocol = 32'h0130_0000;
  localparam logic [31:0] BaseProtocolOther = 32'h0140_0000;
  localparam logic [31:0] BaseFill = 32'h0150_0000;
  localparam logic [33:0] ShadowLine = 34'h2_0000_0000;

  localparam int GroupBase = 0;
  localparam int GroupMisses = 1;
  localparam int GroupLastWords = 2;
  localparam int GroupLocks = 3;
  localparam int GroupTable = 4;
  localparam int GroupToken = 8;
  localparam int GroupQueue = 9;
  localparam int GroupJoin = 10;
  localparam int GroupReplay = 11;
  localparam int GroupConfigReset = 12;
  localparam int GroupFill = 13;
  localparam int GroupBypass = 14;
  localparam int GroupClaims = 15;

  // Command index of hit k of a group of the loaded scenario
  function automatic int group_hit(int group, int k);
    int count;
    count = 0;
    for (int i = group_start[group]; i < cmd_count; i++) begin
      if (cmd_mem[i][271:264] == 8'h00) begin
        if (count == k) return i;
        count++;
      end
    end
    return -1;
  endfunction

  task automatic send(input int group, input int k);
    int index;
    index = group_hit(group, k);
    if (index < 0 || group >= group_count) begin
      fail($sformatf("bench error: no hit %0d in group %0d of the case file", k, group));
      return;
    end
    push_hit(index);
  endtask

  task automatic send_times(input int group, input int k, input int times);
    repeat (times) send(group, k);
  endtask

  function automatic logic [33:0] block_line(logic [31:0] base, int subtri);
    return {base, 2'b00} + 34'(2 * subtri);
  endfunction

  function automatic int line_requests(logic [33:0] line);
    return l1_line_requests.exists(line) ? l1_line_requests[line] : 0;
  endfunction

  task automatic write_setting(input logic [3:0] addr, input logic [31:0] data);
    reg_write_checked(addr, data);
    note_write(addr, data);
  endtask

  task automatic settle_start(input logic [31:0] base);
    quiesce();
    write_setting(4'h1, 32'h0);
    write_setting(4'h2, base);
    write_setting(4'h3, 32'h0);
  endtask

  // Two cached rows stuck at the output with isect_ready low freeze the pipeline
  task automatic freeze_with_rows(input int group, input int k);
    isect_force_low = 1'b1;
    send_times(group, k, 3);
    wait_hits_accepted();
    steps(30);
  endtask

  task automatic wait_line_requests(input logic [33:0] line, input int count, input string what);
    longint start;
    start = cycle;
    while (line_requests(line) < count) begin
      step();
      if (cycle - start > 400) begin
        fail($sformatf("%s: %0d L1 requests for line %h, expected %0d", what, line_requests(line), line, count));
        return;
      end
    end
  endtask

  task automatic clear_freeze_window();
    freeze_armed = 1'b0;
    isect_low_from = -1;
    isect_low_until = -1;
    isect_force_low = 1'b0;
  endtask

  // Invalidation during a fill: one hit waits on a fill whose L1 return is held, INVALIDATE is acknowledged, the
  // block changes in memory, and later hits on the same subtriangle must start a fill of their own
  task automatic directed_invalidate_fill(input bit new_first);
    logic [33:0] line;
    int requests;
    int old_id;
    int new_id;
    $display("INFO directed: invalidation during a fill, %s fill returned first", new_first ? "new" : "old");
    quiesce();
    play(group_start[GroupFill], group_hit(GroupFill, 0));
    line = block_line(BaseFill, 'hF00);
    requests = line_requests(line);
    l1_mode = L1Random;
    l1_max_delay = 4;
    l1_hold = 1'b1;
    send(GroupFill, 0);
    wait_line_requests(line, requests + 1, "the first hit's fill");
    steps(8);
    write_setting(4'h3, 32'h0);
    l1_override[line] = l1_line_data(line | ShadowLine);
    l1_override[line+1] = l1_line_data((line + 34'd1) | ShadowLine);
    send(GroupFill, 2);
    send(GroupFill, 3);
    wait_line_requests(line, requests + 2, "hits accepted after the invalidation's acknowledge");
    old_id = -1;
    new_id = -1;
    for (int i = 0; i < 32; i++) begin
      if (l1_busy[i] && l1_req_line[i] == line) begin
        if (l1_req_data[i][0] === l1_override[line]) new_id = i;
        else old_id = i;
      end
    end
    if (old_id < 0 || new_id < 0) begin
      fail($sformatf("invalidation during a fill: outstanding ids for line %h, old %0d new %0d", line, old_id,
                     new_id));
    end else begin
      l1_due[new_first ? new_id : old_id] = cycle;
      l1_due[new_first ? old_id : new_id] = cycle + 40;
    end
    steps(20);
    l1_hold = 1'b0;
    wait_idle();
    l1_override.delete();
    l1_mode = L1Fixed;
    settle_start(BaseProtocol);
  endtask

  // cfg_rst_n against a pending invalidation: the invalidation waits in a freeze, cfg_rst_n cuts its access, and
  // a LOD_BIAS write follows. The write is a new access and the invalidation is still applied.
  task automatic directed_config_reset();
    logic [31:0] rdata;
    bit aborted;
    int first;
    $display("INFO cycle %0d directed: cfg_rst_n against a pending invalidation", cycle);
    first = group_hit(GroupConfigReset, 0);
    quiesce();
    play(group_start[GroupConfigReset], first + 2);
    wait_idle();
    isect_force_low = 1'b1;
    for (int k = 2; k < 5; k++) send(GroupConfigReset, k);
    wait_hits_accepted();
    steps(30);
    reg_lock();
    fork
      reg_access_raw(1'b1, 4'h3, 32'h0, rdata, aborted);
      begin
        wait (reg_state == 1);
        steps(16);
        cfg_rst_assert();
        cfg_rst_release_after(8);
      end
    join
    reg_unlock();
    if (!aborted) fail("INVALIDATE acknowledged while the pipeline was frozen");
    note_write(4'h3, 32'h0);
    fork
      write_setting(4'h1, 32'h2);
      begin
        steps(60);
        isect_force_low = 1'b0;
      end
    join
    expect_register(4'h1, 32'h2, "LOD_BIAS written after a cfg_rst_n that cut an invalidation");
    send(GroupConfigReset, 5);
    wait_idle();
    write_setting(4'h1, 32'h0);
  endtask

  // Row choice, residual bias, the mutant cases, and the two register sequences
  task automatic run_directed_bench();
    $display("INFO cycle %0d directed: rows, residual bias, signed zeros and index 0xFFFFF", cycle);
    play_scenario(ScenarioRows);
    wait_idle();
    play_scenario(ScenarioBias);
    wait_idle();
    play_scenario(ScenarioCases);
    wait_idle();

    load_scenario(ScenarioProtocol);
    play(0, group_start[0]);
    directed_invalidate_fill(1'b1);
    directed_invalidate_fill(1'b0);
    directed_config_reset();

    $display("INFO cycle %0d directed: again with stalls", cycle);
    ready_mode[0] = ReadyMixed;
    ready_mode[1] = ReadyRandom;
    ready_percent[1] = 50;
    hit_gap_percent = 20;
    l1_mode = L1Random;
    l1_max_delay = 60;
    play_scenario(ScenarioRows);
    wait_idle();
    play_scenario(ScenarioBias);
    wait_idle();
    play_scenario(ScenarioCases);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Counterexamples of the protocol models, numbered as in the miss and replay protocol document

  task automatic protocol_invalidation_order();
    $display("INFO cycle %0d protocol 1: invalidation in acceptance order", cycle);
    settle_start(BaseProtocol);
    send(GroupBase, 2);
    wait_idle();
    freeze_with_rows(GroupBase, 2);
    send(GroupBase, 0);
    wait_hits_accepted();
    steps(4);
    write_setting(4'h2, BaseProtocolOther);
    fork
      write_setting(4'h3, 32'h0);
      begin
        wait (reg_state == 1);
        steps(6);
        isect_force_low = 1'b0;
      end
    join
    wait_idle();
    send(GroupBase, 1);
    wait_idle();
  endtask

  task automatic protocol_base_change();
    $display("INFO cycle %0d protocol 2: base change without invalidation", cycle);
    settle_start(BaseProtocol);
    send(GroupBase, 0);
    wait_idle();
    write_setting(4'h2, BaseProtocolOther);
    send(GroupBase, 1);
    wait_idle();
  endtask

  task automatic protocol_request_in_freeze();
    logic [33:0] line;
    int requests;
    $display("INFO cycle %0d protocol 3: L1 request on the pins when a freeze starts", cycle);
    settle_start(BaseProtocol);
    send(GroupBase, 2);
    wait_idle();
    line = block_line(BaseProtocol, 11);
    requests = line_requests(line);
    l1_req_force_low = 1'b1;
    isect_force_low = 1'b1;
    hit_queue_limit = 4;
    send(GroupMisses, 0);
    send_times(GroupBase, 2, 3);
    wait_hits_accepted();
    hit_queue_limit = 2;
    steps(40);
    if (l1_req_valid !== 1'b1) fail("protocol 3: no L1 request on the pins in the freeze");
    l1_req_force_low = 1'b0;
    steps(10);
    if (line_requests(line) != requests + 1) begin
      fail($sformatf("protocol 3: %0d L1 requests for the miss in the freeze, expected 1",
                     line_requests(line) - requests));
    end
    isect_force_low = 1'b0;
    wait_idle();
  endtask

  task automatic protocol_reset_outstanding();
    $display("INFO cycle %0d protocol 4: rst_n with an L1 request outstanding", cycle);
    settle_start(BaseProtocol);
    l1_hold = 1'b1;
    send(GroupMisses, 1);
    wait_line_requests(block_line(BaseProtocol, 12), line_requests(block_line(BaseProtocol, 12)) + 1,
                       "protocol 4 miss");
    steps(5);
    rst_pulse(16);
    l1_hold = 1'b0;
    settle_start(BaseProtocol);
    for (int k = 2; k < 10; k++) send(GroupMisses, k);
    wait_idle();
  endtask

  task automatic protocol_last_words();
    $display("INFO cycle %0d protocol 5: last words of a fill behind cached reads of the same banks",
             cycle);
    settle_start(BaseProtocol);
    send(GroupLastWords, 1);
    wait_idle();
    hit_queue_limit = 4;
    send(GroupLastWords, 0);
    send_times(GroupLastWords, 1, 300);
    hit_queue_limit = 2;
    wait_idle();
  endtask

  task automatic protocol_locks(input bit invalidate);
    if (invalidate) begin
      $display("INFO cycle %0d protocol 6: a hit waiting for its bank read keeps its slot through an invalidation",
               cycle);
    end else begin
      $display("INFO cycle %0d protocol 7: a hit waiting for its bank read keeps its slot", cycle);
    end
    settle_start(BaseProtocol);
    send(GroupLocks, 0);
    wait_idle();
    l1_hold = 1'b1;
    hit_queue_limit = 4;
    fork
      begin
        for (int k = 3; k < 34; k++) send(GroupLocks, k);
        send(GroupLocks, 0);
        fork
          if (invalidate) write_setting(4'h3, 32'h0);
          begin
            steps(2);
            send(GroupLocks, 1);
          end
        join
      end
      begin
        steps(400);
        l1_hold = 1'b0;
      end
    join
    hit_queue_limit = 2;
    wait_idle();
  endtask

  task automatic protocol_table_entries();
    $display("INFO cycle %0d protocol 8: back-to-back hits on one new subtriangle", cycle);
    for (int variant = 1; variant < 4; variant++) begin
      int group;
      int first;
      group = GroupTable + variant;
      first = group_hit(group, 0);
      for (int offset = 0; offset <= 6; offset += 3) begin
        quiesce();
        play(group_start[group], first + 1);
        wait_idle();
        if (offset > 0) begin
          freeze_offset = 13 + offset;
          freeze_length = 1;
          freeze_armed = 1'b1;
        end
        hit_queue_limit = 4;
        play(first + 1, group_start[group+1]);
        hit_queue_limit = 2;
        wait_idle();
        clear_freeze_window();
      end
    end
  endtask

  task automatic protocol_token_neighbor();
    int first;
    $display("INFO cycle %0d protocol 9: invalidation token followed at once by a neighbor", cycle);
    first = group_hit(GroupToken, 0);
    quiesce();
    play(group_start[GroupToken], first + 1);
    wait_idle();
    isect_force_low = 1'b1;
    hit_queue_limit = 4;
    for (int k = 1; k < 5; k++) send(GroupToken, k);
    hit_queue_limit = 2;
    wait_hits_accepted();
    steps(20);
    fork
      write_setting(4'h3, 32'h0);
      begin
        wait (reg_state == 1);
        steps(16);
        send(GroupToken, 5);
        steps(4);
        isect_force_low = 1'b0;
      end
    join
    wait_idle();
  endtask

  task automatic protocol_queue_full();
    $display("INFO cycle %0d protocol 10: more waiting hits than miss queue entries", cycle);
    quiesce();
    write_setting(4'h3, 32'h0);
    l1_hold = 1'b1;
    hit_queue_limit = 4;
    fork
      for (int k = 0; k < 40; k++) send(GroupQueue, k);
      begin
        steps(500);
        l1_hold = 1'b0;
      end
    join
    hit_queue_limit = 2;
    wait_idle();
  endtask

  task automatic protocol_join();
    int tag;
    int latency;
    int pairs;
    $display("INFO cycle %0d protocol 11: a second hit joining a fill at every point of it", cycle);
    l1_mode = L1Fixed;
    l1_latency = 4;
    quiesce();
    send(GroupJoin, 0);
    tag = int'(hit_queue[hit_queue.size()-1][255:240]);
    wait_idle();
    latency = int'(tag_return[tag] - tag_accept[tag]);
    pairs = (group_start[GroupJoin+1] - group_start[GroupJoin]) / 2;
    $display("INFO protocol 11: a lone miss takes %0d cycles, gaps 0 to %0d", latency, latency + 4);
    if (latency + 5 >= pairs) fail($sformatf("protocol 11: %0d pairs cover gaps up to %0d only", pairs, pairs - 2));
    for (int gap = 0; gap <= latency + 4 && gap + 1 < pairs; gap++) begin
      send(GroupJoin, 2 * (gap + 1));
      if (gap > 0) begin
        wait_hits_accepted();
        steps(gap - 1);
      end
      send(GroupJoin, 2 * (gap + 1) + 1);
      wait_idle();
    end
  endtask

  task automatic protocol_replay();
    $display("INFO cycle %0d protocol 12: replay against a stream of new cached hits", cycle);
    quiesce();
    send(GroupReplay, 1);
    wait_idle();
    hit_queue_limit = 4;
    send(GroupReplay, 0);
    send_times(GroupReplay, 1, 250);
    hit_queue_limit = 2;
    wait_idle();
  endtask

  task automatic protocol_freeze_over_read();
    $display("INFO cycle %0d protocol 13: freezes over a cached hit's bank read while every other slot fills",
             cycle);
    // Freezes of two cycles at every other position cover every cycle of the path
    for (int offset = 0; offset < 18; offset += 2) begin
      quiesce();
      write_setting(4'h3, 32'h0);
      send(GroupLocks, 0);
      send(GroupLocks, 2);
      wait_idle();
      l1_hold = 1'b1;
      freeze_offset = 16 + offset;
      freeze_length = 2;
      freeze_armed = 1'b1;
      hit_queue_limit = 4;
      fork
        begin
          send_times(GroupLocks, 2, 16);
          send(GroupLocks, 0);
          for (int k = 3; k < 33; k++) send(GroupLocks, k);
        end
        begin
          steps(150);
          l1_hold = 1'b0;
        end
      join
      hit_queue_limit = 2;
      wait_idle();
      clear_freeze_window();
    end
  endtask

  // Every slot keeps its lattice: 32 keys fetched once are all found again
  task automatic slots_all_used();
    longint requests;
    $display("INFO cycle %0d slots: 32 lattices stay cached", cycle);
    quiesce();
    write_setting(4'h3, 32'h0);
    for (int turn = 0; turn < 2; turn++) begin
      requests = l1_requests;
      send(GroupLocks, 0);
      for (int k = 3; k < 34; k++) send(GroupLocks, k);
      wait_idle();
      if (turn == 1 && l1_requests != requests) begin
        fail($sformatf("%0d L1 requests for 32 lattices fetched just before", l1_requests - requests));
      end
    end
  endtask

  // Hits right behind the table entry that they read: A enters a subtriangle and B finds it, then P reads B's
  // rewrite of it through all three neighbors, at every entry; then index 0xFFFFF behind an entry of 0xFFFFF. The
  // generator makes sure that each lost bypass would change the row.
  task automatic edge_bypass();
    $display("INFO cycle %0d edge bypass: hits right behind the table entry they read", cycle);
    quiesce();
    hit_queue_limit = 4;
    play(group_start[GroupBypass], group_start[GroupBypass+1]);
    hit_queue_limit = 2;
    wait_idle();
  endtask

  // Rounds of hits separated by quiesce commands, each sent back to back into an idle block. In a pair the first
  // hit claims the least recently used slot. A second hit with the same key must join its fill with no request of
  // its own, and any other second hit, which the case file gives the key that the slot held, must miss and fetch
  // its own block. The request counts rely on the plan's cache: 32 slots, least recently used victim, and no new
  // request for a hit on a filling slot.
  task automatic slot_claims();
    int index;
    int last;
    int pairs;
    int round_hits[$];
    int tags[$];
    int expected;
    longint requests;
    $display("INFO cycle %0d slot claims: a hit right behind the miss that claims a slot", cycle);
    quiesce();
    l1_mode = L1Fixed;
    l1_latency = 4;
    index = group_start[GroupClaims];
    last = group_start[GroupClaims+1];
    pairs = 0;
    while (index < last && !finishing) begin
      case (cmd_mem[index][271:264])
        8'h00: begin
          round_hits.delete();
          tags.delete();
          while (index < last && cmd_mem[index][271:264] == 8'h00) begin
            round_hits.push_back(index);
            index++;
          end
          requests = l1_requests;
          hit_queue_limit = round_hits.size() == 2 ? 4 : 2;
          foreach (round_hits[k]) begin
            push_hit(round_hits[k]);
            tags.push_back(int'(hit_queue[$][255:240]));
          end
          hit_queue_limit = 2;
          wait_idle();
          if (round_hits.size() == 2) begin
            if (tag_accept[tags[1]] != tag_accept[tags[0]] + 1) begin
              fail($sformatf("bench error: slot claim pair %0d accepted at edges %0d and %0d", pairs,
                             tag_accept[tags[0]], tag_accept[tags[1]]));
            end
            expected = cmd_mem[round_hits[0]][127:0] == cmd_mem[round_hits[1]][127:0] &&
                       cmd_mem[round_hits[0]][239:160] == cmd_mem[round_hits[1]][239:160] ? 1 : 2;
            if (l1_requests - requests != longint'(expected)) begin
              fail($sformatf("slot claim pair %0d (commands %0d and %0d): %0d L1 requests, expected %0d", pairs,
                             round_hits[0], round_hits[1], l1_requests - requests, expected));
            end
            pairs++;
          end
        end
        8'h01: begin
          scenario_write(index);
          index++;
        end
        default: index++;
      endcase
    end
    if (pairs < 5 * 32) begin
      fail($sformatf("bench error: %0d slot claim pairs in the case file, at least 160 expected", pairs));
    end
  endtask

  task automatic run_protocol();
    load_scenario(ScenarioProtocol);
    play(0, group_start[0]);
    protocol_invalidation_order();
    protocol_base_change();
    protocol_request_in_freeze();
    protocol_reset_outstanding();
    protocol_last_words();
    protocol_locks(1'b1);
    protocol_locks(1'b0);
    settle_start(BaseProtocol);
    protocol_table_entries();
    protocol_token_neighbor();
    protocol_queue_full();
    protocol_join();
    protocol_replay();
    protocol_freeze_over_read();
    slots_all_used();
    edge_bypass();
    slot_claims();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets

  // A LOD_BIAS write cut by rst_n at the given clk cycle after reg_req rises, with reg_req held for the given
  // number of cfg_clk cycles after reg_ack rises. A write acknowledged before rst_n falls is complete, so it is
  // lost with the other settings and never performed again, and reg_ack stays high until reg_req falls. A write
  // not yet acknowledged is performed after the release, and acknowledged only then.
  int rst_write_acknowledged = 0;
  int rst_write_held = 0;
  int rst_write_pending = 0;

  task automatic rst_during_write(input int offset, input logic [3:0] value, input int hold);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit aborted;
    bit before_fall;
    string kind;
    realtime release_time;
    reg_lock();
    reg_hold_cycles = hold;
    fork
      reg_access_raw(1'b1, 4'h1, {28'd0, value}, rdata, aborted);
      begin
        wait (reg_state == 1);
        @(posedge clk);
        #(100ps);
        steps(offset);
        rst_pulse(16);
        release_time = $realtime;
      end
    join
    reg_hold_cycles = 0;
    reg_unlock();
    if (aborted) fail("write cut short by rst_n alone");

    before_fall = reg_job_ack_time >= 0 && reg_job_ack_time < rst_fall_time;
    expected = before_fall ? 32'h0 : {28'd0, value};
    kind = before_fall ? "acknowledged before the fall" : "not acknowledged";
    if (before_fall) rst_write_acknowledged++;
    else rst_write_pending++;
    if (before_fall && reg_job_req_fall_time > release_time) rst_write_held++;

    if (reg_job_ack_time >= rst_fall_time && reg_job_ack_time <= release_time) begin
      fail({$sformatf("rst_n %0d cycles into a LOD_BIAS write: reg_ack rose at %0d ps, %0d ps after rst_n fell",
                      offset, time_ps(reg_job_ack_time), time_ps(reg_job_ack_time) - time_ps(rst_fall_time)),
            $sformatf(" and %0d ps before its release", time_ps(release_time) - time_ps(reg_job_ack_time))});
    end
    if (reg_job_ack_dropped) begin
      fail($sformatf("rst_n %0d cycles into a LOD_BIAS write: reg_ack fell while reg_req was held high", offset));
    end
    reg_read(4'h1, rdata);
    if (rdata !== expected) begin
      fail($sformatf("rst_n %0d cycles into a LOD_BIAS write of %h (%s): reads %h, expected %h", offset, value,
                     kind, rdata, expected));
    end
    bias_now = signed_bias(rdata[3:0]);
  endtask

  // The same write with rst_n falling at sub-cycle steps before its acknowledge. Each write starts at a cfg_clk
  // edge at one phase of clk, so an undisturbed acknowledge comes back at one time after that edge. Falls within
  // three cfg_clk periods before that time meet the access while the clk side performs it or while its acknowledge
  // crosses back. The access must then be performed after the release and acknowledged once, after the release.
  longint ack_sweep_reference_ps = -1;
  int ack_sweep_after_ack = 0;
  int ack_sweep_close = 0;
  int ack_sweep_early = 0;

  function automatic longint time_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Returns just after the cfg_clk edge ahead of one that lies phase_ps to phase_ps + drift after a clk edge
  task automatic wait_cfg_phase(input int phase_ps);
    int drift;
    int next_phase;
    drift = cfg_period_ps % clk_period_ps;
    if (drift > clk_period_ps - drift) drift = clk_period_ps - drift;
    for (int edge_count = 0; edge_count < 4 * clk_period_ps; edge_count++) begin
      @(posedge cfg_clk);
      #(1ps);
      next_phase = int'((time_ps(last_cfg_rise) - time_ps(last_clk_rise) + cfg_period_ps) % clk_period_ps);
      if (drift == 0 || (next_phase >= phase_ps && next_phase < phase_ps + drift)) return;
    end
    fail("no cfg_clk edge at the wanted phase of clk");
  endtask

  function automatic bit near_clock_edge();
    longint clk_phase;
    longint cfg_phase;
    clk_phase = time_ps($realtime) - time_ps(last_clk_rise);
    cfg_phase = time_ps($realtime) - time_ps(last_cfg_rise);
    return clk_phase < 30 || clk_phase > clk_period_ps - 30 || cfg_phase < 30 || cfg_phase > cfg_period_ps - 30;
  endfunction

  // A negative fall_ps gives the undisturbed reference
  task automatic rst_before_ack(input longint fall_ps, input logic [3:0] value, input int hold);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit aborted;
    int rises;
    longint start_ps;
    longint ack_ps;
    longint fall_at_ps;
    longint release_ps;
    string kind;
    fall_at_ps = -1;
    release_ps = -1;
    reg_lock();
    wait_cfg_phase(clk_period_ps / 2);
    reg_hold_cycles = hold;
    rises = reg_ack_rises;
    fork
      reg_access_raw(1'b1, 4'h1, {28'd0, value}, rdata, aborted);
      begin
        wait (reg_state == 1);
        start_ps = time_ps(last_cfg_rise);
        if (fall_ps >= 0) begin
          if (start_ps + fall_ps <= time_ps($realtime)) fail("bench error: rst_n fall wanted in the past");
          else #((start_ps + fall_ps - time_ps($realtime)) * 1ps);
          // Kept clear of both clocks' edges, where the order of rst_n and the edge is the simulator's choice
          while (near_clock_edge()) #(20ps);
          rst_assert();
          steps(17);
          rst_release();
          release_ps = time_ps($realtime) - start_ps;
        end
      end
    join
    reg_hold_cycles = 0;
    reg_unlock();
    if (aborted) fail("write cut short by rst_n alone");
    ack_ps = time_ps(reg_job_ack_time) - start_ps;

    expected = {28'd0, value};
    if (fall_ps < 0) begin
      ack_sweep_reference_ps = ack_ps;
      kind = "no reset";
    end else begin
      fall_at_ps = time_ps(rst_fall_time) - start_ps;
      if (ack_ps < fall_at_ps) begin
        ack_sweep_after_ack++;
        expected = 32'h0;
        kind = "acknowledged before the fall";
      end else begin
        if (fall_at_ps >= ack_sweep_reference_ps - 3 * cfg_period_ps) ack_sweep_close++;
        else ack_sweep_early++;
        kind = "not acknowledged";
        if (ack_ps <= release_ps) begin
          fail($sformatf("rst_n %0d ps after reg_req rose: reg_ack rose at %0d ps, before the release at %0d ps",
                         fall_at_ps, ack_ps, release_ps));
        end
      end
    end
    if (reg_ack_rises - rises != 1) begin
      fail($sformatf("LOD_BIAS write with rst_n falling %0d ps after reg_req rose (%s): reg_ack rose %0d times",
                     fall_at_ps, kind, reg_ack_rises - rises));
    end
    if (reg_job_ack_dropped) begin
      fail($sformatf("rst_n %0d ps after reg_req rose: reg_ack fell while reg_req was held high", fall_at_ps));
    end

    // The next access, in the first cfg_clk cycle after the handshake
    reg_read(4'h1, rdata);
    if (rdata !== expected) begin
      fail($sformatf("rst_n %0d ps after reg_req rose, into a LOD_BIAS write of %h (%s): reads %h, expected %h",
                     fall_at_ps, value, kind, rdata, expected));
    end
    bias_now = signed_bias(rdata[3:0]);
  endtask

  // A LOD_BIAS write cut by cfg_rst_n, alone or with rst_n, at the given clk cycle after reg_req rises
  task automatic cfg_rst_during_write(input int offset, input logic [3:0] value, input logic [3:0] restore,
                                      input bit both);
    logic [31:0] rdata;
    logic [3:0] old_value;
    bit aborted;
    bit completed;
    completed = 1'b0;
    old_value = both ? 4'h0 : 4'(bias_now);
    reg_lock();
    fork
      reg_access_raw(1'b1, 4'h1, {28'd0, value}, rdata, aborted);
      begin
        wait (reg_state == 1);
        @(posedge clk);
        #(100ps);
        steps(offset);
        completed = reg_job_done;
        cfg_rst_assert();
        if (both) rst_assert();
        fork
          begin
            if (both) begin
              steps(16);
              rst_release();
            end
          end
          cfg_rst_release_after(8);
        join
      end
    join
    reg_unlock();

    // Read in the first cfg_clk cycle after the release
    reg_read(4'h1, rdata);
    if (completed && !both && rdata !== {28'd0, value}) begin
      fail($sformatf("cfg_rst_n after a completed LOD_BIAS write: reads %h, expected %h", rdata, value));
    end else if (completed && both && rdata !== 32'h0) begin
      fail($sformatf("both resets after a completed LOD_BIAS write: reads %h, expected 0", rdata));
    end else if (rdata !== {28'd0, value} && rdata !== {28'd0, old_value}) begin
      fail($sformatf("cfg_rst_n %0d cycles into a LOD_BIAS write: reads %h, expected %h or %h", offset, rdata,
                     value, old_value));
    end
    reg_write_checked(4'h1, {28'd0, restore});
    bias_now = signed_bias(restore);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    int cut;
    int first_hit;

    reg_read(4'h0, rdata);
    lanes = rdata[7:0];
    l1_mode = L1Random;
    l1_max_delay = 100;
    node_percent = 60;

    $display("INFO cycle %0d phase: rst_n in mid traffic", cycle);
    // rst_n alone in mid traffic with misses in flight. Hits are offered through the reset and a register
    // access starts at its release.
    load_scenario(2);
    cut = 120 + random_range(StreamProgram, 0, 150);
    play(0, cut);
    rst_assert();
    steps(12);
    first_hit = 0;
    while (first_hit < cmd_count && cmd_mem[first_hit][271:264] != 8'h00) first_hit++;
    push_loose(first_hit);
    push_loose(first_hit + 1);
    while (time_ps($realtime) - time_ps(rst_fall_time) < longint'(RstMinCycles) * clk_period_ps) step();
    fork
      begin
        rst_release();
        wait_idle();
        play(0, cut + 80);
      end
      begin
        @(posedge cfg_clk);
        expect_register(4'h0, {16'h4B4C, 8'h00, lanes}, "read at the rst_n release");
      end
    join
    wait_idle();

    $display("INFO cycle %0d phase: cfg_rst_n in register traffic", cycle);
    // cfg_rst_n alone in mid register traffic, with hits going on
    fork
      play(cut + 80, cut + 400 < cmd_count ? cut + 400 : cmd_count);
      begin
        for (int i = 0; i < 10; i++) begin
          logic [31:0] data;
          bit aborted;
          reg_lock();
          fork
            begin
              reg_access_raw(1'b1, 4'h1, register_value(4'h1), data, aborted);
              if (!aborted) reg_access_raw(1'b0, 4'h0, '0, data, aborted);
              if (!aborted && data !== register_value(4'h0)) fail($sformatf("ID reads %h", data));
            end
            begin
              steps(3 + 4 * i);
              cfg_rst_assert();
              cfg_rst_release_after(8);
            end
          join
          reg_unlock();
          expect_register(4'h0, register_value(4'h0), "ID after cfg_rst_n in traffic");
          expect_register(4'h1, register_value(4'h1), "LOD_BIAS after cfg_rst_n in traffic");
          expect_register(4'h2, register_value(4'h2), "BLOCK_BASE after cfg_rst_n in traffic");
          steps(random_range(StreamProgram, 0, 40));
        end
      end
    join
    wait_idle();

    $display("INFO cycle %0d phase: rst_n at random points between clk edges, in traffic with stalls", cycle);
    // Each rst_n falls and rises between two clk edges. Outputs may only move just after an edge, hits and rows
    // are judged up to the third edge after the fall, and everything accepted by then is dropped.
    ready_mode[0] = ReadyMixed;
    ready_mode[1] = ReadyMixed;
    hit_gap_percent = 15;
    l1_mode = L1Random;
    l1_max_delay = 80;
    window_hits = 0;
    window_beats = 0;
    for (int turn = 0; turn < 8; turn++) begin
      longint accepted_before;
      int wanted;
      ready_mode[0] = turn % 2 == 0 ? ReadyAlways : ReadyMixed;
      hit_gap_percent = turn % 2 == 0 ? 0 : 15;
      accepted_before = hits_accepted;
      wanted = random_range(StreamProgram, 20, 160);
      play_stop = 1'b0;
      fork
        play(0, cmd_count);
        begin
          // Fall while hits and rows are moving
          for (int wait_cycle = 0; wait_cycle < 20000 && hits_accepted < accepted_before + wanted; wait_cycle++) begin
            step();
          end
          steps(random_range(StreamProgram, 0, 3));
          play_stop = 1'b1;
          rst_pulse(16 + random_range(StreamProgram, 0, 8));
        end
      join
      play_stop = 1'b0;
      wait_idle();
    end
    // One more fall in a back-to-back cached stream, where hits and rows move in every cycle
    load_scenario(ScenarioCached);
    play(0, last_quiesce + 1);
    wait_idle();
    ready_mode[0] = ReadyAlways;
    hit_gap_percent = 0;
    hit_queue_limit = 4;
    begin
      longint accepted_before;
      accepted_before = hits_accepted;
      play_stop = 1'b0;
      fork
        play(last_quiesce + 1, cmd_count < last_quiesce + 400 ? cmd_count : last_quiesce + 400);
        begin
          for (int wait_cycle = 0; wait_cycle < 5000 && hits_accepted < accepted_before + 60; wait_cycle++) step();
          play_stop = 1'b1;
          rst_pulse(16);
        end
      join
      play_stop = 1'b0;
      hit_queue_limit = 2;
      wait_idle();
    end
    $display("INFO %0d hits accepted and %0d rows taken between rst_n falling and the clk domain entering reset",
             window_hits, window_beats);
    load_scenario(ScenarioRandom);
    if (window_hits == 0 || window_beats == 0) fail("no transfer fell between rst_n falling and the reset's entry");
    reset_traffic_modes();
    l1_mode = L1Random;
    l1_max_delay = 100;

    $display("INFO cycle %0d phase: both resets in mid traffic", cycle);
    // Both together in mid traffic
    play(0, cut);
    fork
      begin
        cfg_rst_assert();
        cfg_rst_release_after(8);
      end
      rst_pulse(16);
    join
    expect_register(4'h1, 32'h0, "LOD_BIAS after both resets");
    expect_register(4'h2, 32'h0, "BLOCK_BASE after both resets");

    $display("INFO cycle %0d phase: resets swept across a register write", cycle);
    // Resets swept across a register transfer
    for (int offset = 0; offset < 45; offset++) rst_during_write(offset, 4'(1 + offset % 7), 0);
    // The requester keeps reg_req high for 12 cfg_clk cycles after reg_ack, so rst_n also meets an acknowledged
    // write whose reg_req is still high, through the whole reset
    for (int offset = 8; offset < 45; offset += 3) rst_during_write(offset, 4'(1 + offset % 7), 12);
    $display("INFO rst_n across a write: %0d acknowledged before the fall (%0d with reg_req high past the release),",
             rst_write_acknowledged, rst_write_held);
    $display("INFO %0d not acknowledged before the fall", rst_write_pending);
    if (rst_write_held == 0 || rst_write_acknowledged == rst_write_held || rst_write_pending == 0) begin
      fail("the rst_n sweep lacks an acknowledged write with reg_req high or low, or one not yet acknowledged");
    end
    // Sub-cycle steps up to the acknowledge
    rst_before_ack(-1, 4'h5, 0);
    for (int point = 0; point < 47; point++) begin
      rst_before_ack(ack_sweep_reference_ps - 3 * cfg_period_ps - 3 * clk_period_ps + point * (clk_period_ps / 3),
                     4'(1 + point % 7), point % 2 == 0 ? 0 : 3);
    end
    $display("INFO rst_n at sub-cycle steps before an acknowledge due %0d ps after reg_req: %0d falls after it,",
             ack_sweep_reference_ps, ack_sweep_after_ack);
    $display("INFO %0d within three cfg_clk periods before it, %0d earlier", ack_sweep_close, ack_sweep_early);
    if (ack_sweep_close < 8 || ack_sweep_after_ack == 0 || ack_sweep_early == 0) begin
      fail("the sub-cycle rst_n sweep missed the three cfg_clk periods before the acknowledge");
    end
    for (int offset = 0; offset < 45; offset++) begin
      cfg_rst_during_write(offset, 4'(9 + offset % 6), 4'(offset % 3), 1'b0);
    end
    for (int offset = 0; offset < 45; offset += 4) begin
      cfg_rst_during_write(offset, 4'(2 + offset % 5), 4'h0, 1'b1);
    end

    $display("INFO cycle %0d phase: resets in test mode", cycle);
    // With test_mode high the synchronizers are bypassed, so the tester's resets act directly
    test_mode = 1'b1;
    steps(4);
    bypass_reset = 1'b1;
    // rst_n across the middle of a LOD_BIAS write, where its acknowledge is on its way back
    for (int offset = 4; offset < 26; offset++) rst_during_write(offset, 4'(1 + offset % 7), 0);
    fork
      begin
        cfg_rst_assert();
        cfg_rst_release_after(8);
      end
      rst_pulse(16);
    join
    steps(8);
    expect_register(4'h0, {16'h4B4C, 8'h00, lanes}, "ID in test mode");
    rst_assert();
    steps(4);
    test_mode = 1'b0;
    bypass_reset = 1'b0;
    // The fall came at the end of the register access, between clk edges, so the length counts from it
    while (time_ps($realtime) - time_ps(rst_fall_time) < longint'(RstMinCycles) * clk_period_ps) step();
    rst_release();

    $display("INFO cycle %0d phase: random scenario after the resets", cycle);
    // Hits still right afterwards
    rst_pulse(16);
    load_scenario(2);
    play(0, 200);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Main program

  initial begin : program_main
    #(1ps);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) ;
    for (int i = 0; i < 5; i++) begin
      rng_state[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + i + 1);
      void'(random32(i));
    end
    for (int i = 0; i < TagCount; i++) begin
      tag_state[i] = TagFree;
      tag_probe[i] = 1'b0;
      tag_loose[i] = 1'b0;
      tag_row_check[i] = 1'b0;
      tag_expected[i] = 1'b0;
      tag_beats[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      l1_busy[i] = 1'b0;
      l1_sent[i] = 0;
      l1_due[i] = 0;
      l1_req_line[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      node_hist_valid[i] = 1'b0;
      node_hist_data[i] = '0;
    end
    et_clear();
    next_tag = random_range(StreamProgram, 0, 4095);
    reset_traffic_modes();
    $display("INFO test %s, seed %0d, clk period %0d ps, cfg_clk period %0d ps", test_name, seed, clk_period_ps,
             cfg_period_ps);

    load_memory();
    initial_reset();

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "regs": run_regs();
      "freeze": run_freeze();
      "passthrough": run_passthrough();
      "resets": run_resets();
      "edges": run_directed(3);
      "depths": run_directed(4);
      "directed": run_directed_bench();
      "protocol": run_protocol();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
