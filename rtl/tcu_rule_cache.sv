// Rule cache

module tcu_rule_cache
  import tcu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [2:0]   lookup_valid,
  input  logic [5:0]   lookup_bank,
  input  logic [23:0]  lookup_row,
  input  logic [128:0] lookup_key,
  output logic [2:0]   result_hit,
  output logic [47:0]  result_tag,
  output logic [2:0]   result_fault,
  output logic [3:0]   claim,
  output logic         stop_issue,
  output logic         clear_busy,
  output logic         flush_busy,
  input  logic         flush_request,
  input  logic         flush_write,
  input  logic         fill_valid,
  input  logic [71:0]  fill_data,
  input  logic [1:0]   fill_count,
  output logic         fill_taken,
  output logic         installed_valid,
  output logic [52:0]  installed_key
);

  typedef enum logic [1:0] {
    IDLE,
    OPERATE,
    DRAIN,
    CLEAR
  } state_t;

  state_t       state;
  logic [2:0]   step;
  logic [1:0]   pending_fills;
  logic [1:0]   request_fills;
  logic [1:0]   request_fills_next;
  logic         clearing;
  logic [7:0]   clear_row;
  logic [3:0]   claim_delayed;
  logic [3:0]   own_access;
  logic         own_write;

  logic [2:0]   lane_select [4];
  logic [7:0]   lookup_address [4];
  logic [42:0]  lookup_stored [4];
  logic [1:0]   lookup_lane [4];

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [4];

  logic [3:0]   bank_lookup_valid;
  logic [1:0]   bank_lookup_lane [4];
  logic [42:0]  bank_lookup_key [4];

  logic [3:0]   way0_hit;
  logic [3:0]   way1_hit;
  logic [15:0]  bank_tag [4];
  logic [3:0]   bank_fault;
  logic [2:0]   lane_hit;
  logic [47:0]  lane_tag;
  logic [2:0]   lane_fault;

  logic [1:0]   fill_command;
  logic [52:0]  fill_key;
  logic [1:0]   fill_bank;
  logic         fill_reserved;
  logic         idle;
  logic         accept_flush;
  logic         start_clear;
  logic         start_operation;
  logic         skip_fill;

  logic         operation_clk;
  logic [52:0]  operation_key;
  logic [15:0]  operation_tag;
  logic         operation_fault;
  logic         operation_remove;
  logic [1:0]   operation_bank;
  logic [7:0]   operation_row;
  logic [3:0]   operation_claim;

  logic         row_clk;
  logic         capture;
  logic         merge;
  logic [127:0] read_row;
  logic [127:0] row_buffer;
  logic [63:0]  old_way0;
  logic [63:0]  old_way1;
  logic [42:0]  operation_stored;
  logic         match0;
  logic         match1;
  logic         replace;
  logic         new_victim;
  logic         use_way1;
  logic [63:0]  new_entry;
  logic [63:0]  merged_way0;
  logic [63:0]  merged_way1;

  // Match each bank to the lane that looks it up
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 3; l++) begin
        lane_select[b][l] = lookup_valid[l] & (lookup_bank[2*l +: 2] == 2'(b));
      end
    end
  end

  // Select address, key and lane per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_address[b] = '0;
      lookup_stored[b] = '0;
      for (int l = 0; l < 3; l++) begin
        lookup_address[b] = lookup_address[b] | ({8{lane_select[b][l]}} & lookup_row[8*l +: 8]);
        lookup_stored[b] = lookup_stored[b] | ({43{lane_select[b][l]}} & lookup_key[43*l +: 43]);
      end
      lookup_lane[b] = {lane_select[b][2], lane_select[b][1]};
    end
  end

  // Drive the bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = clearing | own_access[b] | (|lane_select[b]);
      bank_write[b] = clearing | (own_access[b] & own_write);
      if (clearing) begin
        bank_address[b] = clear_row;
      end else if (own_access[b]) begin
        bank_address[b] = operation_row;
      end else begin
        bank_address[b] = lookup_address[b];
      end
    end
  end

  assign bank_write_data = clearing ? '0 : row_buffer;

  // Rule banks
  tcu_sram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  tcu_sram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  tcu_sram_256x128 u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  tcu_sram_256x128 u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  // Register key and lane beside each bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_lookup_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_lookup_lane[b] <= '0;
        bank_lookup_key[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_lookup_valid[b] <= (|lane_select[b]) & ~own_access[b] & ~clearing;
        bank_lookup_lane[b] <= lookup_lane[b];
        bank_lookup_key[b] <= lookup_stored[b];
      end
    end
  end

  // Compare both ways beside each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      way0_hit[b] = bank_lookup_valid[b] & bank_read_data[b][63] & (bank_read_data[b][62:20] == bank_lookup_key[b]);
      way1_hit[b] = bank_lookup_valid[b] & bank_read_data[b][127] & (bank_read_data[b][126:84] == bank_lookup_key[b]);
      bank_tag[b] = ({16{way0_hit[b]}} & bank_read_data[b][19:4]) | ({16{way1_hit[b]}} & bank_read_data[b][83:68]);
      bank_fault[b] = (way0_hit[b] & bank_read_data[b][3]) | (way1_hit[b] & bank_read_data[b][67]);
    end
  end

  // Route bank results to lanes
  always_comb begin
    lane_hit = '0;
    lane_tag = '0;
    lane_fault = '0;
    for (int l = 0; l < 3; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_lookup_lane[b] == 2'(l)) begin
          lane_hit[l] = lane_hit[l] | way0_hit[b] | way1_hit[b];
          lane_tag[16*l +: 16] = lane_tag[16*l +: 16] | bank_tag[b];
          lane_fault[l] = lane_fault[l] | bank_fault[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_hit <= '0;
      result_tag <= '0;
      result_fault <= '0;
    end else begin
      result_hit <= lane_hit;
      result_tag <= lane_tag;
      result_fault <= lane_fault;
    end
  end

  // Decode the oldest fill
  assign fill_command = fill_data[71:70];
  assign fill_key = fill_data[69:17];
  assign fill_bank = rule_bank(fill_key);
  assign fill_reserved = fill_command[1];

  // Count the fills held when the last flush request was made, less those taken since.
  // Requests that wait for a running flush are carried out as one clear, which
  // installs before it exactly the fills received before the last of them.
  always_comb begin
    request_fills_next = request_fills;
    if (flush_write) begin
      request_fills_next = fill_count - 2'(fill_taken);
    end else if (fill_taken & (request_fills != 2'd0)) begin
      request_fills_next = request_fills - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_fills <= '0;
    end else begin
      request_fills <= request_fills_next;
    end
  end

  assign idle = state == IDLE;
  assign accept_flush = idle & flush_request & ~flush_busy;
  assign start_clear = idle & flush_busy & (pending_fills == 2'd0);
  assign start_operation = idle & fill_valid & ~accept_flush & ~start_clear & ~fill_reserved;
  assign skip_fill = idle & fill_valid & ~accept_flush & ~start_clear & fill_reserved;

  // Hold the fill being applied
  tcu_clock_gate u_operation_gate (
    .clk(clk),
    .enable(start_operation | reset),
    .test_enable(scan_en),
    .gated_clk(operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (reset) begin
      operation_key <= '0;
      operation_tag <= '0;
      operation_fault <= 1'b0;
      operation_remove <= 1'b0;
      operation_bank <= '0;
      operation_row <= '0;
    end else begin
      operation_key <= fill_key;
      operation_tag <= fill_data[16:1];
      operation_fault <= fill_data[0];
      operation_remove <= fill_command == FILL_REMOVE;
      operation_bank <= fill_bank;
      operation_row <= rule_row(fill_key);
    end
  end

  assign installed_key = operation_key;

  // Decode the claimed bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      operation_claim[b] = operation_bank == 2'(b);
    end
  end

  // Pick the row of the claimed bank
  always_comb begin
    read_row = '0;
    for (int b = 0; b < 4; b++) begin
      read_row = read_row | ({128{operation_claim[b]}} & bank_read_data[b]);
    end
  end

  // Merge the fill into the captured row
  assign old_way0 = row_buffer[63:0];
  assign old_way1 = row_buffer[127:64];
  assign operation_stored = stored_key(operation_key);
  assign match0 = old_way0[63] & (old_way0[62:20] == operation_stored);
  assign match1 = old_way1[63] & (old_way1[62:20] == operation_stored);
  assign replace = ~match0 & ~match1 & old_way0[63] & old_way1[63];
  assign new_victim = old_way0[0] ^ replace;
  assign use_way1 = ~match0 & (match1 | (old_way0[63] & (~old_way1[63] | old_way0[0])));
  assign new_entry = {1'b1, operation_stored, operation_tag, operation_fault, 3'b000};

  always_comb begin
    if (operation_remove) begin
      merged_way0 = {old_way0[63] & ~match0, old_way0[62:0]};
      merged_way1 = {old_way1[63] & (match0 | ~match1), old_way1[62:0]};
    end else if (use_way1) begin
      merged_way0 = {old_way0[63:1], new_victim};
      merged_way1 = new_entry;
    end else begin
      merged_way0 = {new_entry[63:1], new_victim};
      merged_way1 = old_way1;
    end
  end

  // Capture the row in step 3 and merge it in place in step 4, so the write in step 5 starts from a register
  assign capture = (state == OPERATE) & (step == 3'd3);
  assign merge = (state == OPERATE) & (step == 3'd4);

  tcu_clock_gate u_row_gate (
    .clk(clk),
    .enable(capture | merge | reset),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_buffer <= '0;
    end else if (capture) begin
      row_buffer <= read_row;
    end else begin
      row_buffer <= {merged_way1, merged_way0};
    end
  end

  // Own accesses follow each claim by two cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_delayed <= '0;
      own_access <= '0;
    end else begin
      claim_delayed <= claim;
      own_access <= claim_delayed;
    end
  end

  // Sequence installs, removes, flushes and the clear after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DRAIN;
      step <= '0;
      pending_fills <= '0;
      claim <= '0;
      own_write <= 1'b0;
      clearing <= 1'b0;
      clear_row <= '0;
      stop_issue <= 1'b1;
      clear_busy <= 1'b1;
      flush_busy <= 1'b0;
      fill_taken <= 1'b0;
      installed_valid <= 1'b0;
    end else begin
      claim <= '0;
      own_write <= 1'b0;
      fill_taken <= 1'b0;
      installed_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (accept_flush) begin
            flush_busy <= 1'b1;
            pending_fills <= request_fills_next;
          end
          if (start_clear) begin
            state <= DRAIN;
            step <= '0;
            stop_issue <= 1'b1;
          end
          if (skip_fill) begin
            state <= OPERATE;
            step <= 3'd6;
            fill_taken <= 1'b1;
          end
          if (start_operation) begin
            state <= OPERATE;
            step <= '0;
            for (int b = 0; b < 4; b++) begin
              claim[b] <= fill_bank == 2'(b);
            end
          end
        end

        // Claim in step 0, read at the end of step 2, claim again in step 3, write at the end of step 5, report in step 6
        OPERATE: begin
          step <= step + 3'd1;
          if (step == 3'd2) begin
            claim <= operation_claim;
          end
          if (step == 3'd4) begin
            own_write <= 1'b1;
          end
          if (step == 3'd5) begin
            fill_taken <= 1'b1;
            installed_valid <= ~operation_remove;
          end
          if (step == 3'd6) begin
            state <= IDLE;
            if (pending_fills != 2'd0) begin
              pending_fills <= pending_fills - 2'd1;
            end
          end
        end

        // Lookups issued before stop_issue rose read their banks in the next two cycles
        DRAIN: begin
          step <= step + 3'd1;
          if (step == 3'd1) begin
            state <= CLEAR;
            clearing <= 1'b1;
            clear_row <= '0;
          end
        end

        CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255) begin
            state <= IDLE;
            clearing <= 1'b0;
            stop_issue <= 1'b0;
            clear_busy <= 1'b0;
            flush_busy <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
