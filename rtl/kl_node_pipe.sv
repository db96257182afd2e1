// Node-return pass-through, two register stages
//
// Traversal's node-return bus crosses the block in exactly two cycles, with no ready and no reset. The valid
// flops load every cycle so that a single beat never repeats, and only the data flops are clock-gated by valid.
// Each stage splits its data into groups with a gate of their own, to keep the gated clock nets short.
module kl_node_pipe #(
    parameter int WIDTH = 512,
    parameter int GROUPS = 8
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             node_in_valid,
    input  logic [WIDTH-1:0] node_in_data,
    output logic             node_out_valid,
    output logic [WIDTH-1:0] node_out_data
);

  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  logic valid_a;

  // Valid bits, ungated and without reset
  always_ff @(posedge clk) begin
    valid_a <= node_in_valid;
    node_out_valid <= valid_a;
  end

  // Data stages behind their gates
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                   clock_a;
    logic                   clock_b;
    logic [GROUP_WIDTH-1:0] data_a;
    logic [GROUP_WIDTH-1:0] data_b;

    kl_clock_gate gate_a (
        .clk(clk),
        .enable(node_in_valid),
        .test_enable(scan_en),
        .gated_clk(clock_a)
    );

    kl_clock_gate gate_b (
        .clk(clk),
        .enable(valid_a),
        .test_enable(scan_en),
        .gated_clk(clock_b)
    );

    always_ff @(posedge clock_a) begin
      data_a <= node_in_data[group*GROUP_WIDTH+:GROUP_WIDTH];
    end

    always_ff @(posedge clock_b) begin
      data_b <= data_a;
    end

    assign node_out_data[group*GROUP_WIDTH+:GROUP_WIDTH] = data_b;
  end

endmodule
