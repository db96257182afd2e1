// Register port netlist with skewed flop inputs, rst_n falling near each edge of a write
`timescale 1ps / 1ps

// Transport delay ahead of a flop's data input
module kl_regs_skew_delay #(
    parameter int DELAY = 0
) (
    input  wire d_in,
    output reg  d_out
);

  always begin
    d_out <= #(DELAY) d_in;
    @(d_in);
  end

endmodule

module kl_regs_skew_tb;

  import kl_pkg::*;

  localparam time ClockPeriod = 708;
  localparam time ConfigPeriod = 2856;
  // Both clocks repeat their phases every 168,504 ps, so every case starts at the same phase
  localparam time Slot = 168504;
  localparam int ResetCycles = 20;
  localparam int Patience = 40;
  localparam int Kinds = 6;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        cfg_rst_pin_n = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [3:0]  set_bias;
  logic [31:0] set_base;
  logic        inv_req;

  always #(ClockPeriod / 2) clk = !clk;
  always #(ConfigPeriod / 2) cfg_clk = !cfg_clk;

  kl_reset_sync clk_reset (.clk(clk), .rst_in_n(rst_pin_n), .test_mode(1'b0), .rst_out_n(rst_n));
  kl_reset_sync cfg_reset (.clk(cfg_clk), .rst_in_n(cfg_rst_pin_n), .test_mode(1'b0), .rst_out_n(cfg_rst_n));

  kl_regs regs (
      .clk(clk),
      .rst_n(rst_n),
      .rst_in_n(rst_pin_n),
      .cfg_clk(cfg_clk),
      .cfg_rst_n(cfg_rst_n),
      .test_mode(1'b0),
      .reg_req(reg_req),
      .reg_ack(reg_ack),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(reg_rdata),
      .set_bias(set_bias),
      .set_base(set_base),
      .inv_req(inv_req),
      .inv_apply(1'b0)
  );

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "landing";
      1: return "start";
      2: return "perform";
      3: return "return";
      4: return "synced";
      default: return "ack";
    endcase
  endfunction

  // First cfg_clk rising edge after a time
  function automatic time next_config_edge(input time moment);
    return ConfigPeriod / 2 + ConfigPeriod * ((moment + ConfigPeriod / 2) / ConfigPeriod);
  endfunction

  // Acknowledges and settings as the requester sees them
  int  ack_count = 0;
  time ack_rise = 0;

  always @(posedge reg_ack) begin
    ack_count++;
    ack_rise = $time;
  end

  logic       recording = 1'b0;
  logic [3:0] last_bias = '0;
  logic [3:0] bias_history[$];

  always @(negedge clk) begin
    if (recording && set_bias !== last_bias) begin
      bias_history.push_back(set_bias);
    end
    last_bias = set_bias;
  end

  // One four-phase access to LOD_BIAS; lost when no acknowledge comes
  task automatic access(input logic write, input logic [31:0] data, output time acked, output logic [3:0] bias_seen,
                        output logic [31:0] read_seen, output bit lost, output time requested);
    int waited;
    lost = 1'b1;
    acked = 0;
    bias_seen = 'x;
    read_seen = 'x;
    @(negedge cfg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > Patience) return;
    end
    reg_write = write;
    reg_addr = REG_LOD_BIAS;
    reg_wdata = data;
    reg_req = 1'b1;
    requested = $time;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > Patience) begin
        reg_req = 1'b0;
        return;
      end
    end
    lost = 1'b0;
    acked = ack_rise;
    bias_seen = set_bias;
    read_seen = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // First change of the settings in the undisturbed write, its clk-side perform
  time perform_time = 0;
  bit  watching = 1'b0;

  always @(set_bias) begin
    if (watching && perform_time == 0) perform_time = $time;
  end

  // Reference edges of the first access, from a case without a reset, relative to the case start
  time reference[Kinds];
  int  window = 150;
  int  step = 5;
  int  ack_window = 0;
  int  cases = 0;
  int  faults = 0;
  int  complete_count[2][Kinds];
  int  pending_count[2][Kinds];
  int  fault_count[2][Kinds];

  // The swept access is a write of 5, or a read of LOD_BIAS after an earlier write of 3. Either one starts at the
  // same time in its case, so both share the reference edges.
  task automatic run_case(input bit read_first, input int kind, input int offset, input bit calibrate);
    localparam time AccessStart = 24 * ConfigPeriod + ConfigPeriod / 4;
    longint      start;
    longint      fall;
    longint      rise;
    time         acked[4];
    time         requested[4];
    logic [3:0]  bias_seen[4];
    logic [31:0] read_seen[4];
    bit          lost[4];
    bit          complete;
    string       first;
    string       problems;
    string       history;
    string       expected;

    // Both domains in reset from a slot boundary
    #((Slot - $time % Slot) % Slot);
    start = $time;
    reg_req = 1'b0;
    recording = 1'b0;
    rst_pin_n <= 1'b0;
    cfg_rst_pin_n <= 1'b0;
    #(10 * ConfigPeriod);
    rst_pin_n <= 1'b1;
    cfg_rst_pin_n <= 1'b1;
    #(3 * ConfigPeriod + ConfigPeriod / 4);
    perform_time = 0;
    fall = start + longint'(reference[kind]) + offset;
    rise = 0;
    lost[3] = 1'b0;
    if (read_first) begin
      access(1'b1, 32'd3, acked[3], bias_seen[3], read_seen[3], lost[3], requested[3]);
    end
    if ($time > start + AccessStart) begin
      $display("FAIL write 3 ahead of the read ran past the start of the swept access");
      faults++;
    end else begin
      #(start + AccessStart - $time);
    end
    ack_count = 0;
    bias_history.delete();
    watching = calibrate;

    // The pin is driven after the edges of its time step, so a fall on an edge comes just after it
    fork
      if (!calibrate) begin
        #(fall - $time);
        rst_pin_n <= 1'b0;
        #(ResetCycles * ClockPeriod);
        rst_pin_n <= 1'b1;
        rise = $time;
        recording = 1'b1;
      end
      begin
        access(!read_first, 32'd5, acked[0], bias_seen[0], read_seen[0], lost[0], requested[0]);
        access(1'b1, 32'd9, acked[1], bias_seen[1], read_seen[1], lost[1], requested[1]);
        access(1'b0, 32'd0, acked[2], bias_seen[2], read_seen[2], lost[2], requested[2]);
      end
    join
    repeat (4) @(negedge cfg_clk);
    watching = 1'b0;

    // Edges of the undisturbed write
    if (calibrate) begin
      if (lost[0] || lost[1] || lost[2] || bias_seen[0] !== 4'd5 || read_seen[2] !== 32'd9 || ack_count != 3
          || perform_time == 0) begin
        $display("FAIL calibration: accesses without a reset went wrong (acknowledges %0d, read %h)", ack_count,
                 read_seen[2]);
        faults++;
        return;
      end
      reference[0] = next_config_edge(requested[0]) - start;
      reference[1] = next_config_edge(next_config_edge(requested[0])) - start;
      reference[2] = perform_time - start;
      reference[3] = next_config_edge(perform_time) - start;
      reference[4] = next_config_edge(next_config_edge(perform_time)) - start;
      reference[5] = acked[0] - start;
      return;
    end

    // The first access is complete when reg_ack rose before the fall, or at the first edge after it within
    // reg_ack's own input delay, where its register still sampled the state from before the fall
    first = read_first ? "read" : "write 5";
    problems = "";
    complete = !lost[0] && longint'(acked[0]) <= fall + ack_window;
    if (lost[3]) begin
      problems = {problems, " write 3 ahead of the read lost"};
    end
    if (lost[0] || lost[1] || lost[2]) begin
      problems = {problems, $sformatf(" lost access (%s %0d, write 9 %0d, read %0d)", first, lost[0], lost[1],
                                      lost[2])};
    end
    if (ack_count != 3) begin
      problems = {problems, $sformatf(" %0d acknowledges for 3 accesses", ack_count)};
    end
    if (!lost[0] && !complete && longint'(acked[0]) <= rise) begin
      problems = {problems, $sformatf(" %s acknowledged %0d ps after the fall, in reset", first,
                                      longint'(acked[0]) - fall)};
    end
    if (!lost[0] && !read_first && bias_seen[0] !== 4'd5) begin
      problems = {problems, $sformatf(" write 5 acknowledged with set_bias %0d", bias_seen[0])};
    end
    // A complete read returns the value from before the reset, a repeated one the reset value
    if (!lost[0] && read_first && read_seen[0] !== (complete ? 32'd3 : 32'd0)) begin
      problems = {problems, $sformatf(" first read returned %0d, expected %0d", read_seen[0], complete ? 3 : 0)};
    end
    if (!lost[1] && bias_seen[1] !== 4'd9) begin
      problems = {problems, $sformatf(" write 9 acknowledged with set_bias %0d", bias_seen[1])};
    end
    if (!lost[2] && read_seen[2] !== 32'd9) begin
      problems = {problems, $sformatf(" last read returned %0d", read_seen[2])};
    end
    if (!lost[0] && !lost[1] && acked[1] <= acked[0]) begin
      problems = {problems, " acknowledges out of order"};
    end

    // Settings after the release: the write of 5 again only if it was still pending
    history = "";
    foreach (bias_history[index]) begin
      history = {history, index ? "," : "", $sformatf("%0d", bias_history[index])};
    end
    expected = complete || read_first ? "9" : "5,9";
    if (complete && !read_first && history.substr(0, 0) == "5") begin
      problems = {problems, " write 5 performed again after its acknowledge"};
    end
    if (history != expected) begin
      problems = {problems, $sformatf(" set_bias after the release %s, expected %s", history == "" ? "-" : history,
                                      expected)};
    end

    cases++;
    if (complete) complete_count[read_first][kind]++;
    else pending_count[read_first][kind]++;
    $display("CASE %s %s %0d %s, reg_ack %s, %0d acknowledges, set_bias after the release %s, last read %0d:%s",
             read_first ? "read" : "write", kind_name(kind), offset, complete ? "complete" : "pending",
             lost[0] ? "never rose" : $sformatf("%+0d ps from the fall", longint'(acked[0]) - fall), ack_count,
             history == "" ? "-" : history, read_seen[2], problems == "" ? " ok" : {" FAULT", problems});
    if (problems != "") begin
      fault_count[read_first][kind]++;
      faults++;
    end
  endtask

  initial begin
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("ack_window=%d", ack_window));

    run_case(1'b0, 0, 0, 1'b1);
    if (faults == 0) begin
      for (int kind = 0; kind < Kinds; kind++) begin
        $display("EDGE %s %0d", kind_name(kind), reference[kind]);
      end

      for (int read_first = 0; read_first < 2; read_first++) begin
        for (int kind = 0; kind < Kinds; kind++) begin
          for (int offset = -window; offset <= window; offset += step) begin
            run_case(read_first[0], kind, offset, 1'b0);
          end
          $display("KIND %s %s cases %0d complete %0d pending %0d faults %0d", read_first ? "read" : "write",
                   kind_name(kind), complete_count[read_first][kind] + pending_count[read_first][kind],
                   complete_count[read_first][kind], pending_count[read_first][kind], fault_count[read_first][kind]);
        end
      end
    end

    $display("CASES %0d", cases);
    $display("SKEWCHECK %s", faults == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
