// Unit bench for the pass-through: two-cycle latency, single beats, idle cycles
module kl_node_pipe_tb;

  logic         clk = 1'b0;
  logic         node_in_valid = 1'b0;
  logic [511:0] node_in_data = '0;
  logic         node_out_valid;
  logic [511:0] node_out_data;
  logic         valid_history [2];
  logic [511:0] data_history [2];
  int           errors = 0;
  int           beats = 0;

  kl_node_pipe pipe (
      .clk(clk),
      .scan_en(1'b0),
      .node_in_valid(node_in_valid),
      .node_in_data(node_in_data),
      .node_out_valid(node_out_valid),
      .node_out_data(node_out_data)
  );

  always #1 clk = !clk;

  initial begin
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (cycle >= 4) begin
        if (node_out_valid !== valid_history[1]) begin
          $display("ERROR: valid %b, want %b at cycle %0d", node_out_valid, valid_history[1], cycle);
          errors++;
        end
        if (valid_history[1] && node_out_data !== data_history[1]) begin
          $display("ERROR: data differs at cycle %0d", cycle);
          errors++;
        end
        beats += int'(node_out_valid);
      end
      valid_history[1] = valid_history[0];
      data_history[1] = data_history[0];
      node_in_valid = $urandom_range(99) < (cycle % 1000 < 500 ? 10 : 70);
      for (int word = 0; word < 16; word++) begin
        node_in_data[32*word+:32] = $urandom;
      end
      valid_history[0] = node_in_valid;
      data_history[0] = node_in_data;
    end
    if (errors == 0 && beats > 0) $display("PASS kl_node_pipe: %0d beats", beats);
    else $display("FAIL kl_node_pipe: %0d errors, %0d beats", errors, beats);
    $finish;
  end

endmodule
