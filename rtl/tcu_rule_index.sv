// Rule key and index formation

module tcu_rule_index
  import tcu_pkg::*;
(
  input  logic          clk,

  input  logic [2:0]    p3_valid,
  input  logic [170:0]  p3_check,
  input  logic [47:0]   slot_tag,
  input  logic [2:0]    forward_valid,
  input  logic [47:0]   forward_tag,

  output logic [2:0]    lookup_valid,
  output logic [5:0]    lookup_bank,
  output logic [23:0]   lookup_row,
  output logic [128:0]  lookup_key,

  output logic [47:0]   p5_memory_tag
);

  localparam int CHECK_BITS = 57;

  // Form the key of each lane, lane 2 carries the stores
  logic [15:0]          memory_tag [3];
  logic [15:0]          value_tag [3];
  logic [52:0]          key [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      memory_tag[l] = forward_valid[l] ? forward_tag[16*l +: 16] : slot_tag[16*l +: 16];
      value_tag[l] = (l == 2) ? p3_check[CHECK_BITS*l+33 +: 16] : 16'd0;
      key[l] = rule_key(p3_check[CHECK_BITS*l+12 +: 5], p3_check[CHECK_BITS*l+17 +: 16], memory_tag[l], value_tag[l]);
      lookup_bank[2*l +: 2] = p3_check[CHECK_BITS*l+55 +: 2];
      lookup_row[8*l +: 8] = rule_row(key[l]);
      lookup_key[43*l +: 43] = stored_key(key[l]);
    end
  end

  assign lookup_valid = p3_valid;

  // Keep the memory tags for stage 5
  logic [15:0]          p4_memory_tag_q [3];
  logic [15:0]          p5_memory_tag_q [3];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      p4_memory_tag_q[l] <= memory_tag[l];
      p5_memory_tag_q[l] <= p4_memory_tag_q[l];
    end
  end

  assign p5_memory_tag = {p5_memory_tag_q[2], p5_memory_tag_q[1], p5_memory_tag_q[0]};

endmodule
