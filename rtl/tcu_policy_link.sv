// Policy link

module tcu_policy_link (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        pol_miss_valid,
  output logic [63:0] pol_miss_data,
  input  logic        pol_miss_credit,
  input  logic        pol_fill_valid,
  input  logic [71:0] pol_fill_data,
  output logic        pol_fill_credit,
  input  logic        miss_send,
  input  logic [63:0] miss_message,
  output logic        miss_outstanding,
  output logic        miss_answered,
  output logic        fill_valid,
  output logic [71:0] fill_data,
  output logic [1:0]  fill_count,
  input  logic        fill_taken,
  input  logic        installed_valid,
  input  logic [52:0] installed_key,
  input  logic        clear_busy
);

  logic        arrived_credit;
  logic        arrived_fill_valid;
  logic [71:0] arrived_fill_data;

  logic        miss_clk;
  logic        miss_waiting;
  logic [3:0]  miss_credits;
  logic        send;
  logic        answer;

  logic        fill_push;
  logic        fill_pop;
  logic        write_pointer;
  logic        read_pointer;
  logic        entry0_clk;
  logic        entry1_clk;
  logic [71:0] entry0;
  logic [71:0] entry1;
  logic [1:0]  credits_owed;
  logic        credit_return;

  // Register the inputs at the boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_credit <= 1'b0;
      arrived_fill_valid <= 1'b0;
      arrived_fill_data <= '0;
    end else begin
      arrived_credit <= pol_miss_credit;
      arrived_fill_valid <= pol_fill_valid;
      arrived_fill_data <= pol_fill_data;
    end
  end

  // Miss buffer, which also holds the outstanding key
  tcu_clock_gate u_miss_gate (
    .clk(clk),
    .enable(miss_send | reset),
    .test_enable(scan_en),
    .gated_clk(miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (reset) begin
      pol_miss_data <= '0;
    end else begin
      pol_miss_data <= miss_message;
    end
  end

  // Send the waiting miss while a credit is held
  assign send = miss_waiting & (miss_credits != 4'd0);

  // A miss that arrives as the previous one is sent replaces it in the buffer, so the new one is what goes out.
  // This only happens when the previous miss was answered by a fill before it could be sent.
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_waiting <= 1'b0;
      pol_miss_valid <= 1'b0;
    end else begin
      pol_miss_valid <= send;
      if (send) begin
        miss_waiting <= 1'b0;
      end else if (miss_send) begin
        miss_waiting <= 1'b1;
      end
    end
  end

  // Count miss credits, saturating at 15
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_credits <= '0;
    end else if (arrived_credit & ~send & (miss_credits != 4'd15)) begin
      miss_credits <= miss_credits + 4'd1;
    end else if (~arrived_credit & send) begin
      miss_credits <= miss_credits - 4'd1;
    end
  end

  // Track the outstanding miss until its key is installed
  assign answer = miss_outstanding & installed_valid & (installed_key == pol_miss_data[52:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_outstanding <= 1'b0;
      miss_answered <= 1'b0;
    end else begin
      miss_answered <= answer;
      if (miss_send) begin
        miss_outstanding <= 1'b1;
      end else if (answer) begin
        miss_outstanding <= 1'b0;
      end
    end
  end

  // Fill buffer of two entries, dropping a fill that finds it full
  assign fill_push = arrived_fill_valid & (fill_count != 2'd2);
  assign fill_pop = fill_taken & fill_valid;

  tcu_clock_gate u_entry0_gate (
    .clk(clk),
    .enable((fill_push & ~write_pointer) | reset),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  tcu_clock_gate u_entry1_gate (
    .clk(clk),
    .enable((fill_push & write_pointer) | reset),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (reset) begin
      entry0 <= '0;
    end else begin
      entry0 <= arrived_fill_data;
    end
  end

  always_ff @(posedge entry1_clk) begin
    if (reset) begin
      entry1 <= '0;
    end else begin
      entry1 <= arrived_fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill_count <= '0;
    end else begin
      write_pointer <= write_pointer ^ fill_push;
      read_pointer <= read_pointer ^ fill_pop;
      fill_count <= fill_count + 2'(fill_push) - 2'(fill_pop);
    end
  end

  assign fill_valid = fill_count != 2'd0;
  assign fill_data = read_pointer ? entry1 : entry0;

  // Return the two initial fill credits once the clear after reset has ended, then one per applied fill
  assign credit_return = ~clear_busy & (credits_owed != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 2'd2;
      pol_fill_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 2'(fill_pop) - 2'(credit_return);
      pol_fill_credit <= credit_return;
    end
  end

endmodule
