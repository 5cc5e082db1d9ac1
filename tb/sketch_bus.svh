// Sketch engine bench signals

interface sketch_bus;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic hdr_valid;
  logic [31:0] hdr_key;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  real clk_half_ns;
  longint clk_cycle;
  longint ring_cycle;

  initial begin
    clk_cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
endinterface
