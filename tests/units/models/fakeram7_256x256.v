// Row memory model, 256 words of 256 bits

module fakeram7_256x256 (
  input            clk,
  input            ce_in,
  input            we_in,
  input  [7:0]     addr_in,
  input  [255:0]   wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // Write or read one word per enabled edge; the read data holds until the next read
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else rd_out <= mem[addr_in];
    end

endmodule
