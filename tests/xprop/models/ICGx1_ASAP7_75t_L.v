// Clock gate cell, four-state model

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open = ENA | SE;
    else if (CLK !== 1'b1) open = 1'bx;

  assign GCLK = CLK & open;

endmodule
