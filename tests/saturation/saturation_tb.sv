// Counter saturation testbench

`timescale 1ns/1ps

`include "sketch_bus.svh"
`include "sketch_tb_pkg.svh"

module saturation_tb;
  import sketch_tb_pkg::*;

  localparam int MAX_EPOCHS = 8;
  localparam int MAX_REPORTS = 16;
  localparam int SCENARIO_WORDS = 7 + 2 * MAX_EPOCHS + MAX_REPORTS;
  localparam int PARTS = 4;

  sketch_bus bus ();

  sketch_engine dut (
    .clk(bus.clk),
    .ring_clk(bus.ring_clk),
    .rst_n(bus.rst_n),
    .ring_rst_n(bus.ring_rst_n),
    .test_mode(bus.test_mode),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .hdr_valid(bus.hdr_valid),
    .hdr_key(bus.hdr_key),
    .rpt_valid(bus.rpt_valid),
    .rpt_data(bus.rpt_data),
    .rpt_ready(bus.rpt_ready),
    .ring_in_valid(bus.ring_in_valid),
    .ring_in_data(bus.ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_data(bus.ring_out_data)
  );

  // Core clock at 1.0 ns
  initial begin
    bus.clk_half_ns = 0.5;
    bus.clk = 1'b0;
    forever begin
      #(bus.clk_half_ns);
      bus.clk = ~bus.clk;
    end
  end

  // Ring clock at 10 ns, its edges away from those of clk
  initial begin
    bus.ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      bus.ring_clk = ~bus.ring_clk;
    end
  end

  class saturation_bench extends sketch_bench;
    logic [63:0] scenario [SCENARIO_WORDS];
    int position;
    int unsigned length;
    int unsigned threshold;
    logic [31:0] keys [2];
    int epochs;
    int unsigned counts [MAX_EPOCHS][2];
    int unsigned candidates;
    logic [63:0] expected [$];
    logic [63:0] received [$];

    function new(virtual sketch_bus bus_in);
      super.new(bus_in);
    endfunction

    function logic [63:0] next_word(input string what);
      logic [63:0] word;
      word = (position < SCENARIO_WORDS) ? scenario[position] : 'x;
      position++;
      if ($isunknown(word)) fail($sformatf("scenario: %s missing at word %0d", what, position - 1));
      return word;
    endfunction

    // Read the scenario and the expected reports that the model wrote
    function bit load_scenario(input string path);
      int reports;
      int start_errors;
      start_errors = error_count;
      foreach (scenario[i]) scenario[i] = 'x;
      $readmemh(path, scenario);
      position = 0;
      length = int'(next_word("epoch length"));
      threshold = int'(next_word("threshold"));
      keys[0] = next_word("key 0");
      keys[1] = next_word("key 1");
      epochs = int'(next_word("epoch count"));
      if (epochs < 2 || epochs > MAX_EPOCHS) begin
        fail($sformatf("scenario: %0d epochs", epochs));
        return 0;
      end
      for (int e = 0; e < epochs; e++) begin
        counts[e][0] = int'(next_word("headers of key 0"));
        counts[e][1] = int'(next_word("headers of key 1"));
      end
      candidates = int'(next_word("candidates"));
      reports = int'(next_word("report count"));
      if (reports < 1 || reports > MAX_REPORTS) begin
        fail($sformatf("scenario: %0d reports", reports));
        return 0;
      end
      for (int i = 0; i < reports; i++) expected.push_back(next_word("report"));
      return error_count == start_errors;
    endfunction

    // Record every transfer on the report port once reset has acted
    // A netlist started from ones or a random state can hold rpt_valid high
    // for the first clk cycles of the reset, while the bench already drives rpt_ready.
    task report_monitor();
      forever begin
        @(posedge bus.clk);
        if (report_check_on && bus.rpt_valid === 1'b1 && bus.rpt_ready === 1'b1) received.push_back(bus.rpt_data);
      end
    endtask

    // Send one epoch's headers in parts, shuffled within each part
    task send_epoch(input int epoch);
      longint sent;
      longint total;
      sent = 0;
      total = longint'(counts[epoch][0]) + counts[epoch][1];
      for (int part = 0; part < PARTS; part++) begin
        for (int k = 0; k < 2; k++) begin
          longint share;
          share = longint'(counts[epoch][k]) * (part + 1) / PARTS - longint'(counts[epoch][k]) * part / PARTS;
          plan_add(keys[k], int'(share));
          sent += share;
        end
        plan_shuffle();
        plan_send(epoch_start_clk + (longint'(length) - GUARD) * (part + 1) / PARTS, KIND_COUNTED);
        $display("saturation: epoch %0d, %0d of %0d headers sent at cycle %0d", bench_epoch, sent, total, bus.clk_cycle);
      end
      wait_until_clk(epoch_start_clk + length - GUARD);
    endtask

    // Compare the reports with those of the reference model
    function void check_reports();
      if (received.size() != expected.size()) begin
        fail($sformatf("%0d reports received, the model expects %0d", received.size(), expected.size()));
      end
      foreach (expected[i]) begin
        if (i >= received.size()) begin
          fail($sformatf("report %0d missing: epoch %0d key %08x change %0d", i, expected[i][63:53],
                         expected[i][31:0], report_change(expected[i])));
        end else if (received[i] !== expected[i]) begin
          fail($sformatf("report %0d: epoch %0d key %08x change %0d, the model expects epoch %0d key %08x change %0d",
                         i, received[i][63:53], received[i][31:0], report_change(received[i]),
                         expected[i][63:53], expected[i][31:0], report_change(expected[i])));
        end else begin
          $display("saturation: report %0d epoch %0d key %08x change %0d as expected", i, received[i][63:53],
                   received[i][31:0], report_change(received[i]));
        end
      end
      for (int i = expected.size(); i < received.size(); i++) begin
        fail($sformatf("report %0d not expected: epoch %0d key %08x change %0d", i, received[i][63:53],
                       received[i][31:0], report_change(received[i])));
      end
    endfunction

    task run_saturation();
      string path;
      logic [31:0] others [$];
      test_name = "saturation";
      run_name = test_name;
      bus.rpt_ready = 1'b0;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      if (!$value$plusargs("scenario=%s", path)) path = "build/saturation/scenario.txt";
      if (!load_scenario(path)) begin
        fail($sformatf("scenario %s could not be read", path));
        finish_run();
      end
      note($sformatf("scenario %s: %0d epochs of %0d cycles, threshold %0d, keys %08x and %08x",
                     path, epochs, length, threshold, keys[0], keys[1]));
      watchdog_cycles = longint'(epochs + 1) * length + 200000;
      fork
        watchdog();
        report_sink();
        core_reset_monitor();
        ring_monitor();
        ring_server();
        report_monitor();
      join_none

      // Reset and enable with the long epoch
      start_run();
      others.push_back(keys[1]);
      if (!model.disjoint(keys[0], others)) fail("the two keys share a bucket in some row");
      enable_engine(length, threshold);

      // Drive every epoch and close it
      for (int e = 0; e < epochs; e++) begin
        send_epoch(e);
        wait_close(20000);
      end

      // Let the last decode end and drain its reports
      wait_status(32'(1) << ST_DECODING, 32'h0, 200000, "last decode");
      wait_clk(500);
      check_decode_done("last decode");
      check_reports();
      expect_reg(REG_CANDIDATES, candidates, "CANDIDATES of the model");
      expect_reg(REG_EPOCH, epochs, "EPOCH");
      check_counters("end");
      expect_status(32'h0000_13E0, 32'h0, "no sticky flag, no held close");
      finish_run();
    endtask
  endclass

  initial begin
    saturation_bench bench;
    bench = new(bus);
    bench.run_saturation();
  end

endmodule
