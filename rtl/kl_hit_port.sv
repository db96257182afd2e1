// Two-entry skid on the hit link
//
// The head entry feeds the footprint unit directly and the second entry takes a record that arrives while the
// head is held. The settings a hit uses later are copied in beside each record at acceptance. hit_ready is a
// registered "skid not full", so the record already in flight when the front end holds always finds room.
module kl_hit_port
  import kl_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  hit_valid,
    output logic                  hit_ready,
    input  logic [HIT_WIDTH-1:0]  hit_data,
    input  logic [BIAS_WIDTH-1:0] set_bias,
    input  logic [BASE_WIDTH-1:0] set_base,
    output logic                  hp_valid,
    output logic [HIT_WIDTH-1:0]  hp_data,
    output logic [BIAS_WIDTH-1:0] hp_bias,
    output logic [BASE_WIDTH-1:0] hp_base,
    input  logic                  hp_take
);

  logic                  second_valid;
  logic [HIT_WIDTH-1:0]  second_data;
  logic [BIAS_WIDTH-1:0] second_bias;
  logic [BASE_WIDTH-1:0] second_base;
  logic                  accept;
  logic                  head_valid_next;
  logic                  second_valid_next;

  assign accept = hit_valid & hit_ready;

  // Occupancy; the second entry only holds a record while the head does
  always_comb begin
    if (hp_take) begin
      head_valid_next = second_valid | accept;
      second_valid_next = 1'b0;
    end else begin
      head_valid_next = hp_valid | accept;
      second_valid_next = second_valid | (hp_valid & accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      hp_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= !second_valid_next;
    end
  end

  // Entries load whenever they are free, so hit_valid never reaches the load enables
  always_ff @(posedge clk) begin
    if (hp_take || !hp_valid) begin
      if (second_valid) begin
        hp_data <= second_data;
        hp_bias <= second_bias;
        hp_base <= second_base;
      end else begin
        hp_data <= hit_data;
        hp_bias <= set_bias;
        hp_base <= set_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!second_valid) begin
      second_data <= hit_data;
      second_bias <= set_bias;
      second_base <= set_base;
    end
  end

endmodule
