// Two-entry skid on the hit link, and the place where an invalidation joins the hit order
//
// The head entry feeds the footprint unit directly and the second entry takes a record that arrives while the
// head is held. The settings a hit uses later are copied in beside each record at acceptance. hit_ready is a
// registered "skid not full", so the record already in flight when the front end holds always finds room. A
// pending invalidation is handed on as a token in place of a hit, behind the records that were in the skid when
// it was first seen and ahead of every later one.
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
    input  logic                  inv_req,
    output logic                  hp_valid,
    output logic                  hp_inv,
    output logic [HIT_WIDTH-1:0]  hp_data,
    output logic [BIAS_WIDTH-1:0] hp_bias,
    output logic [BASE_WIDTH-1:0] hp_base,
    input  logic                  hp_take
);

  logic                  head_valid;
  logic                  second_valid;
  logic [HIT_WIDTH-1:0]  second_data;
  logic [BIAS_WIDTH-1:0] second_bias;
  logic [BASE_WIDTH-1:0] second_base;
  logic                  accept;
  logic                  hit_take;
  logic                  head_valid_next;
  logic                  second_valid_next;

  // Invalidation token
  logic       inv_seen;
  logic       inv_sent;
  logic [1:0] inv_ahead;
  logic       inv_due;

  assign inv_due = inv_seen & !inv_sent & (inv_ahead == 2'd0);
  assign hp_valid = head_valid | inv_due;
  assign hp_inv = inv_due;
  assign hit_take = hp_take & !inv_due;

  assign accept = hit_valid & hit_ready;

  // Occupancy; the second entry only holds a record while the head does
  always_comb begin
    if (hit_take) begin
      head_valid_next = second_valid | accept;
      second_valid_next = 1'b0;
    end else begin
      head_valid_next = head_valid | accept;
      second_valid_next = second_valid | (head_valid & accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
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

  // Records in the skid when the request is first seen go ahead of the token; inv_req stays high until the
  // token has reached the tag stage, so one request sends exactly one token. The second entry is only full
  // while the head is, so the count needs no adder.
  always_ff @(posedge clk) begin
    if (!rst_n || !inv_req) begin
      inv_seen <= 1'b0;
      inv_sent <= 1'b0;
      inv_ahead <= 2'd0;
    end else if (!inv_seen) begin
      inv_seen <= 1'b1;
      inv_ahead <= second_valid_next ? 2'd2 : {1'b0, head_valid_next};
    end else begin
      if (inv_due && hp_take) begin
        inv_sent <= 1'b1;
      end
      if (hit_take && inv_ahead != 2'd0) begin
        inv_ahead <= inv_ahead - 2'd1;
      end
    end
  end

  // Entries load whenever they are free, so hit_valid never reaches the load enables
  always_ff @(posedge clk) begin
    if (hit_take || !head_valid) begin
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
