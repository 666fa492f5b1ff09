// Control registers and counters

module tcu_regs #(
  parameter int REPLAY_DEPTH = 32,
  parameter int STORE_BUFFER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic [11:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  strobe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  protection,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,
  output logic        core_ready,
  output logic        enable,
  output logic        fault_mode,
  output logic        flush_request,
  output logic        flush_write,
  input  logic        clear_busy,
  input  logic        flush_busy,
  input  logic        miss_outstanding,
  input  logic        queue_not_empty,
  input  logic [5:0]  queue_count,
  input  logic [1:0]  count_checks,
  input  logic [1:0]  count_hits,
  input  logic [1:0]  count_faults,
  input  logic [1:0]  count_replays,
  input  logic        count_miss,
  input  logic        count_stall
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] FLUSH_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] PARAMS_ADDRESS = 12'h00C;
  localparam logic [11:0] CHECKS_ADDRESS = 12'h010;
  localparam logic [11:0] HITS_ADDRESS = 12'h014;
  localparam logic [11:0] MISSES_ADDRESS = 12'h018;
  localparam logic [11:0] FAULTS_ADDRESS = 12'h01C;
  localparam logic [11:0] REPLAYS_ADDRESS = 12'h020;
  localparam logic [11:0] STALLS_ADDRESS = 12'h024;
  localparam int COUNTERS = 6;
  localparam logic [7:0] FILL_BUFFER_ENTRIES = 8'd2;

  logic        request_synced;
  logic        request_low_seen;
  logic        serve;
  logic        response_clk;
  logic        select_ctrl;
  logic        select_flush;
  logic        select_status;
  logic        select_params;
  logic [COUNTERS-1:0] select_counter;
  logic        mapped;
  logic        read_only;
  logic        access_error;
  logic        write_allowed;
  logic [31:0] read_value;
  logic [31:0] byte_mask;
  logic        flush_busy_before;
  logic [31:0] counter [COUNTERS];
  logic [31:0] increment [COUNTERS];
  logic [31:0] counter_next [COUNTERS];

  // Synchronize the request level
  tcu_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // A request still high from before the reset is never served, so the two sides stay in step
  always_ff @(posedge clk) begin
    if (reset) begin
      request_low_seen <= 1'b0;
    end else if (~request_synced) begin
      request_low_seen <= 1'b1;
    end
  end

  assign serve = request_synced & request_low_seen & ~acknowledge & core_ready;

  // Decode the address
  assign select_ctrl = address == CTRL_ADDRESS;
  assign select_flush = address == FLUSH_ADDRESS;
  assign select_status = address == STATUS_ADDRESS;
  assign select_params = address == PARAMS_ADDRESS;
  assign select_counter[0] = address == CHECKS_ADDRESS;
  assign select_counter[1] = address == HITS_ADDRESS;
  assign select_counter[2] = address == MISSES_ADDRESS;
  assign select_counter[3] = address == FAULTS_ADDRESS;
  assign select_counter[4] = address == REPLAYS_ADDRESS;
  assign select_counter[5] = address == STALLS_ADDRESS;

  assign mapped = select_ctrl | select_flush | select_status | select_params | (|select_counter);
  assign read_only = select_status | select_params;
  assign access_error = ~mapped | (write & (read_only | ~protection[0]));
  assign write_allowed = serve & write & ~access_error;

  // Expand the byte strobes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{strobe[i]}};
    end
  end

  // Select the read value
  always_comb begin
    case (address)
      CTRL_ADDRESS: read_value = {30'd0, fault_mode, enable};
      FLUSH_ADDRESS: read_value = {31'd0, flush_request | flush_busy};
      STATUS_ADDRESS: read_value = {18'd0, queue_count, 4'd0, queue_not_empty, miss_outstanding, flush_busy, clear_busy};
      PARAMS_ADDRESS: read_value = {8'd0, FILL_BUFFER_ENTRIES, 8'(STORE_BUFFER_DEPTH), 8'(REPLAY_DEPTH)};
      CHECKS_ADDRESS: read_value = counter[0];
      HITS_ADDRESS: read_value = counter[1];
      MISSES_ADDRESS: read_value = counter[2];
      FAULTS_ADDRESS: read_value = counter[3];
      REPLAYS_ADDRESS: read_value = counter[4];
      STALLS_ADDRESS: read_value = counter[5];
      default: read_value = 32'd0;
    endcase
  end

  // Complete the handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~clear_busy;
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (~request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response while acknowledge is high
  // The response has no reset. A core reset can arrive while the acknowledge of a
  // served access still crosses to pclk, and that access must complete with the
  // response that was served.
  tcu_clock_gate u_response_gate (
    .clk(clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= read_value;
    error <= access_error;
  end

  // Control register
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      fault_mode <= 1'b0;
    end else if (write_allowed & select_ctrl & strobe[0]) begin
      enable <= write_data[0];
      fault_mode <= write_data[1];
    end
  end

  // Hold a flush request until the rule cache has taken it.
  // A write during a running flush is kept for the next one, because fills held back by the running flush were received before that write.
  assign flush_write = write_allowed & select_flush & strobe[0] & write_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_busy_before <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      flush_busy_before <= flush_busy;
      if (flush_write) begin
        flush_request <= 1'b1;
      end else if (flush_busy & ~flush_busy_before) begin
        flush_request <= 1'b0;
      end
    end
  end

  // Counter events
  assign increment[0] = {30'd0, count_checks};
  assign increment[1] = {30'd0, count_hits};
  assign increment[2] = {31'd0, count_miss};
  assign increment[3] = {30'd0, count_faults};
  assign increment[4] = {30'd0, count_replays};
  assign increment[5] = {31'd0, count_stall};

  // Count, with written bytes taking the written value
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_next[i] = counter[i] + increment[i];
      if (write_allowed & select_counter[i]) begin
        counter_next[i] = (counter_next[i] & ~byte_mask) | (write_data & byte_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter_next[i];
      end
    end
  end

endmodule
