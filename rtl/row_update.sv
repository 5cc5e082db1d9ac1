// Row bucket read-modify-write pipeline

module row_update
  import sketch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_op,
  input  logic [7:0]   in_word,
  input  logic [1:0]   in_lane,
  input  logic [3:0]   epoch_tag,
  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [255:0] ram_write_data,
  input  logic [255:0] ram_read_data,
  output logic         scan_valid,
  output logic [7:0]   scan_word,
  output logic [79:0]  scan_last,
  output logic [79:0]  scan_prior,
  output logic         query_valid,
  output logic [19:0]  query_last,
  output logic [19:0]  query_prior
);

  // Distance class of a bucket tag: {two behind, one behind, same}
  function automatic logic [2:0] tag_class(input logic [3:0] epoch, input logic [3:0] tag);
    logic [3:0] distance;
    distance = epoch - tag;
    return {distance == 4'd2, distance == 4'd1, distance == 4'd0};
  endfunction

  // Saturate on an all-ones count rather than comparing after the add
  function automatic logic [19:0] count_next(input logic [19:0] count);
    return (&count) ? count : count + 20'd1;
  endfunction

  logic         valid_r1;
  logic [1:0]   op_r1;
  logic [7:0]   word_r1;
  logic [1:0]   lane_r1;
  logic [3:0]   tag_r1;
  logic [3:0]   lane_select;
  logic         forward_hit;

  logic         valid_r2;
  logic [7:0]   word_r2;
  logic [3:0]   tag_r2;
  logic         forward_r2;
  logic         clear_r2;
  logic         scan_r2;
  logic         query_r2;
  logic [3:0]   roll_r2;
  logic [3:0]   increment_r2;
  logic [3:0]   query_lane_r2;
  logic [255:0] read_q;
  logic [11:0]  read_class;
  logic [79:0]  read_next;
  logic [11:0]  read_class_q;
  logic [79:0]  read_next_q;
  logic [255:0] merged;

  logic         valid_r3;
  logic [7:0]   word_r3;
  logic [3:0]   query_lane_r3;
  logic [255:0] result_q;

  logic         read_clk;
  logic         result_clk;

  // Read in the first cycle of the slot, write back in the second
  assign ram_enable = in_valid | valid_r3;
  assign ram_write = valid_r3;
  assign ram_address = valid_r3 ? word_r3 : in_word;
  assign ram_write_data = result_q;

  // R1 operation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r1 <= 1'b0;
    end
    else begin
      valid_r1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_r1 <= in_op;
    word_r1 <= in_word;
    lane_r1 <= in_lane;
    tag_r1 <= epoch_tag;
  end

  // Compare with the previous slot's word. Its write-back lands after this read, so a hit takes
  // its result from result_q instead of the read data.
  assign forward_hit = valid_r3 & (word_r3 == word_r1);

  // Decode the lane actions
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] = lane_r1 == lane[1:0];
    end
  end

  // R2 operation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r2 <= 1'b0;
    end
    else begin
      valid_r2 <= valid_r1;
    end
  end

  always_ff @(posedge clk) begin
    word_r2 <= word_r1;
    tag_r2 <= tag_r1;
    forward_r2 <= forward_hit;
    clear_r2 <= op_r1 == OP_CLEAR;
    scan_r2 <= op_r1 == OP_SCAN;
    query_r2 <= op_r1 == OP_QUERY;
    query_lane_r2 <= lane_select;
    for (int lane = 0; lane < 4; lane++) begin
      roll_r2[lane] <= (op_r1 == OP_SCAN) | (lane_select[lane] & (op_r1 != OP_CLEAR));
      increment_r2[lane] <= (op_r1 == OP_UPDATE) & lane_select[lane];
    end
  end

  // Precompute the tag classes and incremented counts of the read word
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_class[3*lane +: 3] = tag_class(tag_r1, ram_read_data[64*lane+60 +: 4]);
      read_next[20*lane +: 20] = count_next(ram_read_data[64*lane+40 +: 20]);
    end
  end

  // Capture the read word
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid_r1 | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= ram_read_data;
    read_class_q <= read_class;
    read_next_q <= read_next;
  end

  // Roll the forwarded word here, in parallel with its select, so that only the select and
  // the merge follow the count arithmetic in the result loop
  for (genvar lane = 0; lane < 4; lane++) begin : g_bucket
    logic [63:0] bucket;
    logic [63:0] forward_bucket;
    logic [2:0]  forward_class;
    logic [19:0] forward_next;
    logic [19:0] open;
    logic [19:0] last;
    logic [19:0] prior;
    logic        same;
    logic        one_behind;
    logic        two_behind;
    logic [19:0] open_next;
    logic [19:0] rolled_open;
    logic [19:0] rolled_last;
    logic [19:0] rolled_prior;

    assign forward_bucket = result_q[64*lane +: 64];
    assign forward_class = tag_class(tag_r2, forward_bucket[63:60]);
    assign forward_next = count_next(forward_bucket[59:40]);

    // Select the forwarded or the read bucket
    assign bucket = forward_r2 ? forward_bucket : read_q[64*lane +: 64];
    assign open = bucket[59:40];
    assign last = bucket[39:20];
    assign prior = bucket[19:0];
    assign {two_behind, one_behind, same} = forward_r2 ? forward_class : read_class_q[3*lane +: 3];
    assign open_next = forward_r2 ? forward_next : read_next_q[20*lane +: 20];

    // Roll the counts to the open epoch
    always_comb begin
      if (increment_r2[lane]) begin
        rolled_open = same ? open_next : 20'd1;
      end
      else begin
        rolled_open = same ? open : 20'd0;
      end
    end

    always_comb begin
      if (same) begin
        rolled_last = last;
      end
      else if (one_behind) begin
        rolled_last = open;
      end
      else begin
        rolled_last = 20'd0;
      end
    end

    always_comb begin
      if (same) begin
        rolled_prior = prior;
      end
      else if (one_behind) begin
        rolled_prior = last;
      end
      else if (two_behind) begin
        rolled_prior = open;
      end
      else begin
        rolled_prior = 20'd0;
      end
    end

    // Merge into the word
    always_comb begin
      if (clear_r2) begin
        merged[64*lane +: 64] = {tag_r2, 60'd0};
      end
      else if (roll_r2[lane]) begin
        merged[64*lane +: 64] = {tag_r2, rolled_open, rolled_last, rolled_prior};
      end
      else begin
        merged[64*lane +: 64] = bucket;
      end
    end
  end

  // Capture the result word
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_r2 | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= merged;
  end

  // R3 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r3 <= 1'b0;
      scan_valid <= 1'b0;
      query_valid <= 1'b0;
    end
    else begin
      valid_r3 <= valid_r2;
      scan_valid <= valid_r2 & scan_r2;
      query_valid <= valid_r2 & query_r2;
    end
  end

  always_ff @(posedge clk) begin
    word_r3 <= word_r2;
    query_lane_r3 <= query_lane_r2;
  end

  // Drive the results from the result register
  assign scan_word = word_r3;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scan_last[20*lane +: 20] = result_q[64*lane+20 +: 20];
      scan_prior[20*lane +: 20] = result_q[64*lane +: 20];
    end
  end

  always_comb begin
    query_last = 20'd0;
    query_prior = 20'd0;
    for (int lane = 0; lane < 4; lane++) begin
      query_last = query_last | (result_q[64*lane+20 +: 20] & {20{query_lane_r3[lane]}});
      query_prior = query_prior | (result_q[64*lane +: 20] & {20{query_lane_r3[lane]}});
    end
  end

endmodule
