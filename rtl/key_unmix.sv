// Inverse key mix with output FIFO

module key_unmix (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_mixed,
  input  logic [31:0] mix_key0,
  input  logic [31:0] mix_key1,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_key,
  input  logic        out_ready
);

  localparam int unsigned DEPTH = 8;

  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        accept;
  logic        pop;
  logic [3:0]  occupancy;
  logic [3:0]  stored;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [31:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  logic        stage1_valid;
  logic [31:0] stage1_sum;
  logic [31:0] stage1_carry;
  logic        stage2_valid;
  logic [31:0] stage2_key;
  logic        stage3_valid;
  logic [31:0] stage3_sum;
  logic [31:0] stage3_carry;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;

  logic [31:0] round1_input;
  logic [31:0] round1_term [13];
  logic [31:0] round1_level1 [9];
  logic [31:0] round1_level2 [6];
  logic [31:0] round1_level3 [4];
  logic [31:0] round1_level4 [3];
  logic [31:0] round1_level5 [2];
  logic [31:0] round1_product;
  logic [31:0] round0_input;
  logic [31:0] round0_term [12];
  logic [31:0] round0_level1 [8];
  logic [31:0] round0_level2 [6];
  logic [31:0] round0_level3 [4];
  logic [31:0] round0_level4 [3];
  logic [31:0] round0_level5 [2];
  logic [31:0] round0_product;
  logic [31:0] unmixed;

  // Count entries from acceptance to pop, so that the pipeline never needs to stall
  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign in_ready = occupancy < DEPTH[3:0];
  assign out_valid = stored != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 4'd0;
    end
    else if (accept & ~pop) begin
      occupancy <= occupancy + 4'd1;
    end
    else if (pop & ~accept) begin
      occupancy <= occupancy - 4'd1;
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Stage 1: undo the round 1 shift, partial products of 0xA5CB9243
  assign round1_input = in_mixed ^ (in_mixed >> 16);

  assign round1_term[0] = ~round1_input;
  assign round1_term[1] = round1_input << 2;
  assign round1_term[2] = round1_input << 6;
  assign round1_term[3] = round1_input << 9;
  assign round1_term[4] = round1_input << 12;
  assign round1_term[5] = ~round1_input << 15;
  assign round1_term[6] = ~round1_input << 18;
  assign round1_term[7] = round1_input << 20;
  assign round1_term[8] = ~round1_input << 22;
  assign round1_term[9] = ~round1_input << 25;
  assign round1_term[10] = round1_input << 29;
  assign round1_term[11] = round1_input << 31;

  // Add 2^k for each negative digit, in the free low bits of the 2^27 term
  assign round1_term[12] = {round1_input[4:0], 27'h2448001};

  // Reduce to sum and carry
  assign round1_level1[0] = sum3(round1_term[0], round1_term[1], round1_term[2]);
  assign round1_level1[1] = carry3(round1_term[0], round1_term[1], round1_term[2]);
  assign round1_level1[2] = sum3(round1_term[3], round1_term[4], round1_term[5]);
  assign round1_level1[3] = carry3(round1_term[3], round1_term[4], round1_term[5]);
  assign round1_level1[4] = sum3(round1_term[6], round1_term[7], round1_term[8]);
  assign round1_level1[5] = carry3(round1_term[6], round1_term[7], round1_term[8]);
  assign round1_level1[6] = sum3(round1_term[9], round1_term[10], round1_term[11]);
  assign round1_level1[7] = carry3(round1_term[9], round1_term[10], round1_term[11]);
  assign round1_level1[8] = round1_term[12];
  assign round1_level2[0] = sum3(round1_level1[0], round1_level1[1], round1_level1[2]);
  assign round1_level2[1] = carry3(round1_level1[0], round1_level1[1], round1_level1[2]);
  assign round1_level2[2] = sum3(round1_level1[3], round1_level1[4], round1_level1[5]);
  assign round1_level2[3] = carry3(round1_level1[3], round1_level1[4], round1_level1[5]);
  assign round1_level2[4] = sum3(round1_level1[6], round1_level1[7], round1_level1[8]);
  assign round1_level2[5] = carry3(round1_level1[6], round1_level1[7], round1_level1[8]);
  assign round1_level3[0] = sum3(round1_level2[0], round1_level2[1], round1_level2[2]);
  assign round1_level3[1] = carry3(round1_level2[0], round1_level2[1], round1_level2[2]);
  assign round1_level3[2] = sum3(round1_level2[3], round1_level2[4], round1_level2[5]);
  assign round1_level3[3] = carry3(round1_level2[3], round1_level2[4], round1_level2[5]);
  assign round1_level4[0] = sum3(round1_level3[0], round1_level3[1], round1_level3[2]);
  assign round1_level4[1] = carry3(round1_level3[0], round1_level3[1], round1_level3[2]);
  assign round1_level4[2] = round1_level3[3];
  assign round1_level5[0] = sum3(round1_level4[0], round1_level4[1], round1_level4[2]);
  assign round1_level5[1] = carry3(round1_level4[0], round1_level4[1], round1_level4[2]);

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_sum <= round1_level5[0];
    stage1_carry <= round1_level5[1];
  end

  // Stage 2: round 1 product and key
  assign round1_product = stage1_sum + stage1_carry;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_key <= round1_product ^ mix_key1;
  end

  // Stage 3: undo the round 0 shift, partial products of 0x0E8B2F51
  assign round0_input = stage2_key ^ (stage2_key >> 16);

  assign round0_term[0] = round0_input;
  assign round0_term[1] = round0_input << 4;
  assign round0_term[2] = round0_input << 6;
  assign round0_term[3] = ~round0_input << 8;
  assign round0_term[4] = ~round0_input << 12;
  assign round0_term[5] = round0_input << 14;
  assign round0_term[6] = ~round0_input << 16;
  assign round0_term[7] = ~round0_input << 18;
  assign round0_term[8] = round0_input << 20;
  assign round0_term[9] = round0_input << 23;
  assign round0_term[10] = ~round0_input << 25;

  // Add 2^k for each negative digit, in the free low bits of the 2^28 term
  assign round0_term[11] = {round0_input[3:0], 28'h2051100};

  // Reduce to sum and carry
  assign round0_level1[0] = sum3(round0_term[0], round0_term[1], round0_term[2]);
  assign round0_level1[1] = carry3(round0_term[0], round0_term[1], round0_term[2]);
  assign round0_level1[2] = sum3(round0_term[3], round0_term[4], round0_term[5]);
  assign round0_level1[3] = carry3(round0_term[3], round0_term[4], round0_term[5]);
  assign round0_level1[4] = sum3(round0_term[6], round0_term[7], round0_term[8]);
  assign round0_level1[5] = carry3(round0_term[6], round0_term[7], round0_term[8]);
  assign round0_level1[6] = sum3(round0_term[9], round0_term[10], round0_term[11]);
  assign round0_level1[7] = carry3(round0_term[9], round0_term[10], round0_term[11]);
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

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_sum <= round0_level5[0];
    stage3_carry <= round0_level5[1];
  end

  // Stage 4: round 0 product and key, written straight into the FIFO
  assign round0_product = stage3_sum + stage3_carry;
  assign unmixed = round0_product ^ mix_key0;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((stage3_valid & (write_pointer == index[2:0])) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= unmixed;
    end

    assign entry[index] = value;
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
    end
    else begin
      if (stage3_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (stage3_valid & ~pop) begin
        stored <= stored + 4'd1;
      end
      else if (pop & ~stage3_valid) begin
        stored <= stored - 4'd1;
      end
    end
  end

  assign out_key = entry[read_pointer];

endmodule
