// Replay queue and replay control

module tcu_replay_queue #(
  parameter int DEPTH = 32
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [2:0]    queue_write,
  input  logic [170:0]  p5_check,
  input  logic          enter_wait,
  input  logic          rewind,
  input  logic [1:0]    replay_completed,
  input  logic          miss_answered,
  input  logic          lanes_in_flight,

  output logic          normal,
  output logic          lanes_enabled,
  output logic          replay_enabled,

  output logic [2:0]    staging_valid,
  output logic [170:0]  staging_check,
  output logic [5:0]    staging_lane,
  output logic [2:0]    staging_hazard,
  input  logic [1:0]    staging_taken,
  input  logic [2:0]    store_stage_valid,
  input  logic [35:0]   store_stage_word,
  input  logic          issuing_store,
  input  logic [11:0]   issuing_word,

  output logic [5:0]    queue_count,
  output logic          queue_not_empty,

  input  logic [8:0]    fill_line,
  input  logic [8:0]    evict_line,
  output logic          fill_line_queued,
  output logic          evict_line_queued
);

  localparam int CHECK_BITS = 57;
  localparam int REQUEST_BITS = 55;
  localparam int ENTRY_BITS = 57;
  localparam int COUNT_BITS = 7;

  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] MISS_WAIT = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] REPLAY = 2'd3;

  // Rotate a one-hot position by a small step
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] position, input logic [1:0] step);
    logic [DEPTH-1:0] result;
    result = position;
    for (int s = 0; s < 3; s++) begin
      if (2'(s) < step) begin
        result = {result[DEPTH-2:0], result[DEPTH-1]};
      end
    end
    rotate = result;
  endfunction

  logic [1:0]                   state_q;
  logic [2:0]                   write_valid_q;
  logic [REQUEST_BITS-1:0]      write_request_q [3];
  logic [ENTRY_BITS-1:0]        entry_q [DEPTH];
  logic [DEPTH-1:0]             entry_valid_q;
  logic [DEPTH-1:0]             head_onehot_q;
  logic [DEPTH-1:0]             tail_onehot_q;
  logic [COUNT_BITS-1:0]        count_q;
  logic [COUNT_BITS-1:0]        unissued_q;
  logic [DEPTH-1:0]             read_onehot_q;
  logic [2:0]                   staging_valid_q;
  logic [CHECK_BITS-1:0]        staging_check_q [3];
  logic [1:0]                   staging_lane_q [3];
  logic [3:0]                   staging_hazard_q [3];

  assign normal = state_q == NORMAL;
  assign lanes_enabled = (state_q == NORMAL) | (state_q == MISS_WAIT);
  assign replay_enabled = state_q == REPLAY;

  // Take the queued lane checks of stage 5 into the write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= queue_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      write_request_q[s] <= p5_check[CHECK_BITS*s +: REQUEST_BITS];
    end
  end

  // Pack the written checks in lane order
  logic [1:0]                   write_count;
  logic [ENTRY_BITS-1:0]        packed_write [3];

  assign write_count = 2'(write_valid_q[0]) + 2'(write_valid_q[1]) + 2'(write_valid_q[2]);

  always_comb begin
    if (write_valid_q[0]) begin
      packed_write[0] = {2'd0, write_request_q[0]};
    end else if (write_valid_q[1]) begin
      packed_write[0] = {2'd1, write_request_q[1]};
    end else begin
      packed_write[0] = {2'd2, write_request_q[2]};
    end
    if (write_valid_q[0] && write_valid_q[1]) begin
      packed_write[1] = {2'd1, write_request_q[1]};
    end else begin
      packed_write[1] = {2'd2, write_request_q[2]};
    end
    packed_write[2] = {2'd2, write_request_q[2]};
  end

  // Write at the tail, up to three entries a cycle
  logic [DEPTH-1:0]             tail_plus1;
  logic [DEPTH-1:0]             tail_plus2;
  logic [DEPTH-1:0]             entry_write;
  logic [ENTRY_BITS-1:0]        entry_next [DEPTH];

  assign tail_plus1 = {tail_onehot_q[DEPTH-2:0], tail_onehot_q[DEPTH-1]};
  assign tail_plus2 = {tail_plus1[DEPTH-2:0], tail_plus1[DEPTH-1]};

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      entry_write[j] = (tail_onehot_q[j] & (write_count >= 2'd1))
                     | (tail_plus1[j] & (write_count >= 2'd2))
                     | (tail_plus2[j] & (write_count == 2'd3));
      if (tail_onehot_q[j]) begin
        entry_next[j] = packed_write[0];
      end else if (tail_plus1[j]) begin
        entry_next[j] = packed_write[1];
      end else begin
        entry_next[j] = packed_write[2];
      end
    end
  end

  // Gate each entry on its writes
  logic [DEPTH-1:0]             entry_clock;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[j])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clock[j]) begin
      entry <= entry_next[j];
    end

    assign entry_q[j] = entry;
  end

  // Retire completed checks at the head
  logic [DEPTH-1:0]             head_plus1;
  logic [DEPTH-1:0]             head_plus2;
  logic [DEPTH-1:0]             entry_retire;
  logic [DEPTH-1:0]             head_next;
  logic [COUNT_BITS-1:0]        count_next;

  assign head_plus1 = {head_onehot_q[DEPTH-2:0], head_onehot_q[DEPTH-1]};
  assign head_plus2 = {head_plus1[DEPTH-2:0], head_plus1[DEPTH-1]};
  assign entry_retire = ({DEPTH{replay_completed >= 2'd1}} & head_onehot_q)
                      | ({DEPTH{replay_completed >= 2'd2}} & head_plus1)
                      | ({DEPTH{replay_completed == 2'd3}} & head_plus2);
  assign head_next = rotate(head_onehot_q, replay_completed);
  assign count_next = count_q + COUNT_BITS'(write_count) - COUNT_BITS'(replay_completed);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      head_onehot_q <= DEPTH'(1);
      tail_onehot_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~entry_retire) | entry_write;
      head_onehot_q <= head_next;
      tail_onehot_q <= rotate(tail_onehot_q, write_count);
      count_q <= count_next;
    end
  end

  assign queue_count = count_q[5:0];
  assign queue_not_empty = count_q != '0;

  // Move between normal issue, miss wait, drain and replay
  logic                         drained;
  logic [1:0]                   state_next;

  assign drained = ~lanes_in_flight & ~(|write_valid_q);

  always_comb begin
    state_next = state_q;
    case (state_q)
      NORMAL: begin
        if (enter_wait) begin
          state_next = MISS_WAIT;
        end
      end
      MISS_WAIT: begin
        if (miss_answered) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = REPLAY;
        end
      end
      default: begin
        if (rewind) begin
          state_next = MISS_WAIT;
        end else if (count_q == '0) begin
          state_next = NORMAL;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= NORMAL;
    end else begin
      state_q <= state_next;
    end
  end

  // Read the three entries after the staging register
  // Outside replay the read pointer rests on the head, so that the drain
  // cycles load the staging register with the entries at the issue pointer.
  // The pointer is one-hot, so that each select bit drives one entry only.
  logic [DEPTH-1:0]             read_select [3];
  logic [ENTRY_BITS-1:0]        read_entry [3];
  logic [CHECK_BITS-1:0]        read_check [3];

  assign read_select[0] = read_onehot_q;
  assign read_select[1] = {read_onehot_q[DEPTH-2:0], read_onehot_q[DEPTH-1]};
  assign read_select[2] = {read_select[1][DEPTH-2:0], read_select[1][DEPTH-1]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      read_entry[i] = '0;
      for (int j = 0; j < DEPTH; j++) begin
        read_entry[i] = read_entry[i] | ({ENTRY_BITS{read_select[i][j]}} & entry_q[j]);
      end
      read_check[i] = {read_entry[i][18:17] ^ read_entry[i][13:12], read_entry[i][REQUEST_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_onehot_q <= DEPTH'(1);
    end else if (state_q == REPLAY && !rewind) begin
      read_onehot_q <= rotate(read_onehot_q, staging_taken);
    end else if (state_q == DRAIN && drained) begin
      read_onehot_q <= rotate(head_onehot_q, 2'd3);
    end else begin
      read_onehot_q <= head_next;
    end
  end

  // Shift the staging register by the size of the issued group
  logic [CHECK_BITS-1:0]        shift_check [6];
  logic [1:0]                   shift_lane [6];
  logic [COUNT_BITS-1:0]        unissued_after;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift_check[i] = staging_check_q[i];
      shift_lane[i] = staging_lane_q[i];
      shift_check[i + 3] = read_check[i];
      shift_lane[i + 3] = read_entry[i][56:55];
    end
  end

  assign unissued_after = unissued_q - COUNT_BITS'(staging_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      unissued_q <= '0;
      staging_valid_q <= '0;
    end else if (state_q == REPLAY && !rewind) begin
      unissued_q <= unissued_after;
      for (int i = 0; i < 3; i++) begin
        staging_valid_q[i] <= unissued_after > COUNT_BITS'(i);
      end
    end else if (state_q == DRAIN) begin
      unissued_q <= count_next;
      for (int i = 0; i < 3; i++) begin
        staging_valid_q[i] <= count_q > COUNT_BITS'(i);
      end
    end else begin
      unissued_q <= count_next;
      staging_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == REPLAY) begin
      for (int i = 0; i < 3; i++) begin
        staging_check_q[i] <= shift_check[i + int'(staging_taken)];
        staging_lane_q[i] <= shift_lane[i + int'(staging_taken)];
      end
    end else if (state_q == DRAIN) begin
      for (int i = 0; i < 3; i++) begin
        staging_check_q[i] <= read_check[i];
        staging_lane_q[i] <= read_entry[i][56:55];
      end
    end
  end

  // Carry the store records of the staged checks with them
  // Each record marks the stages 2 to 5 that hold a store of the check's word,
  // as the input buffer keeps them.
  logic [3:0]                   shift_hazard [6];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift_hazard[i] = {staging_hazard_q[i][2:0], issuing_store & (staging_check_q[i][11:0] == issuing_word)};
      for (int k = 0; k < 3; k++) begin
        shift_hazard[i + 3][k + 1] = store_stage_valid[k] & (store_stage_word[12*k +: 12] == read_entry[i][11:0]);
      end
      shift_hazard[i + 3][0] = issuing_store & (read_entry[i][11:0] == issuing_word);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 3; i++) begin
        staging_hazard_q[i] <= '0;
      end
    end else if (state_q == REPLAY) begin
      for (int i = 0; i < 3; i++) begin
        staging_hazard_q[i] <= shift_hazard[i + int'(staging_taken)];
      end
    end else if (state_q == DRAIN) begin
      for (int i = 0; i < 3; i++) begin
        staging_hazard_q[i] <= shift_hazard[i + 3];
      end
    end
  end

  assign staging_valid = staging_valid_q;
  assign staging_hazard = {|staging_hazard_q[2], |staging_hazard_q[1], |staging_hazard_q[0]};
  assign staging_check = {staging_check_q[2], staging_check_q[1], staging_check_q[0]};
  assign staging_lane = {staging_lane_q[2], staging_lane_q[1], staging_lane_q[0]};

  // Answer the line port about queued checks of its lines
  always_comb begin
    fill_line_queued = 1'b0;
    evict_line_queued = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      if (entry_valid_q[j] && (entry_q[j][11:3] == fill_line)) begin
        fill_line_queued = 1'b1;
      end
      if (entry_valid_q[j] && (entry_q[j][11:3] == evict_line)) begin
        evict_line_queued = 1'b1;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (write_valid_q[s] && (write_request_q[s][11:3] == fill_line)) begin
        fill_line_queued = 1'b1;
      end
      if (write_valid_q[s] && (write_request_q[s][11:3] == evict_line)) begin
        evict_line_queued = 1'b1;
      end
    end
  end

endmodule
