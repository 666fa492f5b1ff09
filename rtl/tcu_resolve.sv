// Check resolution and result registers

module tcu_resolve
  import tcu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic [2:0]    p5_valid,
  input  logic [170:0]  p5_check,
  input  logic [2:0]    p5_from_queue,
  input  logic [5:0]    p5_rank,
  input  logic [47:0]   p5_memory_tag,

  input  logic [2:0]    result_hit,
  input  logic [47:0]   result_tag,
  input  logic [2:0]    result_fault,

  input  logic          enable,
  input  logic          fault_mode,
  input  logic          miss_outstanding,
  input  logic          normal,

  output logic          rsp0_valid,
  output logic [15:0]   rsp0_tag,
  output logic          rsp0_fault,
  output logic [5:0]    rsp0_id,
  output logic          rsp1_valid,
  output logic [15:0]   rsp1_tag,
  output logic          rsp1_fault,
  output logic [5:0]    rsp1_id,
  output logic          rsp2_valid,
  output logic [15:0]   rsp2_tag,
  output logic          rsp2_fault,
  output logic [5:0]    rsp2_id,

  output logic          miss_send,
  output logic [63:0]   miss_message,

  output logic [2:0]    queue_write,
  output logic          enter_wait,
  output logic          rewind,
  output logic [1:0]    completed,
  output logic [1:0]    replay_completed,

  output logic          store_write,
  output logic [11:0]   store_word,
  output logic [15:0]   store_tag,

  output logic [1:0]    count_checks,
  output logic [1:0]    count_hits,
  output logic [1:0]    count_faults,
  output logic          count_miss
);

  localparam int CHECK_BITS = 57;

  // Unpack stage 5
  logic [4:0]           opclass [3];
  logic [15:0]          pointer_tag [3];
  logic [15:0]          value_tag [3];
  logic [5:0]           id [3];
  logic [1:0]           rank [3];
  logic [15:0]          memory_tag [3];
  logic [15:0]          rule_tag [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      opclass[s] = p5_check[CHECK_BITS*s+12 +: 5];
      pointer_tag[s] = p5_check[CHECK_BITS*s+17 +: 16];
      value_tag[s] = (s == 2) ? p5_check[CHECK_BITS*s+33 +: 16] : 16'd0;
      id[s] = p5_check[CHECK_BITS*s+49 +: 6];
      rank[s] = p5_rank[2*s +: 2];
      memory_tag[s] = p5_memory_tag[16*s +: 16];
      rule_tag[s] = result_tag[16*s +: 16];
    end
  end

  // Order the slots, by lane for lane groups and by rank for replayed groups
  logic [2:0]           not_younger [3];
  logic [2:0]           older [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int m = 0; m < 3; m++) begin
        if (p5_from_queue[s]) begin
          not_younger[s][m] = rank[m] <= rank[s];
          older[s][m] = rank[m] < rank[s];
        end else begin
          not_younger[s][m] = m <= s;
          older[s][m] = m < s;
        end
      end
    end
  end

  // Find the misses and the checks behind the first one
  logic [2:0]           miss;
  logic [2:0]           behind_miss;
  logic [2:0]           first_miss;
  logic [2:0]           complete;
  logic                 lane_miss;
  logic                 replay_miss;

  assign miss = p5_valid & {3{enable}} & ~result_hit;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      behind_miss[s] = |(miss & not_younger[s]);
      first_miss[s] = miss[s] & ~(|(miss & older[s]));
      complete[s] = p5_valid[s] & ~behind_miss[s] & (p5_from_queue[s] | normal);
      queue_write[s] = p5_valid[s] & ~p5_from_queue[s] & (behind_miss[s] | ~normal);
    end
  end

  assign lane_miss = |(miss & ~p5_from_queue);
  assign replay_miss = |(miss & p5_from_queue);
  assign enter_wait = normal & lane_miss;
  assign rewind = replay_miss;
  assign miss_send = ~miss_outstanding & (enter_wait | replay_miss);

  // Build the miss message of the first miss
  always_comb begin
    miss_message = '0;
    for (int s = 0; s < 3; s++) begin
      if (first_miss[s]) begin
        miss_message = {3'd0, 2'(s), id[s], rule_key(opclass[s], pointer_tag[s], memory_tag[s], value_tag[s])};
      end
    end
  end

  assign completed = 2'(complete[0]) + 2'(complete[1]) + 2'(complete[2]);
  assign replay_completed = 2'(complete[0] & p5_from_queue[0]) + 2'(complete[1] & p5_from_queue[1])
                          + 2'(complete[2] & p5_from_queue[2]);

  // Apply enable and fault mode
  logic [15:0]          outcome_tag [3];
  logic [2:0]           outcome_fault;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (!enable) begin
        outcome_tag[s] = (s == 2) ? value_tag[s] : memory_tag[s];
        outcome_fault[s] = 1'b0;
      end else begin
        outcome_tag[s] = rule_tag[s];
        outcome_fault[s] = result_fault[s] & ~fault_mode;
      end
    end
  end

  // Write the new memory tag of a completing store, unless it faulted in enforce mode
  assign store_write = complete[2] & ~outcome_fault[2];
  assign store_word = p5_check[CHECK_BITS*2 +: 12];
  assign store_tag = outcome_tag[2];

  // Load the result registers
  logic [2:0]           rsp_valid_q;
  logic [2:0]           rsp_fault_q;
  logic [15:0]          rsp_tag_q [3];
  logic [5:0]           rsp_id_q [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= '0;
      rsp_fault_q <= '0;
    end else begin
      rsp_valid_q <= complete;
      rsp_fault_q <= outcome_fault & complete;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      rsp_tag_q[s] <= outcome_tag[s];
      rsp_id_q[s] <= id[s];
    end
  end

  assign rsp0_valid = rsp_valid_q[0];
  assign rsp0_tag = rsp_tag_q[0];
  assign rsp0_fault = rsp_fault_q[0];
  assign rsp0_id = rsp_id_q[0];
  assign rsp1_valid = rsp_valid_q[1];
  assign rsp1_tag = rsp_tag_q[1];
  assign rsp1_fault = rsp_fault_q[1];
  assign rsp1_id = rsp_id_q[1];
  assign rsp2_valid = rsp_valid_q[2];
  assign rsp2_tag = rsp_tag_q[2];
  assign rsp2_fault = rsp_fault_q[2];
  assign rsp2_id = rsp_id_q[2];

  // Register the counter events
  logic [1:0]           checks_q;
  logic [1:0]           hits_q;
  logic [1:0]           faults_q;
  logic                 miss_q;
  logic [2:0]           hit_complete;
  logic [2:0]           fault_complete;

  assign hit_complete = complete & {3{enable}};
  assign fault_complete = hit_complete & result_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_q <= 2'd0;
      hits_q <= 2'd0;
      faults_q <= 2'd0;
      miss_q <= 1'b0;
    end else begin
      checks_q <= completed;
      hits_q <= 2'(hit_complete[0]) + 2'(hit_complete[1]) + 2'(hit_complete[2]);
      faults_q <= 2'(fault_complete[0]) + 2'(fault_complete[1]) + 2'(fault_complete[2]);
      miss_q <= miss_send;
    end
  end

  assign count_checks = checks_q;
  assign count_hits = hits_q;
  assign count_faults = faults_q;
  assign count_miss = miss_q;

endmodule
