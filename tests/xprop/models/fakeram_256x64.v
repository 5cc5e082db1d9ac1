// List and report memory, four-state model

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  // Words that were never written read as X
  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // Read the old word and write the new one at an enabled edge
  // An unknown enable, write or address spoils what it may have touched, and the read data.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0 && ^addr_in === 1'bx) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) mem[word] <= {BITS{1'bx}};
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : {BITS{1'bx}};
      end
      if (ce_in === 1'b1 && ^addr_in !== 1'bx) rd_out <= mem[addr_in];
      else rd_out <= {BITS{1'bx}};
    end
  end

endmodule
