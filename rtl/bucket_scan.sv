// Heavy bucket scan

module bucket_scan #(
  parameter int unsigned ROWS = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  scan_valid,
  input  logic [7:0]            scan_word,
  input  logic [ROWS-1:0][79:0] scan_last,
  input  logic [ROWS-1:0][79:0] scan_prior,
  input  logic                  list_enable,
  input  logic [19:0]           threshold,
  input  logic                  copy_load,
  input  logic                  scan_start,
  output logic                  list_write,
  output logic [7:0]            list_address,
  output logic [63:0]           list_data,
  output logic                  scan_hold,
  output logic [ROWS-1:0][5:0]  list_count,
  output logic                  list_overflow,
  output logic                  busy
);

  localparam int unsigned BUCKETS = 4 * ROWS;
  localparam int unsigned COPIES = (ROWS == 8) ? 4 : (ROWS == 6) ? 3 : (ROWS + 1) / 2;
  localparam int unsigned DEPTH = 16;
  localparam int unsigned HOLD_LEVEL = 2;

  logic                       diff_valid;
  logic [7:0]                 diff_word;
  logic [BUCKETS-1:0][20:0]   diff;
  logic [COPIES-1:0][19:0]    copy_threshold;
  logic [COPIES-1:0][19:0]    copy_minus_one;
  logic [COPIES-1:0]          copy_zero;
  logic [BUCKETS-1:0]         heavy;
  logic                       flag_valid;
  logic [7:0]                 flag_word;
  logic [BUCKETS-1:0]         flag_heavy;
  logic                       record_valid;
  logic [7:0]                 record_word;
  logic [BUCKETS-1:0]         record_heavy;

  logic [DEPTH-1:0][7:0]      queue_word;
  logic [DEPTH-1:0][BUCKETS-1:0] queue_heavy;
  logic [3:0]                 write_pointer;
  logic [3:0]                 read_pointer;
  logic [4:0]                 fill;
  logic                       pop;

  logic                       cur_valid;
  logic [7:0]                 cur_word;
  logic [BUCKETS-1:0]         cur_heavy;
  logic [BUCKETS-1:0]         pick_onehot;
  logic [BUCKETS-1:0]         remaining;
  logic [ROWS-1:0]            row_hit;
  logic [2:0]                 pick_row;
  logic [1:0]                 pick_lane;
  logic [4:0]                 pick_entry;
  logic                       row_full;

  // Subtract prior from last in every bucket
  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= scan_valid && list_enable;
    end
  end

  always_ff @(posedge clk) begin
    diff_word <= scan_word;
    for (int r = 0; r < ROWS; r++) begin
      for (int lane = 0; lane < 4; lane++) begin
        diff[4*r+lane] <= {1'b0, scan_last[r][20*lane +: 20]} - {1'b0, scan_prior[r][20*lane +: 20]};
      end
    end
  end

  // Group the rows as the floorplan stands them
  // Rows at one height beside one channel share a copy, so that each copy sits among its
  // compares: 0 and 3, 1 and 4, 2 and 5 at six rows, and 0 and 2, 1 and 3, 4 and 6, 5 and 7
  // at eight.
  function automatic int unsigned copy_of_row(input int unsigned row);
    if (ROWS == 8) begin
      return 2 * (row / 4) + row % 2;
    end else if (ROWS == 6) begin
      return row % 3;
    end
    return row / 2;
  endfunction

  // Copy the threshold to each group of rows
  // A copy loads the cycle after epoch control takes a new threshold. The first word of
  // a scan reaches the compares much later, so the copies are never stale there.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic        copy_clk;
    logic [19:0] value;
    logic [19:0] minus_one;
    logic        zero;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_load),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      value <= threshold;
      minus_one <= threshold - 20'd1;
      zero <= threshold == 20'd0;
    end

    assign copy_threshold[c] = value;
    assign copy_minus_one[c] = minus_one;
    assign copy_zero[c] = zero;
  end

  // Compare the magnitude with the threshold
  always_comb begin
    for (int k = 0; k < BUCKETS; k++) begin
      if (diff[k][20]) begin
        heavy[k] = copy_zero[copy_of_row(k / 4)] || ~diff[k][19:0] >= copy_minus_one[copy_of_row(k / 4)];
      end else begin
        heavy[k] = diff[k][19:0] >= copy_threshold[copy_of_row(k / 4)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= diff_valid;
    end
    flag_word <= diff_word;
    flag_heavy <= heavy;
  end

  // Keep words with a heavy bucket
  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= flag_valid && (|flag_heavy);
    end
    record_word <= flag_word;
    record_heavy <= flag_heavy;
  end

  // Queue words that hold heavy buckets
  always_ff @(posedge clk) begin
    if (record_valid) begin
      queue_word[write_pointer] <= record_word;
      queue_heavy[write_pointer] <= record_heavy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + {4'd0, record_valid} - {4'd0, pop};
    end
  end

  // Check that the scan stopped in time
  always_ff @(posedge clk) begin
    if (!reset && record_valid && !pop) begin
      assert (fill != 5'(DEPTH));
    end
  end

  // The hold level leaves room for the scan words still in flight.
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_hold <= 1'b0;
    end else begin
      scan_hold <= fill >= 5'(HOLD_LEVEL);
    end
  end

  // Take the lowest heavy bucket of the current word
  assign pick_onehot = cur_heavy & (~cur_heavy + BUCKETS'(1));
  assign remaining = cur_heavy & ~pick_onehot;
  assign pop = (fill != 5'd0) && (!cur_valid || remaining == '0);

  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      cur_valid <= 1'b0;
    end else if (pop) begin
      cur_valid <= 1'b1;
    end else if (remaining == '0) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_word <= queue_word[read_pointer];
      cur_heavy <= queue_heavy[read_pointer];
    end else begin
      cur_heavy <= remaining;
    end
  end

  always_comb begin
    pick_row = 3'd0;
    pick_lane = 2'd0;
    for (int r = 0; r < ROWS; r++) begin
      row_hit[r] = |pick_onehot[4*r +: 4];
      if (row_hit[r]) begin
        pick_row = pick_row | 3'(r);
      end
    end
    for (int k = 0; k < BUCKETS; k++) begin
      if (pick_onehot[k]) begin
        pick_lane = pick_lane | 2'(k % 4);
      end
    end
  end

  always_comb begin
    pick_entry = 5'd0;
    row_full = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      pick_entry = pick_entry | ({5{row_hit[r]}} & list_count[r][4:0]);
      row_full = row_full | (row_hit[r] && list_count[r][5]);
    end
  end

  // Write the entry or drop it when the row is full. An entry holds the
  // bucket index alone, because nothing reads the change back from the
  // list and queueing it would cost 21 bits for every bucket of a word.
  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      list_write <= 1'b0;
      list_overflow <= 1'b0;
    end else begin
      list_write <= cur_valid && !row_full;
      list_overflow <= cur_valid && row_full;
    end
    list_address <= {pick_row, pick_entry};
    list_data <= {54'd0, cur_word, pick_lane};
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (reset || scan_start) begin
        list_count[r] <= 6'd0;
      end else if (cur_valid && row_hit[r] && !list_count[r][5]) begin
        list_count[r] <= list_count[r] + 6'd1;
      end
    end
  end

  assign busy = diff_valid || flag_valid || record_valid || fill != 5'd0 || cur_valid || list_write || list_overflow;

endmodule
