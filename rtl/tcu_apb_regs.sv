// APB register interface

module tcu_apb_regs (
  input  logic        pclk,
  input  logic        reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic [31:0] write_data,
  output logic [3:0]  strobe,
  output logic [2:0]  protection,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   core_ready_synced;
  logic   access;
  logic   raise;

  // Synchronize the core side
  tcu_sync u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  tcu_sync u_core_ready_sync (
    .clk(pclk),
    .d(core_ready),
    .q(core_ready_synced)
  );

  assign access = apb_psel & apb_penable;
  assign raise = (state == IDLE) & access & core_ready_synced & ~acknowledge_synced;

  // Hold the payload while the request is up
  // The payload has no reset. A core side that sampled the request just before
  // presetn must still see the payload of that access, not a reset value.
  always_ff @(posedge pclk) begin
    if (raise) begin
      address <= apb_paddr;
      write <= apb_pwrite;
      write_data <= apb_pwdata;
      strobe <= apb_pstrb;
      protection <= apb_pprot;
    end
  end

  // Run the access through the handshake
  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (access & ~core_ready_synced) begin
            state <= DONE;
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (raise) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (~core_ready_synced) begin
            state <= DONE;
            request <= 1'b0;
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_synced) begin
            state <= DONE;
            request <= 1'b0;
            apb_prdata <= read_data;
            apb_pready <= 1'b1;
            apb_pslverr <= error;
          end
        end

        // Completion cycle (DONE)
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
