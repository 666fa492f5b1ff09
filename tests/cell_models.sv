// Behavioural models of the kit cells used by the project's own scripts

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// Each write replaces the row, and a read returns the row from before the edge
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end
endmodule
