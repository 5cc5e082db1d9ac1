// Keyed key mix, two rounds

module key_mix (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_key,
  input  logic [31:0] mix_key0,
  input  logic [31:0] mix_key1,
  output logic        out_valid,
  output logic [1:0]  out_op,
  output logic [31:0] out_mixed,
  output logic [31:0] out_key
);

  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        stage1_valid;
  logic [1:0]  stage1_op;
  logic [31:0] stage1_key;
  logic [31:0] stage1_sum;
  logic [31:0] stage1_carry;
  logic        stage2_valid;
  logic [1:0]  stage2_op;
  logic [31:0] stage2_key;
  logic [31:0] stage2_mixed;
  logic        stage3_valid;
  logic [1:0]  stage3_op;
  logic [31:0] stage3_key;
  logic [31:0] stage3_sum;
  logic [31:0] stage3_carry;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;

  logic [31:0] round0_input;
  logic [31:0] round0_term [11];
  logic [31:0] round0_level1 [8];
  logic [31:0] round0_level2 [6];
  logic [31:0] round0_level3 [4];
  logic [31:0] round0_level4 [3];
  logic [31:0] round0_level5 [2];
  logic [31:0] round0_product;
  logic [31:0] round1_input;
  logic [31:0] round1_term [12];
  logic [31:0] round1_level1 [8];
  logic [31:0] round1_level2 [6];
  logic [31:0] round1_level3 [4];
  logic [31:0] round1_level4 [3];
  logic [31:0] round1_level5 [2];
  logic [31:0] round1_product;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid <= stage3_valid;
    end
  end

  // Stage 1: round 0 partial products of 0x9E3779B1 in signed digits
  assign round0_input = in_key ^ mix_key0;

  assign round0_term[0] = round0_input;
  assign round0_term[1] = ~round0_input << 4;
  assign round0_term[2] = ~round0_input << 6;
  assign round0_term[3] = round0_input << 9;
  assign round0_term[4] = ~round0_input << 11;
  assign round0_term[5] = ~round0_input << 15;
  assign round0_term[6] = ~round0_input << 19;
  assign round0_term[7] = round0_input << 22;
  assign round0_term[8] = ~round0_input << 25;
  assign round0_term[9] = round0_input << 31;

  // Add 2^k for each negative digit, in the free low bits of the 2^29 term
  assign round0_term[10] = {round0_input[2:0], 29'h02088850};

  // Reduce to sum and carry
  assign round0_level1[0] = sum3(round0_term[0], round0_term[1], round0_term[2]);
  assign round0_level1[1] = carry3(round0_term[0], round0_term[1], round0_term[2]);
  assign round0_level1[2] = sum3(round0_term[3], round0_term[4], round0_term[5]);
  assign round0_level1[3] = carry3(round0_term[3], round0_term[4], round0_term[5]);
  assign round0_level1[4] = sum3(round0_term[6], round0_term[7], round0_term[8]);
  assign round0_level1[5] = carry3(round0_term[6], round0_term[7], round0_term[8]);
  assign round0_level1[6] = round0_term[9];
  assign round0_level1[7] = round0_term[10];
  assign round0_level2[0] = sum3(round0_level1[0], round0_level1[1], round0_level1[2]);
  assign round0_level2[1] = carry3(round0_level1[0], round0_level1[1], round0_level1[2]);
  assign round0_level2[2] = sum3(round0_level1[3], round0_level1[4], round0_level1[5]);
  assign round0_level2[3] = carry3(round0_level1[3], round0_level1[4], round0_level1[5]);
  assign round0_level2[4] = round0_level1[6];
  assign round0_level2[5] = round0_level1[7];
  assign round0_level3[0] = sum3(round0_level2[0], round0_level2[1], round0_level2[2]);
  assign round0_level3[1] = carry3(round0_level2[0], round0_level2[1], round0_level2[2]);
  assign round0_level3[2] = sum3(round0_level2[3], round0_level2[4], round0_level2[5]);
  assign round0_level3[3] = carry3(round0_level2[3], round0_level2[4], round0_level2[5]);
  assign round0_level4[0] = sum3(round0_level3[0], round0_level3[1], round0_level3[2]);
  assign round0_level4[1] = carry3(round0_level3[0], round0_level3[1], round0_level3[2]);
  assign round0_level4[2] = round0_level3[3];
  assign round0_level5[0] = sum3(round0_level4[0], round0_level4[1], round0_level4[2]);
  assign round0_level5[1] = carry3(round0_level4[0], round0_level4[1], round0_level4[2]);

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_op <= in_op;
    stage1_key <= in_key;
    stage1_sum <= round0_level5[0];
    stage1_carry <= round0_level5[1];
  end

  // Stage 2: round 0 product and shift
  assign round0_product = stage1_sum + stage1_carry;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_op <= stage1_op;
    stage2_key <= stage1_key;
    stage2_mixed <= round0_product ^ (round0_product >> 16);
  end

  // Stage 3: round 1 partial products of 0x85EBCA6B in signed digits
  assign round1_input = stage2_mixed ^ mix_key1;

  assign round1_term[0] = ~round1_input;
  assign round1_term[1] = ~round1_input << 2;
  assign round1_term[2] = ~round1_input << 4;
  assign round1_term[3] = round1_input << 7;
  assign round1_term[4] = round1_input << 9;
  assign round1_term[5] = round1_input << 11;
  assign round1_term[6] = ~round1_input << 14;
  assign round1_term[7] = ~round1_input << 18;
  assign round1_term[8] = ~round1_input << 20;
  assign round1_term[9] = ~round1_input << 25;
  assign round1_term[10] = round1_input << 31;

  // Add 2^k for each negative digit, in the free low bits of the 2^27 term
  assign round1_term[11] = {round1_input[4:0], 27'h2144015};

  // Reduce to sum and carry
  assign round1_level1[0] = sum3(round1_term[0], round1_term[1], round1_term[2]);
  assign round1_level1[1] = carry3(round1_term[0], round1_term[1], round1_term[2]);
  assign round1_level1[2] = sum3(round1_term[3], round1_term[4], round1_term[5]);
  assign round1_level1[3] = carry3(round1_term[3], round1_term[4], round1_term[5]);
  assign round1_level1[4] = sum3(round1_term[6], round1_term[7], round1_term[8]);
  assign round1_level1[5] = carry3(round1_term[6], round1_term[7], round1_term[8]);
  assign round1_level1[6] = sum3(round1_term[9], round1_term[10], round1_term[11]);
  assign round1_level1[7] = carry3(round1_term[9], round1_term[10], round1_term[11]);
  assign round1_level2[0] = sum3(round1_level1[0], round1_level1[1], round1_level1[2]);
  assign round1_level2[1] = carry3(round1_level1[0], round1_level1[1], round1_level1[2]);
  assign round1_level2[2] = sum3(round1_level1[3], round1_level1[4], round1_level1[5]);
  assign round1_level2[3] = carry3(round1_level1[3], round1_level1[4], round1_level1[5]);
  assign round1_level2[4] = round1_level1[6];
  assign round1_level2[5] = round1_level1[7];
  assign round1_level3[0] = sum3(round1_level2[0], round1_level2[1], round1_level2[2]);
  assign round1_level3[1] = carry3(round1_level2[0], round1_level2[1], round1_level2[2]);
  assign round1_level3[2] = sum3(round1_level2[3], round1_level2[4], round1_level2[5]);
  assign round1_level3[3] = carry3(round1_level2[3], round1_level2[4], round1_level2[5]);
  assign round1_level4[0] = sum3(round1_level3[0], round1_level3[1], round1_level3[2]);
  assign round1_level4[1] = carry3(round1_level3[0], round1_level3[1], round1_level3[2]);
  assign round1_level4[2] = round1_level3[3];
  assign round1_level5[0] = sum3(round1_level4[0], round1_level4[1], round1_level4[2]);
  assign round1_level5[1] = carry3(round1_level4[0], round1_level4[1], round1_level4[2]);

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_op <= stage2_op;
    stage3_key <= stage2_key;
    stage3_sum <= round1_level5[0];
    stage3_carry <= round1_level5[1];
  end

  // Stage 4: round 1 product and shift
  assign round1_product = stage3_sum + stage3_carry;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    out_op <= stage3_op;
    out_key <= stage3_key;
    out_mixed <= round1_product ^ (round1_product >> 16);
  end

endmodule
