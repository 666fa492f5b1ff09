// Level synchronizer

module tcu_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  // Shift through plain flops with no reset
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
