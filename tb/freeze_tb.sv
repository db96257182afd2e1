// Freeze and index bounds of kalimba_lod, seen from inside (Project checks, Freeze and index bounds)
module freeze_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime ClkPeriod = 0.709ns;
  localparam realtime CfgPeriod = 2.857ns;
  localparam realtime CfgOffset = 0.37ns;
  // Registers are sampled and inputs driven this long after a rising edge of clk, and handshakes, SRAM pins and
  // the stage valids are read at the second point, once the logic has settled
  localparam realtime DriveDelay = 0.1ns;
  localparam realtime ReadDelay = 0.5ns;

  localparam int MaxCommands = 4096;
  localparam int MaxHits = 4096;
  localparam int MaxLines = 4096;
  localparam int Copies = 12;
  localparam int Srams = 16;
  localparam int ReportLimit = 20;
  localparam int IdleLimit = 20000;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  logic         hit_valid = 1'b0;
  wire          hit_ready;
  logic [255:0] hit_data = '0;
  logic         node_in_valid = 1'b0;
  logic [511:0] node_in_data = '0;
  wire          node_out_valid;
  wire  [511:0] node_out_data;
  wire          isect_valid;
  logic         isect_ready = 1'b1;
  wire  [511:0] isect_data;
  wire          l1_req_valid;
  logic         l1_req_ready = 1'b1;
  wire  [33:0]  l1_req_addr;
  wire  [4:0]   l1_req_id;
  logic         l1_rsp_valid = 1'b0;
  wire          l1_rsp_ready;
  logic [4:0]   l1_rsp_id = '0;
  logic         l1_rsp_last = 1'b0;
  logic [511:0] l1_rsp_data = '0;
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;

  kalimba_lod dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .node_in_valid  (node_in_valid),
    .node_in_data   (node_in_data),
    .node_out_valid (node_out_valid),
    .node_out_data  (node_out_data),
    .isect_valid    (isect_valid),
    .isect_ready    (isect_ready),
    .isect_data     (isect_data),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .l1_req_id      (l1_req_id),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (l1_rsp_ready),
    .l1_rsp_id      (l1_rsp_id),
    .l1_rsp_last    (l1_rsp_last),
    .l1_rsp_data    (l1_rsp_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Probes written by the check's script: the state of every register, the packer's stage-14 valid, skid count
  // and freeze copies, and the SRAM macros' enables
  wire              probe_s14_valid;
  wire [1:0]        probe_skid_count;
  wire [Copies-1:0] probe_freeze;
  wire [Srams-1:0]  probe_ce;
  wire [Srams-1:0]  probe_we;

  `include "freeze_probes.svh"

  // Clocks
  initial begin
    forever begin
      #(ClkPeriod / 2);
      clk = 1'b1;
      #(ClkPeriod / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(CfgOffset);
    forever begin
      cfg_clk = 1'b1;
      #(CfgPeriod / 2);
      cfg_clk = 1'b0;
      #(CfgPeriod / 2);
    end
  end

  // Failures
  int cycle = 0;
  int failures = 0;
  int reported = 0;

  function automatic void fail(input string kind, input string text);
    failures++;
    if (reported < 4 * ReportLimit) begin
      reported++;
      $display("%s FAIL cycle %0d %s", kind, cycle, text);
    end
  endfunction

  // Test cases: the L1 image and the scenarios' commands and expected beats
  string        cases;
  int           seed;
  logic [511:0] l1_data [logic [33:0]];
  logic [271:0] command [MaxCommands];
  logic [511:0] expected_beat [MaxHits];
  int           command_count;

  task automatic load_l1();
    logic [31:0]  count [1];
    logic [33:0]  address [MaxLines];
    logic [511:0] data [MaxLines];
    count[0] = 'x;
    $readmemh({cases, "l1_count.hex"}, count);
    if ($isunknown(count[0]) || count[0] > MaxLines) begin
      fail("RUN", "l1_count.hex missing or out of range");
      return;
    end
    $readmemh({cases, "l1_addr.hex"}, address);
    $readmemh({cases, "l1_data.hex"}, data);
    for (int i = 0; i < int'(count[0]); i++) begin
      if ($isunknown(address[i]) || $isunknown(data[i])) begin
        fail("RUN", $sformatf("L1 line %0d unreadable", i));
        return;
      end
      l1_data[address[i]] = data[i];
    end
    $display("INFO L1 image of %0d lines", count[0]);
  endtask

  task automatic load_scenario(input string name);
    logic [31:0] length [2];
    int hits;
    length[0] = 'x;
    length[1] = 'x;
    command_count = 0;
    $readmemh({cases, name, "_len.hex"}, length);
    if ($isunknown(length[0]) || $isunknown(length[1]) || length[0] > MaxCommands || length[1] > MaxHits) begin
      fail("RUN", {name, "_len.hex missing or out of range"});
      return;
    end
    for (int i = 0; i < MaxCommands; i++) command[i] = 'x;
    $readmemh({cases, name, "_cmd.hex"}, command);
    $readmemh({cases, name, "_exp.hex"}, expected_beat);
    hits = 0;
    for (int i = 0; i < int'(length[0]); i++) begin
      if ($isunknown(command[i])) begin
        fail("RUN", $sformatf("%s command %0d unreadable", name, i));
        return;
      end
      if (command[i][271:264] == 8'h00) hits++;
    end
    if (hits != int'(length[1])) begin
      fail("RUN", $sformatf("%s: %0d hits in the commands, %0d in the length file", name, hits, length[1]));
      return;
    end
    command_count = int'(length[0]);
  endtask

  // Scoreboard. Each hit carries a tag of the bench's own, and its expected beat the same tag.
  logic [511:0] outstanding [logic [15:0]];
  logic [255:0] hit_queue [$];
  logic [15:0]  next_tag = '0;
  int           rows_checked = 0;
  int           hits_sent = 0;
  int           last_progress = 0;

  // Traffic settings, changed at random every few hundred cycles
  typedef enum int {
    ReadyHigh,
    ReadyRandom,
    ReadyBursts,
    ReadyToggle,
    ReadyShortLows
  } ready_mode_t;

  ready_mode_t  isect_mode = ReadyHigh;
  int           mode_left = 0;
  int           burst_left = 0;
  int           l1_ready_percent = 80;
  int           hit_gap_percent = 20;
  bit           hit_taken = 1'b0;
  bit           traffic_on = 1'b0;

  // L1 model: each taken request answers with its two lines after a random wait
  typedef struct {
    logic [33:0] line;
    logic [4:0]  id;
    int          due;
    int          sent;
  } l1_request_t;

  l1_request_t  l1_pending [$];
  int           l1_current = -1;
  int           l1_requests = 0;
  int           l1_lines = 0;

  // The bench's count of beats held at the output (output register and skid), and the frozen state of the
  // current cycle
  bit           checking = 1'b0;
  int           held_beats = 0;
  bit           frozen = 1'b0;

  // Statistics
  int           frozen_cycles = 0;
  int           freeze_runs = 0;
  int           longest_run = 0;
  int           run_length = 0;
  int           frozen_with_s14 = 0;
  int           hold_edges_failed = 0;
  int           hold_bits_failed = 0;
  int           sram_enabled_frozen = 0;
  int           sram_we_frozen = 0;
  int           sram_enables_open = 0;
  int           copies_late = 0;
  int           copies_early = 0;
  int           skid_mismatches = 0;
  logic [HeldCount-1:0]    held_previous;
  logic [OutsideCount-1:0] outside_previous;
  bit   [HeldCount-1:0]    flips;
  bit   [HeldCount-1:0]    ever_changed = '0;
  bit   [HeldCount-1:0]    active_into_freeze = '0;
  bit   [OutsideCount-1:0] outside_in_freeze = '0;

  // The edge just passed ended the cycle held in `frozen`: registers inside the freeze must not have moved
  task automatic after_edge();
    logic [HeldCount-1:0]    held_now;
    logic [OutsideCount-1:0] outside_now;
    int                      skid;
    bit                      frozen_next;

    if (Netlist) begin
      held_now = held_state();
      outside_now = outside_state();
      flips = held_now ^ held_previous;
      if (checking && frozen) begin
        if (held_now !== held_previous) begin
          hold_edges_failed++;
          if (hold_bits_failed >= ReportLimit) failures++;
          for (int i = 0; i < HeldCount; i++) begin
            if (held_now[i] !== held_previous[i]) begin
              hold_bits_failed++;
              if (hold_bits_failed <= ReportLimit) begin
                fail("HOLD", $sformatf("flop %0d changed %b to %b at the end of frozen cycle %0d of its run", i,
                                       held_previous[i], held_now[i], run_length));
              end
            end
          end
        end
        outside_in_freeze |= outside_now ^ outside_previous;
      end else if (checking) begin
        ever_changed |= flips;
      end
      held_previous = held_now;
      outside_previous = outside_now;
    end

    if (!checking) return;

    // The skid holds every beat that the output register does not
    skid = held_beats - int'(isect_valid === 1'b1);
    if (skid < 0 || skid > 2 || $isunknown(isect_valid)) begin
      fail("SKID", $sformatf("bench count of %0d held beats against isect_valid %b", held_beats, isect_valid));
      skid = skid < 0 ? 0 : 2;
    end
    if (probe_skid_count !== 2'(skid)) begin
      skid_mismatches++;
      if (skid_mismatches <= ReportLimit) begin
        fail("SKID", $sformatf("skid count %0d in the design, %0d by the bench's count", probe_skid_count, skid));
      end
    end
    frozen_next = skid != 0;

    // Freeze copies: late fails, early is only counted
    for (int k = 0; k < Copies; k++) begin
      if (frozen_next && probe_freeze[k] !== 1'b1) begin
        copies_late++;
        if (copies_late <= ReportLimit) fail("COPY", $sformatf("freeze copy %0d is %b in a frozen cycle", k,
                                                               probe_freeze[k]));
      end else if (!frozen_next && probe_freeze[k] !== 1'b0) begin
        copies_early++;
        if ($isunknown(probe_freeze[k])) fail("COPY", $sformatf("freeze copy %0d is unknown", k));
      end
    end

    if (frozen_next) begin
      frozen_cycles++;
      run_length++;
      if (!frozen) begin
        freeze_runs++;
        if (Netlist) active_into_freeze |= flips;
      end
      if (run_length > longest_run) longest_run = run_length;
    end else begin
      run_length = 0;
    end
    frozen = frozen_next;
  endtask

  // Just ahead of the edge that ends the cycle: SRAM pins, the beat from stage 14, and the port transfers
  task automatic before_edge();
    bit push;
    bit taken;

    if (checking) begin
      if (frozen) begin
        for (int s = 0; s < Srams; s++) begin
          if (probe_ce[s] !== 1'b0) begin
            sram_enabled_frozen++;
            if (sram_enabled_frozen <= ReportLimit) fail("SRAM", $sformatf("SRAM %0d ce_in %b in a frozen cycle",
                                                                           s, probe_ce[s]));
          end
          if (probe_we[s] !== 1'b0) sram_we_frozen++;
        end
        if (probe_s14_valid === 1'b1) frozen_with_s14++;
      end else begin
        if ($isunknown(probe_ce)) fail("SRAM", $sformatf("SRAM enables unknown: %b", probe_ce));
        sram_enables_open += $countones(probe_ce);
      end

      if ($isunknown(probe_s14_valid) || $isunknown(isect_ready)) fail("SKID", "stage 14 valid unknown");
      push = probe_s14_valid === 1'b1 && !frozen;
      taken = isect_valid === 1'b1 && isect_ready === 1'b1;
      held_beats += int'(push) - int'(taken);
    end

    // Row beats
    if (isect_valid === 1'b1 && isect_ready === 1'b1) begin
      logic [15:0] tag;
      tag = isect_data[15:0];
      if ($isunknown(isect_data)) begin
        fail("ROW", "beat with unknown bits");
      end else if (!outstanding.exists(tag)) begin
        fail("ROW", $sformatf("beat for tag %04h, which is not outstanding", tag));
      end else begin
        if (isect_data !== outstanding[tag]) begin
          fail("ROW", $sformatf("tag %04h: beat %h, expected %h", tag, isect_data, outstanding[tag]));
        end
        outstanding.delete(tag);
        rows_checked++;
        last_progress = cycle;
      end
    end

    // Hits
    hit_taken = hit_valid && hit_ready === 1'b1;
    if (hit_taken) begin
      void'(hit_queue.pop_front());
      hits_sent++;
      last_progress = cycle;
    end

    // L1 requests and returns
    if (l1_req_valid === 1'b1 && l1_req_ready) begin
      l1_request_t request;
      if ($isunknown({l1_req_addr, l1_req_id})) begin
        fail("L1", "request with unknown bits");
      end else begin
        request.line = l1_req_addr;
        request.id = l1_req_id;
        request.due = cycle + 8 + $urandom_range(0, 50);
        request.sent = 0;
        if (!l1_data.exists(request.line) || !l1_data.exists(request.line + 34'd1)) begin
          fail("L1", $sformatf("request for line %h, which holds no block", request.line));
        end
        foreach (l1_pending[i]) begin
          if (l1_pending[i].id == request.id) fail("L1", $sformatf("id %0d reused while outstanding", request.id));
        end
        l1_pending.push_back(request);
        l1_requests++;
      end
    end
    if (l1_rsp_valid && l1_rsp_ready === 1'b1) begin
      l1_pending[l1_current].sent++;
      l1_lines++;
      if (l1_pending[l1_current].sent == 2) l1_pending.delete(l1_current);
      l1_current = -1;
    end

    `ifdef FREEZE_RTL
    check_indexes();
    `endif
  endtask

  // Inputs for the cycle that has just begun
  task automatic drive();
    // Intersection ready
    if (mode_left == 0) begin
      mode_left = $urandom_range(100, 400);
      case ($urandom_range(0, 9))
        0: isect_mode = ReadyHigh;
        1, 2, 3: isect_mode = ReadyRandom;
        4, 5, 6: isect_mode = ReadyBursts;
        7: isect_mode = ReadyToggle;
        default: isect_mode = ReadyShortLows;
      endcase
      l1_ready_percent = $urandom_range(0, 3) == 0 ? 20 : 85;
      hit_gap_percent = $urandom_range(0, 2) == 0 ? 60 : 10;
    end
    mode_left--;
    case (isect_mode)
      ReadyHigh: isect_ready = 1'b1;
      ReadyRandom: isect_ready = $urandom_range(0, 1);
      ReadyBursts: begin
        if (burst_left == 0) begin
          isect_ready = !isect_ready;
          burst_left = isect_ready ? $urandom_range(1, 30) : $urandom_range(1, 40);
        end
        burst_left--;
      end
      ReadyToggle: isect_ready = !isect_ready;
      default: isect_ready = $urandom_range(0, 99) >= 15;
    endcase
    if (!traffic_on) isect_ready = 1'b1;
    l1_req_ready = $urandom_range(0, 99) < l1_ready_percent;

    // Hit link: a record stays until it is taken
    if (!hit_valid || hit_taken) begin
      hit_valid = hit_queue.size() != 0 && $urandom_range(0, 99) >= hit_gap_percent;
    end
    hit_data = hit_queue.size() != 0 ? hit_queue[0] : $urandom();

    // L1 return: a line stays until it is taken, and lines of different requests interleave
    if (l1_current < 0) begin
      int choices [$];
      foreach (l1_pending[i]) begin
        if (l1_pending[i].due <= cycle) choices.push_back(i);
      end
      if (choices.size() != 0 && $urandom_range(0, 3) != 0) begin
        l1_current = choices[$urandom_range(0, choices.size() - 1)];
      end
    end
    l1_rsp_valid = l1_current >= 0;
    if (l1_current >= 0) begin
      l1_rsp_id = l1_pending[l1_current].id;
      l1_rsp_last = l1_pending[l1_current].sent == 1;
      l1_rsp_data = l1_data[l1_pending[l1_current].line + 34'(l1_pending[l1_current].sent)];
    end else begin
      l1_rsp_id = 5'($urandom());
      l1_rsp_last = 1'($urandom());
      l1_rsp_data = {16{$urandom()}};
    end

    // Pass-through traffic, which the freeze leaves alone
    node_in_valid = $urandom_range(0, 1);
    node_in_data = {16{$urandom()}};
  endtask

  initial begin : cycles
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      cycle++;
      #(DriveDelay);
      after_edge();
      drive();
      #(ReadDelay - DriveDelay);
      before_edge();
    end
  end

  // Register port: one write, four-phase on cfg_clk
  task automatic register_write(input logic [3:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #(0.3ns);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(0.3ns);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) fail("REG", $sformatf("no acknowledge of the write to %0h", address));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(0.3ns);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0) fail("REG", "acknowledge stays high");
  endtask

  // Register accesses beside the traffic, none of which changes a row: reads, writes that the block ignores, and
  // in the miss scenario, whose hits have no neighbors, invalidations. They put the register port and the
  // invalidation token in frozen cycles.
  typedef enum int {
    BackgroundNone,
    BackgroundHarmless,
    BackgroundInvalidate
  } background_t;

  background_t  background = BackgroundNone;
  bit           register_busy = 1'b0;
  int           background_accesses = 0;
  int           background_invalidations = 0;

  task automatic register_read(input logic [3:0] address, output logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #(0.3ns);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = $urandom();
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(0.3ns);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) fail("REG", $sformatf("no acknowledge of the read of %0h", address));
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(0.3ns);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0) fail("REG", "acknowledge stays high");
  endtask

  initial begin : background_registers
    logic [31:0] data;
    forever begin
      repeat (background == BackgroundInvalidate ? $urandom_range(10, 80) : $urandom_range(20, 200)) begin
        @(posedge cfg_clk);
      end
      if (background != BackgroundNone && !register_busy) begin
        register_busy = 1'b1;
        background_accesses++;
        case ($urandom_range(0, background == BackgroundInvalidate ? 5 : 2))
          0: begin
            register_read(4'h0, data);
            if (data[31:16] !== 16'h4B4C) fail("REG", $sformatf("ID reads %h", data));
          end
          1: begin
            register_read(4'($urandom_range(4, 15)), data);
            if (data !== '0) fail("REG", $sformatf("an unmapped address reads %h", data));
          end
          2: register_write(4'($urandom_range(4, 15)), $urandom());
          default: begin
            register_write(4'h3, $urandom());
            background_invalidations++;
          end
        endcase
        register_busy = 1'b0;
      end
    end
  end

  // Scenario writes wait for the background access in progress
  task automatic scenario_write(input logic [3:0] address, input logic [31:0] data);
    background_t saved;
    saved = background;
    background = BackgroundNone;
    while (register_busy) @(posedge cfg_clk);
    register_busy = 1'b1;
    register_write(address, data);
    register_busy = 1'b0;
    background = saved;
  endtask

  // Waits until every hit sent has returned its row. A run that stops making progress ends its traffic there.
  bit stalled = 1'b0;

  task automatic quiesce();
    while (!stalled && (hit_queue.size() != 0 || outstanding.size() != 0) && cycle - last_progress < IdleLimit) begin
      @(posedge clk);
    end
    if (!stalled && (hit_queue.size() != 0 || outstanding.size() != 0)) begin
      stalled = 1'b1;
      fail("RUN", $sformatf("no progress for %0d cycles, %0d rows outstanding", IdleLimit, outstanding.size()));
    end
  endtask

  // Keeps the hit queue short, so that stalls reach the hit link
  task automatic wait_room();
    while (!stalled && hit_queue.size() > 16 && cycle - last_progress < IdleLimit) @(posedge clk);
    if (!stalled && hit_queue.size() > 16) begin
      stalled = 1'b1;
      fail("RUN", $sformatf("no hit taken for %0d cycles", IdleLimit));
    end
  endtask

  // Plays commands of the loaded scenario: hits into the queue, register writes between quiesce points
  task automatic play(input string name, input int count);
    int hits;
    load_scenario(name);
    if (count > command_count) count = command_count;
    hits = 0;
    for (int i = 0; i < count && failures < ReportLimit && !stalled; i++) begin
      case (command[i][271:264])
        8'h00: begin
          logic [255:0] record;
          logic [511:0] beat;
          record = command[i][255:0];
          beat = expected_beat[hits];
          hits++;
          wait_room();
          record[255:240] = next_tag;
          beat[15:0] = next_tag;
          outstanding[next_tag] = beat;
          next_tag++;
          hit_queue.push_back(record);
        end
        8'h01: begin
          quiesce();
          scenario_write(command[i][3:0], command[i][63:32]);
        end
        default: quiesce();
      endcase
    end
    quiesce();
    $display("INFO scenario %s: %0d commands, %0d hits, at cycle %0d", name, count, hits, cycle);
  endtask

  // Repeats the first hits of the loaded scenario in random order, so that most of them find their lattice
  // cached and rows leave back to back
  task automatic play_repeats(input string name, input int distinct, input int count);
    logic [255:0] records [$];
    logic [511:0] beats [$];
    int hits;
    load_scenario(name);
    hits = 0;
    for (int i = 0; i < command_count && records.size() < distinct; i++) begin
      if (command[i][271:264] == 8'h00) begin
        records.push_back(command[i][255:0]);
        beats.push_back(expected_beat[hits]);
        hits++;
      end
    end
    if (records.size() == 0) begin
      fail("RUN", {name, ": no hits to repeat"});
      return;
    end
    for (int i = 0; i < count && failures < ReportLimit && !stalled; i++) begin
      int pick;
      logic [255:0] record;
      logic [511:0] beat;
      pick = $urandom_range(0, records.size() - 1);
      record = records[pick];
      beat = beats[pick];
      wait_room();
          record[255:240] = next_tag;
      beat[15:0] = next_tag;
      outstanding[next_tag] = beat;
      next_tag++;
      hit_queue.push_back(record);
    end
    quiesce();
    $display("INFO repeats of %0d hits of %s: %0d hits, at cycle %0d", records.size(), name, count, cycle);
  endtask

  initial begin : main
    int commands;
    int cached_commands;
    int repeats;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("commands=%d", commands)) commands = 1500;
    if (!$value$plusargs("cached=%d", cached_commands)) cached_commands = 1200;
    if (!$value$plusargs("repeats=%d", repeats)) repeats = 1500;
    void'($urandom(seed));
    load_l1();

    // Both resets together, longer than the minimum of 8 cfg_clk cycles
    #(0.2ns);
    repeat (40) @(posedge clk);
    #(0.2ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(DriveDelay + 0.05ns);
    checking = 1'b1;
    held_beats = 0;
    traffic_on = 1'b1;

    background = BackgroundHarmless;
    play("random", commands);
    background = BackgroundInvalidate;
    play("miss", MaxCommands);
    play_repeats("miss", 16, repeats);
    play_repeats("miss", 4, 2 * repeats);
    background = BackgroundHarmless;
    play("cached", cached_commands);
    background = BackgroundNone;
    while (register_busy) @(posedge cfg_clk);
    traffic_on = 1'b0;
    repeat (40) @(posedge clk);

    if (outstanding.size() != 0 && !stalled) fail("ROW", $sformatf("%0d rows never returned", outstanding.size()));
    if (frozen_cycles == 0 || frozen_with_s14 == 0) fail("RUN", "no frozen cycle with a beat waiting in stage 14");
    if (l1_requests == 0 || rows_checked == 0) fail("RUN", "no L1 request or no row");
    if (Netlist && active_into_freeze == '0) fail("RUN", "no register was moving when a freeze began");

    $display("FIGURE cycles %0d, frozen %0d in %0d runs (longest %0d), %0d with a beat in stage 14", cycle,
             frozen_cycles, freeze_runs, longest_run, frozen_with_s14);
    $display("FIGURE hits %0d, rows checked %0d, L1 requests %0d, L1 lines %0d", hits_sent, rows_checked,
             l1_requests, l1_lines);
    $display("FIGURE SRAM enables: %0d in frozen cycles, %0d in open cycles; write enables high in frozen cycles %0d",
             sram_enabled_frozen, sram_enables_open, sram_we_frozen);
    $display("FIGURE background register accesses %0d, of which invalidations %0d", background_accesses,
             background_invalidations);
    $display("FIGURE freeze copies late %0d, early %0d; skid count mismatches %0d", copies_late, copies_early,
             skid_mismatches);
    if (Netlist) begin
      $display("FIGURE registers inside the freeze: %0d, changed in an open cycle %0d, changing into a freeze %0d",
               HeldCount, $countones(ever_changed), $countones(active_into_freeze));
      $display("FIGURE frozen cycles ending with a register change %0d, register changes %0d", hold_edges_failed,
               hold_bits_failed);
      $display("ACTIVE %h", active_into_freeze);
      $display("EVER %h", ever_changed);
      $display("OUTSIDE %h", outside_in_freeze);
    end
    `ifdef FREEZE_RTL
    report_indexes();
    `endif
    if (failures == 0) begin
      $display("FREEZECHECK PASS");
    end else begin
      $display("FREEZECHECK FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

  initial begin : limit
    #(100us);
    fail("RUN", "time limit");
    $display("FREEZECHECK FAIL");
    $finish;
  end

  `ifdef FREEZE_RTL
  // Index bounds on the RTL. The footprint picks from its six depths with 3-bit indexes, and the pre-decoder
  // from its contexts with a 2-bit one. Each index is checked where the value read is loaded for a valid stage.
  localparam int Depths = 6;

  int index_checks [3] = '{0, 0, 0};
  int index_spare [3] = '{0, 0, 0};

  task automatic check_indexes();
    logic [2:0] index;
    int contexts;

    // Stage 4 to 5: row at the clamped depth of each natural depth
    for (int natural = 0; natural < Depths; natural++) begin
      index = dut.u_footprint.depth_choice[natural];
      if (dut.u_footprint.front_run === 1'b1 && dut.u_footprint.valid_4 === 1'b1) begin
        index_checks[0]++;
        assert (!$isunknown(index) && index < Depths)
        else fail("INDEX", $sformatf("footprint depth_choice[%0d] = %0d indexes row_at_depth_4 in a valid stage 4",
                                     natural, index));
      end else if ($isunknown(index) || index >= Depths) begin
        index_spare[0]++;
      end
    end

    // Stage 6 to 7: depth and row choice at the natural depth
    index = dut.u_footprint.natural_depth;
    if (dut.u_footprint.front_run === 1'b1 && dut.u_footprint.valid_6 === 1'b1) begin
      index_checks[1]++;
      assert (!$isunknown(index) && index < Depths)
      else fail("INDEX", $sformatf("footprint natural_depth = %0d indexes depth_choice_6 and row_choice_6 %s",
                                   index, "in a valid stage 6"));
    end else if ($isunknown(index) || index >= Depths) begin
      index_spare[1]++;
    end

    // Pre-decoder step: block, edges and values of the stepping context
    contexts = dut.u_decoder.u_pre.CONTEXTS;
    if (dut.u_decoder.u_pre.hold === 1'b0 && dut.u_decoder.u_pre.step_valid === 1'b1) begin
      index_checks[2]++;
      assert (!$isunknown(dut.u_decoder.u_pre.step_context) && dut.u_decoder.u_pre.step_context < contexts)
      else fail("INDEX", $sformatf("pre-decoder step_context = %0d of %0d contexts in a valid step",
                                   dut.u_decoder.u_pre.step_context, contexts));
    end else if ($isunknown(dut.u_decoder.u_pre.step_context) || dut.u_decoder.u_pre.step_context >= contexts) begin
      index_spare[2]++;
    end
  endtask

  task automatic report_indexes();
    $display("FIGURE index checks: footprint stage 4 %0d, footprint stage 6 %0d, pre-decoder step %0d",
             index_checks[0], index_checks[1], index_checks[2]);
    $display("FIGURE indexes out of range or unknown where unused: %0d, %0d, %0d", index_spare[0], index_spare[1],
             index_spare[2]);
    if (index_checks[0] == 0 || index_checks[1] == 0 || index_checks[2] == 0) begin
      fail("INDEX", "an index site was never used in a valid stage");
    end
  endtask
  `endif

endmodule
