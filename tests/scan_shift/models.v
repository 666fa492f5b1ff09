// Scan shift cell models

// Integrated clock gate
// The enable latch uses a blocking assignment so that the gated clock settles with
// the rest of the clock tree, before any flop behind the gate takes a new state.
module scan_shift_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

// Tag bank
// Read data is held low because shift never reads a bank.
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = 64'b0;

endmodule

// Rule bank
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = 128'b0;

endmodule
