// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset, 8 ring_clk cycles and 80 clk cycles
  localparam int RESET_RING_EDGES = 8;
  localparam int RESET_CORE_EDGES = 80;

  // The core is held in reset from the fourth clk edge and the ring node from the
  // third ring_clk edge, and both valid outputs are low from there on.
  localparam int CORE_RESET_EDGE = 4;
  localparam int RING_RESET_EDGE = 3;

  // Both valid outputs are specified low throughout the reset, so after the
  // release they must be known from the first clk edge on.
  localparam int KNOWN_AFTER_RELEASE = 0;

  // Run past the 512-cycle init sweep
  localparam int IDLE_CYCLES = 700;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic hdr_valid = 1'b0;
  logic [31:0] hdr_key = '0;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  sketch_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_key(hdr_key),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Drive the clocks, ring_clk out of phase with clk
  always #0.5 clk = ~clk;

  initial begin
    #3.0;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Count edges
  int core_edges = 0;
  int ring_edges = 0;
  int released_edges = 0;
  bit released = 1'b0;

  always @(posedge clk) begin
    core_edges++;
    if (released) released_edges++;
  end

  always @(posedge ring_clk) ring_edges++;

  // Check the valid outputs at every clk cycle
  // They are sampled on the falling edge, which is the value that the next rising edge takes.
  int checks = 0;
  int failures = 0;
  int reset_checks = 0;
  int idle_checks = 0;

  task automatic expect_low(string name, logic value, string phase);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) $display("xprop: %s is %b %s at %t", name, value, phase, $realtime);
    end else if (value !== 1'b0) begin
      failures++;
      if (failures <= 10) $display("xprop: %s is high %s at %t", name, phase, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (!released) begin
      if (core_edges >= CORE_RESET_EDGE) begin
        expect_low("rpt_valid", rpt_valid, "in reset");
        reset_checks++;
      end
      if (ring_edges >= RING_RESET_EDGE) begin
        expect_low("ring_out_valid", ring_out_valid, "in reset");
        reset_checks++;
      end
    end else if (released_edges > KNOWN_AFTER_RELEASE) begin
      expect_low("rpt_valid", rpt_valid, "after release");
      expect_low("ring_out_valid", ring_out_valid, "after release");
      idle_checks++;
    end
  end

  // Hold both resets for the minimum, release them between edges, then idle
  initial begin
    $timeformat(-9, 2, " ns", 0);
    $display("xprop: starting from X, resets low for %0d ring_clk and %0d clk edges",
             RESET_RING_EDGES, RESET_CORE_EDGES);
    wait (ring_edges == RESET_RING_EDGES && core_edges == RESET_CORE_EDGES);
    @(negedge clk);
    #0.25;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("xprop: resets released at %t, after %0d clk and %0d ring_clk edges",
             $realtime, core_edges, ring_edges);
    $display("xprop: %0d checks in reset", reset_checks);

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("xprop: %0d idle clk cycles after release, %0d ring_clk edges in all",
             released_edges, ring_edges);
    $display("xprop: checked rpt_valid and ring_out_valid at %0d clk cycles after release",
             idle_checks);

    // Report the data outputs, which are not specified while their valid is low
    $display("xprop: rpt_data %s, ring_out_data %s, scan_out %s (not judged)",
             $isunknown(rpt_data) ? "unknown" : "known",
             $isunknown(ring_out_data) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");

    if (failures == 0 && reset_checks > 0 && idle_checks >= IDLE_CYCLES - 1) begin
      $display("xprop: %0d checks, no unknown or high valid output", checks);
      $display("XPROP PASS");
    end else begin
      $display("xprop: %0d of %0d checks failed", failures, checks);
      $display("XPROP FAIL");
      $error("valid outputs unknown or high after reset");
    end
    $finish;
  end

endmodule
