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
  // Both terms are kept, so that the pin reaches the output only through the AND with
  // test_mode. Synthesis otherwise folded the pin into a redundant term that the
  // functional mode's test_mode = 0 does not block.
  (* keep *) logic bypass_term;
  (* keep *) logic synced_term;

  assign bypass_term = test_mode & ~reset_n;
  assign synced_term = ~test_mode & ~stage[STAGES-1];
  assign reset = bypass_term | synced_term;

endmodule
