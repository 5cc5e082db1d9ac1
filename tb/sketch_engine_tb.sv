// Sketch engine testbench

`timescale 1ns/1ps

`include "sketch_bus.svh"
`include "sketch_tb_pkg.svh"

module sketch_engine_tb;
  import sketch_tb_pkg::*;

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

  // Core clock at the period given by +period_ns
  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk_half_ns = period_ns / 2.0;
    bus.clk = 1'b0;
    forever begin
      #(bus.clk_half_ns);
      bus.clk = ~bus.clk;
    end
  end

  // Ring clock at 10 ns, offset so that its edges never meet those of clk
  initial begin
    bus.ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      bus.ring_clk = ~bus.ring_clk;
    end
  end

  initial begin
    sketch_bench bench;
    bench = new(bus);
    bench.run();
  end

endmodule
