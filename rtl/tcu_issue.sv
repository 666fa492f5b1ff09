// Input buffer and check issue

module tcu_issue #(
  parameter int REPLAY_DEPTH = 32
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          req0_valid,
  input  logic [11:0]   req0_word,
  input  logic [4:0]    req0_opclass,
  input  logic [15:0]   req0_ptr_tag,
  input  logic [15:0]   req0_val_tag,
  input  logic [5:0]    req0_id,
  input  logic          req1_valid,
  input  logic [11:0]   req1_word,
  input  logic [4:0]    req1_opclass,
  input  logic [15:0]   req1_ptr_tag,
  input  logic [15:0]   req1_val_tag,
  input  logic [5:0]    req1_id,
  input  logic          req2_valid,
  input  logic [11:0]   req2_word,
  input  logic [4:0]    req2_opclass,
  input  logic [15:0]   req2_ptr_tag,
  input  logic [15:0]   req2_val_tag,
  input  logic [5:0]    req2_id,
  output logic          req_ready,

  input  logic          lanes_enabled,
  input  logic          replay_enabled,
  input  logic          stop_issue,
  input  logic          clear_busy,
  input  logic [3:0]    rule_claim,
  input  logic [3:0]    line_claim,
  input  logic          urgent_valid,
  input  logic [1:0]    urgent_bank,
  input  logic [1:0]    store_room,

  input  logic          hold_fill_valid,
  input  logic [8:0]    hold_fill_line,
  input  logic          hold_evict_valid,
  input  logic [8:0]    hold_evict_line,
  input  logic          fill_done,
  input  logic          evict_done,

  input  logic [2:0]    staging_valid,
  input  logic [170:0]  staging_check,
  input  logic [5:0]    staging_lane,
  input  logic [2:0]    staging_hazard,
  output logic [1:0]    staging_taken,
  output logic [2:0]    store_stage_valid,
  output logic [35:0]   store_stage_word,
  output logic          issuing_store,
  output logic [11:0]   issuing_word,

  input  logic          rewind,
  input  logic [1:0]    completed,

  output logic [2:0]    bank_read,
  output logic [5:0]    bank_select,
  output logic [23:0]   bank_row,
  output logic [5:0]    bank_slot,

  output logic [2:0]    p2_valid,
  output logic [35:0]   p2_word,
  output logic [2:0]    p3_valid,
  output logic [170:0]  p3_check,
  output logic [2:0]    stores_in_flight,
  output logic [2:0]    p5_valid,
  output logic [170:0]  p5_check,
  output logic [2:0]    p5_from_queue,
  output logic [5:0]    p5_rank,
  output logic          lanes_in_flight,
  output logic [11:0]   pipeline_valid,
  output logic [107:0]  pipeline_line,

  output logic [5:0]    buffer_valid,
  output logic [53:0]   buffer_line,
  output logic [1:0]    buffer_kept,
  output logic [1:0]    buffer_pushed,

  output logic          count_stall,
  output logic [1:0]    count_replays
);

  localparam int CHECK_BITS = 57;
  localparam int OCCUPANCY_BITS = 7;

  // Input buffer, two slots with the head slot named by a pointer
  logic [2:0]                       buffer_valid_q [2];
  logic [CHECK_BITS-1:0]            buffer_check_q [2][3];
  logic [2:0]                       buffer_conflict_q [2];
  logic [2:0]                       hold_fill_q [2];
  logic [2:0]                       hold_evict_q [2];
  logic [3:0]                       hazard_q [2][3];
  logic                             head_q;
  logic                             ready_q;

  // Pipeline stages 2 to 5, slot l carries lane l
  logic [2:0]                       p2_valid_q;
  logic [2:0]                       p3_valid_q;
  logic [2:0]                       p4_valid_q;
  logic [2:0]                       p5_valid_q;
  logic [2:0]                       p2_from_queue_q;
  logic [2:0]                       p3_from_queue_q;
  logic [2:0]                       p4_from_queue_q;
  logic [2:0]                       p5_from_queue_q;
  logic [1:0]                       p2_rank_q [3];
  logic [1:0]                       p3_rank_q [3];
  logic [1:0]                       p4_rank_q [3];
  logic [1:0]                       p5_rank_q [3];
  logic [CHECK_BITS-1:0]            p2_check_q [3];
  logic [CHECK_BITS-1:0]            p3_check_q [3];
  logic [CHECK_BITS-1:0]            p4_check_q [3];
  logic [CHECK_BITS-1:0]            p5_check_q [3];

  // Admission state
  logic [OCCUPANCY_BITS-1:0]        occupancy_q;
  logic [3:0]                       room_q;

  logic                             stall_q;
  logic [1:0]                       replays_q;

  // Capture the request lanes
  logic [2:0]                       incoming_valid;
  logic [CHECK_BITS-1:0]            incoming_check [3];
  logic [2:0]                       incoming_conflict;
  logic [2:0]                       incoming_hold_fill;
  logic [2:0]                       incoming_hold_evict;

  assign incoming_valid = {req2_valid, req1_valid, req0_valid};
  assign incoming_check[0] = {req0_ptr_tag[1:0] ^ req0_opclass[1:0], req0_id, req0_val_tag, req0_ptr_tag, req0_opclass, req0_word};
  assign incoming_check[1] = {req1_ptr_tag[1:0] ^ req1_opclass[1:0], req1_id, req1_val_tag, req1_ptr_tag, req1_opclass, req1_word};
  assign incoming_check[2] = {req2_ptr_tag[1:0] ^ req2_opclass[1:0], req2_id, req2_val_tag, req2_ptr_tag, req2_opclass, req2_word};

  // Find the lanes of one request cycle that share a tag bank or a rule bank
  assign incoming_conflict[0] = (req0_word[3:2] == req1_word[3:2]) | (incoming_check[0][56:55] == incoming_check[1][56:55]);
  assign incoming_conflict[1] = (req0_word[3:2] == req2_word[3:2]) | (incoming_check[0][56:55] == incoming_check[2][56:55]);
  assign incoming_conflict[2] = (req1_word[3:2] == req2_word[3:2]) | (incoming_check[1][56:55] == incoming_check[2][56:55]);

  // Hold checks behind a line operation accepted before them
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      incoming_hold_fill[l] = hold_fill_valid & (incoming_check[l][11:3] == hold_fill_line);
      incoming_hold_evict[l] = hold_evict_valid & (incoming_check[l][11:3] == hold_evict_line);
    end
  end

  // Find the staged pairs that cannot share a group
  logic [1:0]                       staging_tag_bank [3];
  logic [1:0]                       staging_rule_bank [3];
  logic [1:0]                       staging_lane_of [3];
  logic [2:0]                       staging_conflict;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      staging_tag_bank[i] = staging_check[CHECK_BITS*i+2 +: 2];
      staging_rule_bank[i] = staging_check[CHECK_BITS*i+55 +: 2];
      staging_lane_of[i] = staging_lane[2*i +: 2];
    end
  end

  assign staging_conflict[0] = (staging_tag_bank[0] == staging_tag_bank[1]) | (staging_rule_bank[0] == staging_rule_bank[1])
                             | (staging_lane_of[0] == staging_lane_of[1]);
  assign staging_conflict[1] = (staging_tag_bank[0] == staging_tag_bank[2]) | (staging_rule_bank[0] == staging_rule_bank[2])
                             | (staging_lane_of[0] == staging_lane_of[2]);
  assign staging_conflict[2] = (staging_tag_bank[1] == staging_tag_bank[2]) | (staging_rule_bank[1] == staging_rule_bank[2])
                             | (staging_lane_of[1] == staging_lane_of[2]);

  // Apply the bank, hazard, hold and store rules to every possible candidate
  // Both buffer slots and the staging register are judged in parallel, so that
  // only a few result bits depend on which of them issues.
  logic [3:0]                       tag_bank_blocked;
  logic                             store_room_now;
  logic [2:0]                       buffer_ok [2];
  logic [2:0]                       staging_ok;

  assign tag_bank_blocked = line_claim | ({3'b000, urgent_valid} << urgent_bank);
  assign store_room_now = p2_valid_q[2] ? store_room[1] : store_room[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 3; l++) begin
        buffer_ok[s][l] = buffer_valid_q[s][l]
                        & ~tag_bank_blocked[buffer_check_q[s][l][3:2]]
                        & ~rule_claim[buffer_check_q[s][l][56:55]]
                        & ~(|hazard_q[s][l])
                        & ~hold_fill_q[s][l]
                        & ~hold_evict_q[s][l]
                        & ((l != 2) | store_room_now);
      end
    end
    for (int i = 0; i < 3; i++) begin
      staging_ok[i] = staging_valid[i]
                    & ~tag_bank_blocked[staging_tag_bank[i]]
                    & ~rule_claim[staging_rule_bank[i]]
                    & ~staging_hazard[i]
                    & ((staging_lane_of[i] != 2'd2) | store_room_now);
    end
  end

  // Select the candidates of this cycle, head slot or staging register
  logic [1:0]                       candidate_valid;
  logic [2:0]                       candidate_ok;
  logic [2:0]                       candidate_conflict;
  logic [CHECK_BITS-1:0]            candidate_check [3];
  logic [1:0]                       candidate_lane [3];

  always_comb begin
    if (replay_enabled) begin
      candidate_valid = staging_valid[1:0];
      candidate_ok = staging_ok;
      candidate_conflict = staging_conflict;
    end else begin
      candidate_valid = buffer_valid_q[head_q][1:0];
      candidate_ok = buffer_ok[head_q];
      candidate_conflict = buffer_conflict_q[head_q];
    end
    for (int i = 0; i < 3; i++) begin
      if (replay_enabled) begin
        candidate_check[i] = staging_check[CHECK_BITS*i +: CHECK_BITS];
        candidate_lane[i] = staging_lane_of[i];
      end else begin
        candidate_check[i] = buffer_check_q[head_q][i];
        candidate_lane[i] = 2'(i);
      end
    end
  end

  // Count the lane checks in stage 2
  logic [1:0]                       p2_lane_count;
  logic [2:0]                       p2_lane_checks;
  logic                             room_now;
  logic                             issue_allowed;

  assign p2_lane_checks = p2_valid_q & ~p2_from_queue_q;
  assign p2_lane_count = 2'(p2_lane_checks[0]) + 2'(p2_lane_checks[1]) + 2'(p2_lane_checks[2]);
  assign room_now = room_q[p2_lane_count];
  assign issue_allowed = ~stop_issue & (replay_enabled | (lanes_enabled & room_now));

  // Form the group in program order, cut at the first check that cannot go
  logic [2:0]                       issue;

  assign issue[0] = issue_allowed & candidate_ok[0];
  assign issue[1] = issue_allowed & candidate_ok[1]
                  & (~candidate_valid[0] | (issue[0] & ~candidate_conflict[0]));
  assign issue[2] = issue_allowed & candidate_ok[2]
                  & (~candidate_valid[0] | (issue[0] & ~candidate_conflict[1]))
                  & (~candidate_valid[1] | (issue[1] & ~candidate_conflict[2]));

  // Drive the tag bank requests
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      bank_read[i] = issue[i];
      bank_select[2*i +: 2] = candidate_check[i][3:2];
      bank_row[8*i +: 8] = candidate_check[i][11:4];
      bank_slot[2*i +: 2] = candidate_check[i][1:0];
    end
  end

  assign staging_taken = replay_enabled ? (2'(issue[0]) + 2'(issue[1]) + 2'(issue[2])) : 2'd0;

  // Place each issued check in the slot of its lane
  logic [2:0]                       slot_valid;
  logic [CHECK_BITS-1:0]            slot_check [3];
  logic [1:0]                       slot_rank [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      slot_valid[l] = (issue[0] & (candidate_lane[0] == 2'(l)))
                    | (issue[1] & (candidate_lane[1] == 2'(l)))
                    | (issue[2] & (candidate_lane[2] == 2'(l)));
      if (candidate_lane[0] == 2'(l)) begin
        slot_check[l] = candidate_check[0];
        slot_rank[l] = 2'd0;
      end else if (candidate_lane[1] == 2'(l)) begin
        slot_check[l] = candidate_check[1];
        slot_rank[l] = 2'd1;
      end else begin
        slot_check[l] = candidate_check[2];
        slot_rank[l] = 2'd2;
      end
    end
  end

  // Drop re-issued checks in flight when a re-issued check misses again
  logic [2:0]                       kill_p2;
  logic [2:0]                       kill_p3;
  logic [2:0]                       kill_p4;
  logic                             kill_new;

  assign kill_new = rewind & replay_enabled;
  assign kill_p2 = rewind ? p2_from_queue_q : 3'b000;
  assign kill_p3 = rewind ? p3_from_queue_q : 3'b000;
  assign kill_p4 = rewind ? p4_from_queue_q : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid_q <= '0;
      p3_valid_q <= '0;
      p4_valid_q <= '0;
      p5_valid_q <= '0;
      p2_from_queue_q <= '0;
      p3_from_queue_q <= '0;
      p4_from_queue_q <= '0;
      p5_from_queue_q <= '0;
    end else begin
      p2_valid_q <= slot_valid & ~{3{kill_new}};
      p3_valid_q <= p2_valid_q & ~kill_p2;
      p4_valid_q <= p3_valid_q & ~kill_p3;
      p5_valid_q <= p4_valid_q & ~kill_p4;
      p2_from_queue_q <= {3{replay_enabled}};
      p3_from_queue_q <= p2_from_queue_q;
      p4_from_queue_q <= p3_from_queue_q;
      p5_from_queue_q <= p4_from_queue_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      p2_check_q[l] <= slot_check[l];
      p3_check_q[l] <= p2_check_q[l];
      p4_check_q[l] <= p3_check_q[l];
      p5_check_q[l] <= p4_check_q[l];
      p2_rank_q[l] <= slot_rank[l];
      p3_rank_q[l] <= p2_rank_q[l];
      p4_rank_q[l] <= p3_rank_q[l];
      p5_rank_q[l] <= p4_rank_q[l];
    end
  end

  assign p2_valid = p2_valid_q;
  assign p3_valid = p3_valid_q;
  assign stores_in_flight = {p4_valid_q[2], p3_valid_q[2], p2_valid_q[2]};
  assign p5_valid = p5_valid_q;
  assign p5_from_queue = p5_from_queue_q;
  assign pipeline_valid = {p5_valid_q, p4_valid_q, p3_valid_q, p2_valid_q};

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      p3_check[CHECK_BITS*l +: CHECK_BITS] = p3_check_q[l];
      p5_check[CHECK_BITS*l +: CHECK_BITS] = p5_check_q[l];
      p5_rank[2*l +: 2] = p5_rank_q[l];
      p2_word[12*l +: 12] = p2_check_q[l][11:0];
      pipeline_line[9*l +: 9] = p2_check_q[l][11:3];
      pipeline_line[27 + 9*l +: 9] = p3_check_q[l][11:3];
      pipeline_line[54 + 9*l +: 9] = p4_check_q[l][11:3];
      pipeline_line[81 + 9*l +: 9] = p5_check_q[l][11:3];
    end
  end

  assign lanes_in_flight = |((p2_valid_q & ~p2_from_queue_q) | (p3_valid_q & ~p3_from_queue_q)
                           | (p4_valid_q & ~p4_from_queue_q) | (p5_valid_q & ~p5_from_queue_q));

  // Update the input buffer
  // A request cycle is written once into the free slot, so the late issue
  // decision only moves valid bits and the head pointer.
  logic [2:0]                       lane_issue;
  logic [1:0]                       occupied;
  logic                             push;
  logic                             pop;
  logic                             write_slot;
  logic [2:0]                       valid_next [2];

  assign lane_issue = replay_enabled ? 3'b000 : issue;
  assign occupied = {|buffer_valid_q[1], |buffer_valid_q[0]};
  assign push = ready_q & (|incoming_valid);
  assign pop = occupied[head_q] & ~(|(buffer_valid_q[head_q] & ~lane_issue));
  assign write_slot = occupied[head_q] ? ~head_q : head_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (push && (write_slot == 1'(s))) begin
        valid_next[s] = incoming_valid;
      end else if (head_q == 1'(s)) begin
        valid_next[s] = buffer_valid_q[s] & ~lane_issue;
      end else begin
        valid_next[s] = buffer_valid_q[s];
      end
      buffer_kept[s] = occupied[s] & ~(pop & (head_q == 1'(s)));
      buffer_pushed[s] = push & (write_slot == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 1'b0;
      ready_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        buffer_valid_q[s] <= '0;
        hold_fill_q[s] <= '0;
        hold_evict_q[s] <= '0;
      end
    end else begin
      head_q <= head_q ^ pop;
      ready_q <= ~((|valid_next[0]) & (|valid_next[1])) & ~clear_busy;
      for (int s = 0; s < 2; s++) begin
        buffer_valid_q[s] <= valid_next[s];
        if (push && (write_slot == 1'(s))) begin
          hold_fill_q[s] <= incoming_hold_fill;
          hold_evict_q[s] <= incoming_hold_evict;
        end else begin
          hold_fill_q[s] <= hold_fill_q[s] & ~{3{fill_done}};
          hold_evict_q[s] <= hold_evict_q[s] & ~{3{evict_done}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (push && (write_slot == 1'(s))) begin
        buffer_conflict_q[s] <= incoming_conflict;
        for (int l = 0; l < 3; l++) begin
          buffer_check_q[s][l] <= incoming_check[l];
        end
      end
    end
  end

  assign req_ready = ready_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 3; l++) begin
        buffer_valid[3*s + l] = buffer_valid_q[s][l];
        buffer_line[9*(3*s + l) +: 9] = buffer_check_q[s][l][11:3];
      end
    end
  end

  // Track the stores in stages 2 to 5 that each buffered check must wait for
  // Bit k of a check's record is set while a store of its word is in stage k+2.
  // The record shifts with the pipeline and takes in the store issued now, so the
  // word compares are off the issue path. A store dropped by a replay miss stays
  // in the record until it would have left stage 5.
  logic [11:0]                      store_word_of [3];
  logic [2:0]                       incoming_match [3];
  logic [2:0]                       issuing_match [2];

  assign store_stage_valid = {p4_valid_q[2], p3_valid_q[2], p2_valid_q[2]};
  assign store_stage_word = {p4_check_q[2][11:0], p3_check_q[2][11:0], p2_check_q[2][11:0]};
  assign issuing_store = slot_valid[2];
  assign issuing_word = slot_check[2][11:0];

  always_comb begin
    store_word_of[0] = p2_check_q[2][11:0];
    store_word_of[1] = p3_check_q[2][11:0];
    store_word_of[2] = p4_check_q[2][11:0];
    for (int l = 0; l < 3; l++) begin
      for (int k = 0; k < 3; k++) begin
        incoming_match[l][k] = store_stage_valid[k] & (store_word_of[k] == incoming_check[l][11:0]);
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 3; l++) begin
        issuing_match[s][l] = buffer_check_q[s][l][11:0] == issuing_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < 3; l++) begin
          hazard_q[s][l] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < 3; l++) begin
          if (push && (write_slot == 1'(s))) begin
            hazard_q[s][l] <= {incoming_match[l], issuing_store & (incoming_check[l][11:0] == issuing_word)};
          end else begin
            hazard_q[s][l] <= {hazard_q[s][l][2:0], issuing_store & issuing_match[s][l]};
          end
        end
      end
    end
  end

  // Track queue room for lane groups
  // The room of the next cycle is compared ahead for each stage 2 lane
  // count, so that issue only selects a registered flag.
  logic [OCCUPANCY_BITS-1:0]        occupancy_next;

  assign occupancy_next = occupancy_q + OCCUPANCY_BITS'(p2_lane_count) - OCCUPANCY_BITS'(completed);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_q <= '0;
      room_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
      for (int k = 0; k < 4; k++) begin
        room_q[k] <= (occupancy_next + OCCUPANCY_BITS'(k + 3)) <= OCCUPANCY_BITS'(REPLAY_DEPTH);
      end
    end
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b0;
      replays_q <= 2'd0;
    end else begin
      stall_q <= ~ready_q & (|incoming_valid);
      replays_q <= staging_taken;
    end
  end

  assign count_stall = stall_q;
  assign count_replays = replays_q;

endmodule
