// Point query confirm

module point_query #(
  parameter int unsigned ROWS = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  issue_valid,
  input  logic [31:0]           issue_key,
  input  logic [ROWS-1:0]       query_valid,
  input  logic [ROWS-1:0][19:0] query_last,
  input  logic [ROWS-1:0][19:0] query_prior,
  input  logic [19:0]           threshold,
  input  logic                  copy_load,
  input  logic [10:0]           closed_epoch,
  output logic                  report_valid,
  output logic [63:0]           report_data,
  output logic                  query_done,
  output logic                  pending
);

  localparam int unsigned DEPTH = 8;

  logic [DEPTH-1:0][31:0] key_queue;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fill;
  logic                   arrive;
  logic [ROWS-1:0][19:0]  row_last;
  logic [ROWS-1:0][19:0]  row_prior;

  logic [7:0][19:0]       padded_last;
  logic [7:0][19:0]       padded_prior;
  logic [3:0][19:0]       quarter_last;
  logic [3:0][19:0]       quarter_prior;

  logic                   pair_valid;
  logic [31:0]            pair_key;
  logic [1:0][19:0]       pair_last;
  logic [1:0][19:0]       pair_prior;
  logic [19:0]            min_last;
  logic [19:0]            min_prior;

  logic                   change_valid;
  logic [31:0]            change_key;
  logic [20:0]            change;
  logic                   copy_clk;
  logic [19:0]            copy_threshold;
  logic [19:0]            copy_minus_one;
  logic                   copy_zero;
  logic                   heavy;

  function automatic logic [19:0] minimum(input logic [19:0] a, input logic [19:0] b);
    return (a < b) ? a : b;
  endfunction

  // Register the row results
  // The rows sit in the macro channel and this unit in the east strip, so the
  // results cross the east macro column in a cycle of their own.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrive <= 1'b0;
    end else begin
      arrive <= &query_valid;
    end
    row_last <= query_last;
    row_prior <= query_prior;
  end

  // Keep issued keys in order
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      key_queue[write_pointer] <= issue_key;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (issue_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (arrive) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, issue_valid} - {3'd0, arrive};
    end
  end

  // Check that every result has its key
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!arrive || fill != 4'd0);
      assert (!issue_valid || arrive || fill != 4'(DEPTH));
    end
  end

  // Pad the rows with the largest count
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (r < ROWS) begin
        padded_last[r] = row_last[r];
        padded_prior[r] = row_prior[r];
      end else begin
        padded_last[r] = '1;
        padded_prior[r] = '1;
      end
    end
  end

  // Reduce eight rows to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quarter_last[i] = minimum(padded_last[2*i], padded_last[2*i+1]);
      quarter_prior[i] = minimum(padded_prior[2*i], padded_prior[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= arrive;
    end
    pair_key <= key_queue[read_pointer];
    for (int i = 0; i < 2; i++) begin
      pair_last[i] <= minimum(quarter_last[2*i], quarter_last[2*i+1]);
      pair_prior[i] <= minimum(quarter_prior[2*i], quarter_prior[2*i+1]);
    end
  end

  // Take the signed change of the minimums
  assign min_last = minimum(pair_last[0], pair_last[1]);
  assign min_prior = minimum(pair_prior[0], pair_prior[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= pair_valid;
    end
    change_key <= pair_key;
    change <= {1'b0, min_last} - {1'b0, min_prior};
  end

  // Copy the threshold
  // The copy loads the cycle after epoch control takes a new threshold. No query is in
  // flight then, because a close waits for the queries to drain and a sweep outlasts them.
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_threshold <= threshold;
    copy_minus_one <= threshold - 20'd1;
    copy_zero <= threshold == 20'd0;
  end

  // Confirm the magnitude against the threshold
  always_comb begin
    if (change[20]) begin
      heavy = copy_zero || ~change[19:0] >= copy_minus_one;
    end else begin
      heavy = change[19:0] >= copy_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      query_done <= 1'b0;
    end else begin
      report_valid <= change_valid && heavy;
      query_done <= change_valid;
    end
    report_data <= {closed_epoch, change, change_key};
  end

  assign pending = fill != 4'd0 || pair_valid || change_valid;

endmodule
