// Row bucket hash

module row_hash
  import sketch_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_mixed,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] in_key,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] mask0,
  input  logic [31:0] mask1,
  output logic        out_valid,
  output logic [1:0]  out_op,
  output logic [7:0]  out_word,
  output logic [1:0]  out_lane
);

  logic [31:0] masked0;
  logic [31:0] masked1;
  logic [9:0]  index;
  logic        by_word;

  // Fold each sub-key to two bits under the masks
  assign masked0 = in_mixed & mask0;
  assign masked1 = in_mixed & mask1;

  assign index[9] = ^masked1[31:25];
  assign index[8] = ^masked0[31:25];
  assign index[7] = ^masked1[24:18];
  assign index[6] = ^masked0[24:18];
  assign index[5] = ^masked1[17:12];
  assign index[4] = ^masked0[17:12];
  assign index[3] = ^masked1[11:6];
  assign index[2] = ^masked0[11:6];
  assign index[1] = ^masked1[5:0];
  assign index[0] = ^masked0[5:0];

  // Scan and clear name the word directly
  assign by_word = (in_op == OP_SCAN) | (in_op == OP_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_op <= in_op;
    out_word <= by_word ? in_key[7:0] : index[9:2];
    out_lane <= index[1:0];
  end

endmodule
