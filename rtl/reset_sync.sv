// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [STAGES-1:0] stage;

  // Shift the pin level in
  // Assertion is synchronized as well as release, so the flops carry no reset of their own.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_n};
  end

  // Bypass in test mode
  assign reset = test_mode ? ~reset_n : ~stage[STAGES-1];

endmodule
