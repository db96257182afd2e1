// Unit bench for the hit port, footprint and edge agreement under random stalls and invalidations
module kl_front_tb
  import kl_pkg::*;
;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     hit_valid = 1'b0;
  logic                     hit_ready;
  logic [HIT_WIDTH-1:0]     hit_data = '0;
  logic [BIAS_WIDTH-1:0]    set_bias = '0;
  logic [BASE_WIDTH-1:0]    set_base = '0;
  logic                     freeze = 1'b0;
  logic                     front_hold = 1'b0;
  logic                     inv_req = 1'b0;
  logic                     hp_valid;
  logic                     hp_inv;
  logic [HIT_WIDTH-1:0]     hp_data;
  logic [BIAS_WIDTH-1:0]    hp_bias;
  logic [BASE_WIDTH-1:0]    hp_base;
  logic                     hp_take;
  logic                     fp_valid;
  logic                     fp_inv;
  logic [DEPTH_WIDTH-1:0]   fp_depth;
  logic [ROW_WIDTH-1:0]     fp_row;
  logic [TAG_WIDTH-1:0]     fp_tag;
  logic [INDEX_WIDTH-1:0]   fp_subtri;
  logic [BASE_WIDTH-1:0]    fp_base;
  logic [INDEX_WIDTH-1:0]   fp_ahead_subtri;
  logic [3*INDEX_WIDTH-1:0] fp_ahead_nbr;
  logic                     ea_valid;
  logic                     ea_inv;
  logic [DEPTH_WIDTH-1:0]   ea_depth;
  logic [ROW_WIDTH-1:0]     ea_row;
  logic [TAG_WIDTH-1:0]     ea_tag;
  logic [INDEX_WIDTH-1:0]   ea_subtri;
  logic [EDGES_WIDTH-1:0]   ea_edges;
  logic [BASE_WIDTH-1:0]    ea_base;

  kl_hit_port port (.*);
  kl_footprint footprint (.*);
  kl_edge_agree agree (.*);

  always #1 clk = !clk;

  string vector_file;
  string result_file;
  int    stall_percent;
  int    in;
  int    out;
  int    status;
  logic  run_sampled;
  logic  inv_sampled;
  logic  token_sampled;
  int    accepted = 0;
  int    accepted_before;
  int    accepted_at_sight;
  logic  sight_pending = 1'b0;
  logic  more;
  logic [HIT_WIDTH-1:0]  next_data;
  logic [BIAS_WIDTH-1:0] next_bias;
  logic [BASE_WIDTH-1:0] next_base;

  task automatic read_vector();
    status = $fscanf(in, "%h %h %h\n", next_data, next_bias, next_base);
    more = status == 3;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("stall=%d", stall_percent)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE +stall=PERCENT");
    end
    in = $fopen(vector_file, "r");
    out = $fopen(result_file, "w");
    read_vector();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (more) begin
      @(negedge clk);
      if (hit_valid && hit_ready_sampled) begin
        read_vector();
      end
      hit_valid = more && ($urandom_range(99) < 80);
      hit_data = next_data;
      set_bias = next_bias;
      set_base = next_base;
      freeze = $urandom_range(99) < stall_percent;
      front_hold = $urandom_range(99) < stall_percent / 2;

      // Register port stand-in: a request waits until its token reaches the tag stage
      if (inv_sampled) begin
        inv_req = 1'b0;
      end else if (!inv_req && $urandom_range(99) < 2) begin
        inv_req = 1'b1;
        accepted_before = accepted;
        sight_pending = 1'b1;
      end
    end

    hit_valid = 1'b0;
    freeze = 1'b0;
    front_hold = 1'b0;
    while (inv_req) begin
      @(negedge clk);
      if (inv_sampled) inv_req = 1'b0;
    end
    repeat (20) @(negedge clk);
    $fclose(in);
    $fclose(out);
    $finish;
  end

  // Handshake, stage-7 loads and the token's tag-stage arrival seen at each edge
  logic hit_ready_sampled;

  always @(posedge clk) begin
    hit_ready_sampled <= hit_ready;
    run_sampled <= !freeze && !front_hold;
    inv_sampled <= ea_inv && !freeze && !front_hold;
    token_sampled <= fp_inv && !freeze && !front_hold;
    if (hit_valid && hit_ready) begin
      accepted <= accepted + 1;
    end
    if (sight_pending) begin
      sight_pending <= 1'b0;
      accepted_at_sight <= accepted + 32'(hit_valid && hit_ready);
    end
  end

  // A token must follow every hit accepted before its request and may follow those accepted up to the edge at
  // which the hit port first sees the request
  always @(negedge clk) begin
    if (rst_n && run_sampled && ea_valid) begin
      $fwrite(out, "H %h %h %h %h %h %h\n", ea_depth, ea_row, ea_tag, ea_subtri, ea_edges, ea_base);
    end
    if (rst_n && token_sampled) begin
      $fwrite(out, "C %0d %0d\n", accepted_before, accepted_at_sight);
    end
  end

endmodule
