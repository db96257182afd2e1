// Scan shift through every chain of the netlist, from an unknown start
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 32;
  localparam int MaxCycles = 8192;
  localparam realtime ClkPeriod = 10ns;
  localparam realtime CfgPeriod = 10ns;
  // cfg_clk runs apart from clk, so a chain that mixed the two would show
  localparam realtime CfgOffset = 3.3ns;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  wire          hit_ready;
  wire          node_out_valid;
  wire  [511:0] node_out_data;
  wire          isect_valid;
  wire  [511:0] isect_data;
  wire          l1_req_valid;
  wire  [33:0]  l1_req_addr;
  wire  [4:0]   l1_req_id;
  wire          l1_rsp_ready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Shift mode: scan enabled, resets held off and passed straight through
  kalimba_lod dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hit_valid      (1'b0),
    .hit_ready      (hit_ready),
    .hit_data       ('0),
    .node_in_valid  (1'b0),
    .node_in_data   ('0),
    .node_out_valid (node_out_valid),
    .node_out_data  (node_out_data),
    .isect_valid    (isect_valid),
    .isect_ready    (1'b0),
    .isect_data     (isect_data),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (1'b0),
    .l1_req_addr    (l1_req_addr),
    .l1_req_id      (l1_req_id),
    .l1_rsp_valid   (1'b0),
    .l1_rsp_ready   (l1_rsp_ready),
    .l1_rsp_id      ('0),
    .l1_rsp_last    (1'b0),
    .l1_rsp_data    ('0),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_rdata      (reg_rdata)
  );

  // Expected chains
  int length [Chains];
  int invert [Chains];
  int pattern_bits;
  int cycles;

  // Pattern in and samples out, by rising edges of the chain's clock
  logic pattern [Chains][MaxCycles];
  logic seen [Chains][MaxCycles];
  int clk_edges = 0;
  int cfg_edges = 0;

  initial begin
    string path;
    int file;
    int longest;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("pattern=%d", pattern_bits)) begin
      pattern_bits = 200;
    end
    longest = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(file, "%d %d", length[chain], invert[chain]) != 2) begin
        $fatal(1, "%s: no line for chain %0d", path, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    cycles = longest + pattern_bits + 1;
    if (cycles > MaxCycles) begin
      $fatal(1, "chains of %0d registers need more than %0d cycles", longest, MaxCycles);
    end

    // One 16-bit LFSR a chain, each from its own seed
    for (int chain = 0; chain < Chains; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < MaxCycles; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Clocks
  initial begin
    #(ClkPeriod / 2);
    forever begin
      clk = 1'b1;
      #(ClkPeriod / 2);
      clk = 1'b0;
      #(ClkPeriod / 2);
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

  // Sample after each rising edge, then present the next pattern bit
  always @(negedge clk) begin
    clk_edges++;
    if (clk_edges < MaxCycles) begin
      for (int chain = 0; chain < Chains - 1; chain++) begin
        seen[chain][clk_edges] = scan_out[chain];
        scan_in[chain] = pattern[chain][clk_edges];
      end
    end
  end

  always @(negedge cfg_clk) begin
    cfg_edges++;
    if (cfg_edges < MaxCycles) begin
      seen[Chains - 1][cfg_edges] = scan_out[Chains - 1];
      scan_in[Chains - 1] = pattern[Chains - 1][cfg_edges];
    end
  end

  // After the last chain has shown its whole pattern, compare
  initial begin
    int failed;
    failed = 0;
    wait (cycles > 0);
    wait (clk_edges > cycles && cfg_edges > cycles);
    for (int chain = 0; chain < Chains; chain++) begin
      int first_known;
      int mismatches;
      int unknown;
      first_known = -1;
      mismatches = 0;
      unknown = 0;

      // The last register holds its unknown start until the first pattern bit arrives
      for (int cycle = 1; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] === 1'b0 || seen[chain][cycle] === 1'b1) begin
          first_known = cycle;
          break;
        end
      end

      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        logic sample;
        sample = seen[chain][length[chain] + bit_index];
        if (sample !== 1'b0 && sample !== 1'b1) begin
          unknown++;
        end else if (sample !== (pattern[chain][bit_index] ^ invert[chain][0])) begin
          mismatches++;
        end
      end

      if (first_known == length[chain] && mismatches == 0 && unknown == 0) begin
        $display("CHAIN %0d length %0d first_known %0d invert %0d mismatches %0d unknown %0d PASS",
                 chain, length[chain], first_known, invert[chain], mismatches, unknown);
      end else begin
        failed++;
        $display("CHAIN %0d length %0d first_known %0d invert %0d mismatches %0d unknown %0d FAIL",
                 chain, length[chain], first_known, invert[chain], mismatches, unknown);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failed, Chains);
    end
    $finish;
  end

endmodule
