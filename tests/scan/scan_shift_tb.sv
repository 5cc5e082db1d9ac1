// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and output polarity, traced from the netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic hdr_valid = 1'b0;
  logic [31:0] hdr_key = '0;
  wire rpt_valid;
  wire [63:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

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

  // Drive the clocks
  // Zero-delay cells make the ratio of the two periods irrelevant, so ring_clk runs at
  // a third of clk to keep the run short.
  always #0.5 clk = ~clk;
  always #1.5 ring_clk = ~ring_clk;

  // Pattern, history and results of each chain
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][PATTERN_BITS + MAX_LENGTH + 2];
  int edges [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early_known [CHAINS];
  bit done [CHAINS];

  function automatic bit ring_chain(int chain);
    return chain == 14 || chain == 15;
  endfunction

  // Check the output of a chain and drive its next input bit
  // Bit k is taken by the first flop at edge k and leaves the last flop at edge k + length - 1.
  // Before that the output still shows the unknown start state of the chain.
  task automatic step(int chain);
    int length;
    int source;
    logic expected;
    length = CHAIN_LENGTH[chain];
    source = edges[chain] - length + 1;
    if (length == 0) begin
      done[chain] = 1'b1;
    end else if (source < 1) begin
      if (!$isunknown(scan_out[chain])) early_known[chain]++;
    end else if (source <= PATTERN_BITS) begin
      expected = history[chain][source] ^ CHAIN_INVERTS[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3)
          $display("scan: chain %0d bit %0d is %b, expected %b", chain, source, scan_out[chain], expected);
      end
    end else begin
      done[chain] = 1'b1;
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    history[chain][edges[chain] + 1] = lfsr[chain][0];
    scan_in[chain] = lfsr[chain][0];
  endtask

  // Seed each chain and drive its first bit
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      history[chain][1] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
      edges[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      early_known[chain] = 0;
      done[chain] = 1'b0;
    end
  end

  // Shift each chain on its own clock
  always @(posedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!ring_chain(chain)) edges[chain]++;

  always @(posedge ring_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (ring_chain(chain)) edges[chain]++;

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!ring_chain(chain) && !done[chain]) step(chain);

  always @(negedge ring_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (ring_chain(chain) && !done[chain]) step(chain);

  // Report each chain once all have shifted their pattern out
  initial begin
    int failed;
    int longest;
    bit all_done;
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    $display("scan: test_mode and scan_en held at 1, %0d pattern bits a chain, longest chain %0d",
             PATTERN_BITS, longest);
    if (longest >= MAX_LENGTH) $fatal(1, "scan: chain longer than %0d flops", MAX_LENGTH);

    do begin
      @(posedge ring_clk);
      all_done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) all_done &= done[chain];
    end while (!all_done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = CHAIN_LENGTH[chain] > 0 && compared[chain] == PATTERN_BITS && mismatches[chain] == 0
             && early_known[chain] == 0;
      if (!pass) failed++;
      $display("scan: chain %2d on %s length %4d, output %s, %0d bits compared, %0d mismatches, %0d known early: %s",
               chain, ring_chain(chain) ? "ring_clk" : "clk     ", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true", compared[chain], mismatches[chain],
               early_known[chain], pass ? "pass" : "FAIL");
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

  // Stop a run that never ends
  initial begin
    #1ms;
    $display("SCAN FAIL");
    $fatal(1, "scan: watchdog");
  end

endmodule
