// Control outputs after both resets at their minimum lengths, from an unknown start
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime ClkPeriod = 0.709ns;
  localparam realtime CfgPeriod = 2.857ns;
  // cfg_clk starts at an arbitrary phase of clk
  localparam realtime CfgOffset = 0.37ns;
  localparam realtime ResetStart = 0.1ns;
  localparam int ClkResetCycles = 16;
  localparam int CfgResetCycles = 8;
  localparam int CyclesAfter = 200;
  localparam int Outputs = 6;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [31:0]  scan_in = 'x;
  wire  [31:0]  scan_out;
  logic         hit_valid = 1'bx;
  wire          hit_ready;
  logic [255:0] hit_data = 'x;
  logic         node_in_valid = 1'bx;
  logic [511:0] node_in_data = 'x;
  wire          node_out_valid;
  wire  [511:0] node_out_data;
  wire          isect_valid;
  logic         isect_ready = 1'bx;
  wire  [511:0] isect_data;
  wire          l1_req_valid;
  logic         l1_req_ready = 1'bx;
  wire  [33:0]  l1_req_addr;
  wire  [4:0]   l1_req_id;
  logic         l1_rsp_valid = 1'bx;
  wire          l1_rsp_ready;
  logic [4:0]   l1_rsp_id = 'x;
  logic         l1_rsp_last = 1'bx;
  logic [511:0] l1_rsp_data = 'x;
  logic         reg_req = 1'bx;
  wire          reg_ack;
  logic         reg_write = 1'bx;
  logic [3:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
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

  // Functional mode with an idle environment. Data, addresses and scan inputs stay unknown throughout, so that
  // none of them can be what makes a control output known.
  initial begin
    #(ResetStart);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    hit_valid = 1'b0;
    node_in_valid = 1'b0;
    isect_ready = 1'b1;
    l1_req_ready = 1'b1;
    l1_rsp_valid = 1'b0;
    reg_req = 1'b0;
  end

  // Each reset at its minimum length
  initial begin
    #(ResetStart + ClkResetCycles * ClkPeriod);
    rst_n = 1'b1;
  end

  initial begin
    #(ResetStart + CfgResetCycles * CfgPeriod);
    cfg_rst_n = 1'b1;
  end

  // Control outputs, sampled midway through every clk cycle. Each domain enters reset within three edges of its
  // clock after the reset pin falls, and node_out_valid follows node_in_valid two clk cycles later, so each output
  // is checked from then on.
  localparam int EntryEdges = 3;
  localparam int PassEdges = 2;

  logic [Outputs-1:0] control;
  string names [Outputs] = '{"hit_ready", "isect_valid", "l1_req_valid", "l1_rsp_ready", "reg_ack",
                             "node_out_valid"};
  assign control = {node_out_valid, reg_ack, l1_rsp_ready, l1_req_valid, isect_valid, hit_ready};

  int unknown [Outputs];
  int high_in_reset [Outputs];
  int ones [Outputs];
  int samples [Outputs];
  int reported;
  int clk_edges;
  int cfg_edges;

  initial begin
    clk_edges = 0;
    cfg_edges = 0;
    #(ResetStart);
    fork
      forever @(posedge clk) clk_edges++;
      forever @(posedge cfg_clk) cfg_edges++;
    join_none
  end

  initial begin
    logic [Outputs-1:0] checked;
    logic [Outputs-1:0] in_reset;
    int failed;
    reported = 0;
    for (int index = 0; index < Outputs; index++) begin
      unknown[index] = 0;
      high_in_reset[index] = 0;
      ones[index] = 0;
      samples[index] = 0;
    end

    #(ResetStart);
    while (clk_edges < ClkResetCycles + CyclesAfter) begin
      @(negedge clk);
      checked = {clk_edges >= PassEdges, cfg_edges >= EntryEdges, {4{clk_edges >= EntryEdges}}};
      in_reset = {1'b0, cfg_rst_n === 1'b0, {4{rst_n === 1'b0}}};
      for (int index = 0; index < Outputs; index++) begin
        if (!checked[index]) begin
          continue;
        end
        samples[index]++;
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown[index]++;
          if (reported < 12) begin
            reported++;
            $display("UNKNOWN %s at %0.3f ns", names[index], $realtime);
          end
        end else if (control[index] === 1'b1) begin
          ones[index]++;
          if (in_reset[index]) begin
            high_in_reset[index]++;
          end
        end
      end
    end

    failed = 0;
    for (int index = 0; index < Outputs; index++) begin
      $display("OUTPUT %s samples %0d unknown %0d high %0d high_in_reset %0d %s", names[index], samples[index],
               unknown[index], ones[index], high_in_reset[index],
               (unknown[index] == 0 && high_in_reset[index] == 0) ? "PASS" : "FAIL");
      if (unknown[index] != 0 || high_in_reset[index] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL");
      $error("%0d of %0d control outputs unknown or high in reset", failed, Outputs);
    end
    $finish;
  end

endmodule
