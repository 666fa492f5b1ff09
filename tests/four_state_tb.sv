// Four-state reset check of the tag check unit

`timescale 1ns / 1ps

module tcu_four_state_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [2:0] req_valid = 3'b000;
  logic [11:0] req_word = 12'h000;
  logic [4:0] req_opclass = 5'h03;
  logic [15:0] req_ptr_tag = 16'h1234;
  logic [15:0] req_val_tag = 16'h00aa;
  logic [5:0] req_id = 6'd0;
  logic line_fill_valid = 1'b0;
  logic [8:0] line_fill_index = 9'd0;
  logic [127:0] line_fill_tags = {8{16'h00aa}};
  logic line_evict_valid = 1'b0;
  logic [8:0] line_evict_index = 9'd0;
  logic line_evict_tags_ready = 1'b1;
  logic pol_miss_credit = 1'b0;
  logic pol_fill_valid = 1'b0;
  logic [71:0] pol_fill_data = 72'h0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  logic [2:0] apb_pprot = 3'b001;

  wire [2:0] req_ready;
  wire [2:0] rsp_valid;
  wire [15:0] rsp_tag [3];
  wire [2:0] rsp_fault;
  wire [5:0] rsp_id [3];
  wire line_fill_ready;
  wire line_evict_ready;
  wire line_evict_tags_valid;
  wire [127:0] line_evict_tags;
  wire pol_miss_valid;
  wire [63:0] pol_miss_data;
  wire pol_fill_credit;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;
  wire scan_apb_out;

  tcu dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_word (req_word),
    .req0_opclass (req_opclass),
    .req0_ptr_tag (req_ptr_tag),
    .req0_val_tag (req_val_tag),
    .req0_id (req_id),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_word (req_word ^ 12'h004),
    .req1_opclass (req_opclass),
    .req1_ptr_tag (req_ptr_tag ^ 16'h0001),
    .req1_val_tag (req_val_tag),
    .req1_id (req_id),
    .req2_valid (req_valid[2]),
    .req2_ready (req_ready[2]),
    .req2_word (req_word ^ 12'h006),
    .req2_opclass (req_opclass),
    .req2_ptr_tag (req_ptr_tag ^ 16'h0002),
    .req2_val_tag (req_val_tag),
    .req2_id (req_id),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_tag (rsp_tag[0]),
    .rsp0_fault (rsp_fault[0]),
    .rsp0_id (rsp_id[0]),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_tag (rsp_tag[1]),
    .rsp1_fault (rsp_fault[1]),
    .rsp1_id (rsp_id[1]),
    .rsp2_valid (rsp_valid[2]),
    .rsp2_tag (rsp_tag[2]),
    .rsp2_fault (rsp_fault[2]),
    .rsp2_id (rsp_id[2]),
    .line_fill_valid (line_fill_valid),
    .line_fill_ready (line_fill_ready),
    .line_fill_index (line_fill_index),
    .line_fill_tags (line_fill_tags),
    .line_evict_valid (line_evict_valid),
    .line_evict_ready (line_evict_ready),
    .line_evict_index (line_evict_index),
    .line_evict_tags_valid (line_evict_tags_valid),
    .line_evict_tags_ready (line_evict_tags_ready),
    .line_evict_tags (line_evict_tags),
    .pol_miss_valid (pol_miss_valid),
    .pol_miss_data (pol_miss_data),
    .pol_miss_credit (pol_miss_credit),
    .pol_fill_valid (pol_fill_valid),
    .pol_fill_data (pol_fill_data),
    .pol_fill_credit (pol_fill_credit),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb (apb_pstrb),
    .apb_pprot (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en (1'b0),
    .scan_in (8'h00),
    .scan_out (scan_out),
    .scan_apb_in (1'b0),
    .scan_apb_out (scan_apb_out)
  );

  // Clocks at 1.111 ns and 10 ns
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // Watch every control output once the resets have acted
  wire [10:0] core_controls = {req_ready, rsp_valid, line_fill_ready, line_evict_ready, line_evict_tags_valid,
                               pol_miss_valid, pol_fill_credit};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  logic checking = 1'b0;
  integer errors = 0;
  integer samples = 0;
  integer results = 0;
  integer misses = 0;

  always @(posedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(core_controls)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("unknown at %0t: ready %b result valid %b fill ready %b evict ready %b reply valid %b miss valid %b fill credit %b",
                   $time, req_ready, rsp_valid, line_fill_ready, line_evict_ready, line_evict_tags_valid, pol_miss_valid,
                   pol_fill_credit);
      end
      if (rsp_valid != 3'b000) results = results + 1;
      if (pol_miss_valid) misses = misses + 1;
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown(apb_controls)) begin
      errors = errors + 1;
      if (errors <= 10) $display("unknown at %0t: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  // Drive just after the edge
  task automatic next_clk();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_ready(input string port);
    integer waited;
    waited = 0;
    while ((port == "fill" ? line_fill_ready : line_evict_ready) !== 1'b1 && waited < 50) begin
      next_clk();
      waited = waited + 1;
    end
    if (waited == 50) begin
      errors = errors + 1;
      $display("%s ready did not rise", port);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    integer waits;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 100) begin
      waits = waits + 1;
      @(posedge pclk);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    $display("four-state: both resets asserted");
    repeat (12) @(posedge clk);
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    repeat (20) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four-state: resets released, waiting for the clear");
    repeat (300) next_clk();

    // Fill a line, check it, evict it
    $display("four-state: line fill, checks and evict with the block disabled");
    line_fill_valid = 1'b1;
    next_clk();
    wait_ready("fill");
    line_fill_valid = 1'b0;
    repeat (4) next_clk();
    req_valid = 3'b111;
    next_clk();
    req_valid = 3'b000;
    repeat (20) next_clk();
    line_evict_valid = 1'b1;
    next_clk();
    wait_ready("evict");
    line_evict_valid = 1'b0;
    repeat (20) next_clk();

    // Enable, let a check miss, and answer it
    $display("four-state: a miss answered by the policy handler");
    apb_write(12'h000, 32'h1);
    next_clk();
    pol_miss_credit = 1'b1;
    next_clk();
    pol_miss_credit = 1'b0;
    req_valid = 3'b001;
    next_clk();
    req_valid = 3'b000;
    repeat (30) next_clk();
    pol_fill_valid = 1'b1;
    pol_fill_data = {2'b00, req_opclass, req_ptr_tag, 16'h00aa, 16'h0000, 16'h0bcd, 1'b0};
    next_clk();
    pol_fill_valid = 1'b0;
    repeat (60) next_clk();

    $display("four-state: %0d samples, %0d result cycles, %0d miss messages, %0d unknown", samples, results, misses, errors);
    if (results == 0) $display("FOUR-STATE FAIL: no result came back");
    else if (errors != 0) $display("FOUR-STATE FAIL: %0d samples with an unknown control output", errors);
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
