// Pending-store buffer

module tcu_store_buffer #(
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [2:0]    p2_valid,
  input  logic [35:0]   p2_word,
  input  logic [63:0]   store_row,
  input  logic [2:0]    stores_in_flight,

  input  logic          write_valid,
  input  logic [11:0]   write_word,
  input  logic [15:0]   write_tag,

  output logic [3:0]    drain_valid,
  output logic [31:0]   drain_row,
  output logic [255:0]  drain_data,
  input  logic [3:0]    drain_grant,

  output logic          urgent_valid,
  output logic [1:0]    urgent_bank,
  output logic [1:0]    store_room,

  output logic [2:0]    p3_forward_valid,
  output logic [47:0]   p3_forward_tag,

  input  logic [8:0]    fill_line,
  input  logic [8:0]    evict_line,
  output logic          fill_line_visible,
  output logic          evict_line_armed
);

  localparam int COUNT_BITS = 5;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] DRAINED = 2'd2;
  localparam logic [1:0] VISIBLE_CYCLES = 2'd3;
  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  // Entry control
  logic [1:0]                   state_q [DEPTH];
  logic [1:0]                   countdown_q [DEPTH];
  logic [4:0]                   wait_q [DEPTH];
  logic [DEPTH-1:0]             older_q [DEPTH];

  // Entry contents, clock-gated, entry e at [W*e +: W]
  logic [2*DEPTH-1:0]           bank_q;
  logic [8*DEPTH-1:0]           row_q;
  logic [64*DEPTH-1:0]          data_q;
  logic [4*DEPTH-1:0]           mask_q;

  logic [DEPTH-1:0]             visible;
  logic [DEPTH-1:0]             armed;
  logic [DEPTH-1:0]             free;
  logic [DEPTH-1:0]             expiring;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      armed[e] = state_q[e] == ARMED;
      visible[e] = (state_q[e] == ARMED) | (state_q[e] == DRAINED);
      free[e] = state_q[e] == FREE;
      expiring[e] = (state_q[e] == DRAINED) & (countdown_q[e] == 2'd1);
    end
  end

  // Carry the row of each store to stage 5
  logic [63:0]                  p3_row_q;
  logic [63:0]                  p4_row_q;
  logic [63:0]                  p5_row_q;

  always_ff @(posedge clk) begin
    p3_row_q <= store_row;
    p4_row_q <= p3_row_q;
    p5_row_q <= p4_row_q;
  end

  // Match the completing store with a visible entry of its row
  logic [1:0]                   write_bank;
  logic [7:0]                   write_row;
  logic [63:0]                  write_slot_mask;
  logic [DEPTH-1:0]             write_match;
  logic                         merge;
  logic [DEPTH-1:0]             free_select;
  logic [DEPTH-1:0]             entry_write;

  assign write_bank = write_word[3:2];
  assign write_row = write_word[11:4];
  assign write_slot_mask = 64'hffff << {write_word[1:0], 4'd0};

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_match[e] = visible[e] & (bank_q[2*e +: 2] == write_bank) & (row_q[8*e +: 8] == write_row);
    end
  end

  assign merge = |write_match;

  always_comb begin
    free_select = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_select = '0;
        free_select[e] = 1'b1;
      end
    end
  end

  assign entry_write = write_valid ? (merge ? write_match : free_select) : '0;

  // Write each entry, a merge into its own row or a new row from the store's read
  logic [DEPTH-1:0]             entry_clock;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [63:0] base;
    logic [1:0]  bank;
    logic [7:0]  row;
    logic [63:0] data;
    logic [3:0]  mask;

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    assign base = write_match[e] ? data_q[64*e +: 64] : p5_row_q;

    always_ff @(posedge entry_clock[e]) begin
      bank <= write_bank;
      row <= write_row;
      data <= (base & ~write_slot_mask) | ({4{write_tag}} & write_slot_mask);
      mask <= (write_match[e] ? mask_q[4*e +: 4] : 4'b0000) | (4'b0001 << write_word[1:0]);
    end

    assign bank_q[2*e +: 2] = bank;
    assign row_q[8*e +: 8] = row;
    assign data_q[64*e +: 64] = data;
    assign mask_q[4*e +: 4] = mask;
  end

  // Pick the oldest armed entry of each bank for a drain
  logic [DEPTH-1:0]             drain_candidate [4];
  logic [DEPTH-1:0]             drain_taken;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        drain_candidate[b][e] = armed[e] & (bank_q[2*e +: 2] == 2'(b));
        for (int f = 0; f < DEPTH; f++) begin
          if (armed[f] && (bank_q[2*f +: 2] == 2'(b)) && older_q[f][e]) begin
            drain_candidate[b][e] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    drain_row = '0;
    drain_data = '0;
    drain_taken = '0;
    for (int b = 0; b < 4; b++) begin
      drain_valid[b] = |drain_candidate[b];
      for (int e = 0; e < DEPTH; e++) begin
        if (drain_candidate[b][e]) begin
          drain_row[8*b +: 8] = drain_row[8*b +: 8] | row_q[8*e +: 8];
          drain_data[64*b +: 64] = drain_data[64*b +: 64] | data_q[64*e +: 64];
        end
      end
      drain_taken = drain_taken | ({DEPTH{drain_grant[b]}} & drain_candidate[b]);
    end
  end

  // Advance the entry states
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < DEPTH; e++) begin
        state_q[e] <= FREE;
        countdown_q[e] <= '0;
        wait_q[e] <= '0;
        older_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_write[e]) begin
          state_q[e] <= ARMED;
          if (armed[e] && (wait_q[e] != WAIT_LIMIT)) begin
            wait_q[e] <= wait_q[e] + 5'd1;
          end else if (!armed[e]) begin
            wait_q[e] <= 5'd0;
          end
        end else if (armed[e]) begin
          if (drain_taken[e]) begin
            state_q[e] <= DRAINED;
            countdown_q[e] <= VISIBLE_CYCLES;
          end
          if (wait_q[e] != WAIT_LIMIT) begin
            wait_q[e] <= wait_q[e] + 5'd1;
          end
        end else if (state_q[e] == DRAINED) begin
          countdown_q[e] <= countdown_q[e] - 2'd1;
          if (expiring[e]) begin
            state_q[e] <= FREE;
          end
        end
      end
      if (write_valid && !merge) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (free_select[e]) begin
            older_q[e] <= '0;
          end else begin
            older_q[e] <= older_q[e] | free_select;
          end
        end
      end
    end
  end

  // Claim the bank of the oldest armed entry when the buffer runs full or an entry waits long
  logic [DEPTH-1:0]             oldest_armed;
  logic [COUNT_BITS-1:0]        used_count;
  logic                         waited;
  logic [1:0]                   oldest_bank;
  logic                         urgent_valid_q;
  logic [1:0]                   urgent_bank_q;

  always_comb begin
    used_count = '0;
    waited = 1'b0;
    oldest_bank = 2'd0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest_armed[e] = armed[e];
      for (int f = 0; f < DEPTH; f++) begin
        if (armed[f] && older_q[f][e]) begin
          oldest_armed[e] = 1'b0;
        end
      end
      used_count = used_count + COUNT_BITS'(!free[e]);
      waited = waited | (armed[e] & (wait_q[e] == WAIT_LIMIT));
      oldest_bank = oldest_bank | ({2{oldest_armed[e]}} & bank_q[2*e +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      urgent_valid_q <= 1'b0;
      urgent_bank_q <= 2'd0;
    end else begin
      urgent_valid_q <= (|armed) & (waited | (used_count >= COUNT_BITS'(DEPTH - 2)));
      urgent_bank_q <= oldest_bank;
    end
  end

  assign urgent_valid = urgent_valid_q;
  assign urgent_bank = urgent_bank_q;

  // Work out store room for the next cycle
  // A drained entry frees within three cycles, before a store issued now reaches
  // stage 5, so only armed entries are kept from the count. Drains in this cycle
  // are not credited, and a write that arms an entry is selected late.
  logic [COUNT_BITS-1:0]        armed_count;
  logic [COUNT_BITS-1:0]        unarmed_count;
  logic [1:0]                   flight_count;
  logic                         arms_entry;
  logic [1:0]                   store_room_q;

  always_comb begin
    armed_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      armed_count = armed_count + COUNT_BITS'(armed[e]);
    end
  end

  assign unarmed_count = COUNT_BITS'(DEPTH) - armed_count;
  assign flight_count = 2'(stores_in_flight[0]) + 2'(stores_in_flight[1]) + 2'(stores_in_flight[2]);
  assign arms_entry = write_valid & ~(|(write_match & armed));

  always_ff @(posedge clk) begin
    if (reset) begin
      store_room_q <= 2'b00;
    end else if (arms_entry) begin
      store_room_q[0] <= unarmed_count >= (COUNT_BITS'(flight_count) + COUNT_BITS'(2));
      store_room_q[1] <= unarmed_count >= (COUNT_BITS'(flight_count) + COUNT_BITS'(3));
    end else begin
      store_room_q[0] <= unarmed_count >= (COUNT_BITS'(flight_count) + COUNT_BITS'(1));
      store_room_q[1] <= unarmed_count >= (COUNT_BITS'(flight_count) + COUNT_BITS'(2));
    end
  end

  assign store_room = store_room_q;

  // Forward stored tags to the checks in stage 2
  logic [2:0]                   forward_valid;
  logic [15:0]                  forward_tag [3];
  logic [2:0]                   p3_forward_valid_q;
  logic [15:0]                  p3_forward_tag_q [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      forward_valid[l] = 1'b0;
      forward_tag[l] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (p2_valid[l] && visible[e] && (bank_q[2*e +: 2] == p2_word[12*l+2 +: 2])
            && (row_q[8*e +: 8] == p2_word[12*l+4 +: 8]) && mask_q[4*e + int'(p2_word[12*l +: 2])]) begin
          forward_valid[l] = 1'b1;
          forward_tag[l] = forward_tag[l] | data_q[64*e + 16*int'(p2_word[12*l +: 2]) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_forward_valid_q <= '0;
    end else begin
      p3_forward_valid_q <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      p3_forward_tag_q[l] <= forward_tag[l];
    end
  end

  assign p3_forward_valid = p3_forward_valid_q;
  assign p3_forward_tag = {p3_forward_tag_q[2], p3_forward_tag_q[1], p3_forward_tag_q[0]};

  // Answer the line port about entries of its lines
  always_comb begin
    fill_line_visible = 1'b0;
    evict_line_armed = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (visible[e] && (bank_q[2*e + 1] == fill_line[0]) && (row_q[8*e +: 8] == fill_line[8:1])) begin
        fill_line_visible = 1'b1;
      end
      if (armed[e] && (bank_q[2*e + 1] == evict_line[0]) && (row_q[8*e +: 8] == evict_line[8:1])) begin
        evict_line_armed = 1'b1;
      end
    end
  end

endmodule
