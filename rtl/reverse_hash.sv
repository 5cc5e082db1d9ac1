// Reverse hash enumeration

module reverse_hash #(
  parameter int unsigned ROWS = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                  abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [ROWS-1:0][5:0]  list_count,
  output logic                  list_read,
  output logic [7:0]            list_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           list_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROWS-1:0][31:0] mask0,
  input  logic [ROWS-1:0][31:0] mask1,
  input  logic                  cand_ready,
  output logic                  cand_valid,
  output logic [31:0]           cand_mixed,
  output logic                  busy,
  output logic [15:0]           candidates,
  output logic                  done
);

  localparam int unsigned LEVELS = 5;
  localparam int unsigned LANES = 16;
  localparam int unsigned ENTRIES = 32;

  function automatic logic [6:0] mask_field(logic [LEVELS-1:0] at, logic [31:0] mask);
    return ({7{at[0]}} & mask[31:25])
         | ({7{at[1]}} & mask[24:18])
         | ({7{at[2]}} & {1'b0, mask[17:12]})
         | ({7{at[3]}} & {1'b0, mask[11:6]})
         | ({7{at[4]}} & {1'b0, mask[5:0]});
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SEARCH,
    FINISH
  } state_t;

  state_t                                  state;
  logic [2:0]                              load_row;
  logic [4:0]                              load_entry;
  logic [7:0][5:0]                         count_by_row;
  logic [5:0]                              load_count;
  logic                                    load_last_entry;
  logic                                    load_last_row;
  logic                                    any_row_empty;
  logic                                    capture_valid;
  logic [2:0]                              capture_row;

  logic [ROWS-1:0][ENTRIES-1:0][9:0]       entry_index;
  logic [LEVELS-2:0][ROWS-1:0][ENTRIES-1:0] level_mask;
  logic [25:0]                             prefix_key;

  logic [LEVELS-1:0]                       level;
  logic [LEVELS-1:0]                       next_level;
  logic                                    tested;
  logic [LEVELS-2:0][2:0]                  saved_group;
  logic [LEVELS-2:0][LANES-1:0]            saved_bitmap;
  logic [LEVELS-2:0]                       saved_last;
  logic [LEVELS-2:0]                       saved_survivor;
  logic [2:0]                              cur_group;
  logic [LANES-1:0]                        cur_bitmap;
  logic                                    last_group;
  logic                                    has_survivor;
  logic [2:0]                              test_group;
  logic [2:0]                              next_group;
  logic                                    test_last;
  logic [2:0]                              return_group;
  logic [LANES-1:0]                        return_bitmap;
  logic                                    return_last;
  logic                                    return_survivor;
  logic [LANES-1:0]                        pick_onehot;
  logic [LANES-1:0]                        remaining;
  logic                                    remaining_any;
  logic [3:0]                              pick_lane;
  logic [6:0]                              pick_value;
  logic [ROWS-1:0][LANES-1:0]              lane_pass;
  logic [LANES-1:0]                        lane_survives;
  logic [ROWS-1:0][ENTRIES-1:0]            next_mask;

  logic                                    searching;
  logic                                    hold_free;
  logic                                    do_test;
  logic                                    do_descend;
  logic                                    do_emit;
  logic                                    do_return;
  logic                                    search_end;
  logic                                    hold_valid;
  logic                                    hold_clock;

  // Pad the counts to eight rows
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (r < ROWS) begin
        count_by_row[r] = list_count[r];
      end else begin
        count_by_row[r] = 6'd1;
      end
    end
  end

  always_comb begin
    any_row_empty = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      any_row_empty = any_row_empty | (list_count[r] == 6'd0);
    end
  end

  assign load_count = count_by_row[load_row];
  assign load_last_entry = ({1'b0, load_entry} + 6'd1) == load_count;
  assign load_last_row = load_row == 3'(ROWS - 1);

  // Sequence the decode
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= any_row_empty ? FINISH : LOAD;
    end else begin
      case (state)
        LOAD: begin
          if (load_last_entry && load_last_row) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_end) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!hold_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = (state == FINISH) && !hold_valid;

  // Walk the listed entries row by row
  always_ff @(posedge clk) begin
    if (reset || start) begin
      load_row <= 3'd0;
      load_entry <= 5'd0;
    end else if (state == LOAD) begin
      if (load_last_entry) begin
        load_row <= load_row + 3'd1;
        load_entry <= 5'd0;
      end else begin
        load_entry <= load_entry + 5'd1;
      end
    end
  end

  assign list_read = state == LOAD;
  assign list_address = {load_row, load_entry};

  // Capture read data one cycle after the read
  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= state == LOAD;
    end
    capture_row <= load_row;
  end

  // Shift each row's entries in on its own gated clock
  for (genvar r = 0; r < ROWS; r++) begin : list_row
    logic                    list_clock;
    logic [ENTRIES-1:0][9:0] index;
    logic [ENTRIES-1:0]      valid;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || start || (capture_valid && capture_row == 3'(r))),
      .test_enable (test_enable),
      .gated_clk   (list_clock)
    );

    always_ff @(posedge list_clock) begin
      index <= {index[ENTRIES-2:0], list_data[9:0]};
      if (reset || start) begin
        valid <= '0;
      end else begin
        valid <= {valid[ENTRIES-2:0], 1'b1};
      end
    end

    assign entry_index[r] = index;
    assign level_mask[0][r] = valid;
  end

  // Store the prefix masks and sub-key of each level below the top
  for (genvar j = 1; j < LEVELS; j++) begin : prefix
    localparam int unsigned WIDTH = (j <= 2) ? 7 : 6;
    localparam int unsigned LOW = (j == 1) ? 19 : (j == 2) ? 12 : (j == 3) ? 6 : 0;

    logic             level_clock;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (do_descend && level[j-1])),
      .test_enable (test_enable),
      .gated_clk   (level_clock)
    );

    always_ff @(posedge level_clock) begin
      value <= pick_value[WIDTH-1:0];
    end

    assign prefix_key[LOW+WIDTH-1:LOW] = value;

    // Keep the masks only where a return reads them
    if (j < LEVELS - 1) begin : saved
      logic [ROWS-1:0][ENTRIES-1:0] mask;

      always_ff @(posedge level_clock) begin
        mask <= next_mask;
      end

      assign level_mask[j] = mask;
    end
  end

  // Find whether the next test takes the last group
  assign test_last = (level[0] || level[1]) ? (test_group == 3'd7) : (test_group[1:0] == 2'd3);

  // Take the lowest survivor
  for (genvar lane = 0; lane < LANES; lane++) begin : pick
    assign pick_onehot[lane] = cur_bitmap[lane] && ((cur_bitmap & LANES'((1 << lane) - 1)) == '0);
  end

  assign remaining = cur_bitmap & ~pick_onehot;
  assign remaining_any = |remaining;

  always_comb begin
    pick_lane = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick_onehot[lane]) begin
        pick_lane = pick_lane | 4'(lane);
      end
    end
  end

  assign pick_value = {cur_group, pick_lane};

  // Test the lanes against every row
  for (genvar r = 0; r < ROWS; r++) begin : row_test
    logic                     row_clock;
    logic [6:0]               field0;
    logic [6:0]               field1;
    logic [ENTRIES-1:0][1:0]  entry_field;
    logic [ENTRIES-1:0][1:0]  descend_field;
    logic [ENTRIES-1:0][1:0]  return_field;
    logic [ENTRIES-1:0]       cur_mask;
    logic [ENTRIES-1:0]       return_mask;
    logic [3:0]               bucket_live;
    logic                     group_parity0;
    logic                     group_parity1;
    logic [2:0]               row_group;
    logic [LANES-1:0]         lane_parity0;
    logic [LANES-1:0]         lane_parity1;
    logic [1:0]               pick_hash;

    // Cut the hash masks to the sub-key of the next level
    // The fields of the three possible levels are selected ahead, so that the step
    // decision drives only the last multiplexer.
    always_ff @(posedge clk) begin
      if (reset || start) begin
        field0 <= mask_field(LEVELS'(1), mask0[r]);
        field1 <= mask_field(LEVELS'(1), mask1[r]);
      end else if (do_descend) begin
        field0 <= mask_field(level << 1, mask0[r]);
        field1 <= mask_field(level << 1, mask1[r]);
      end else if (do_return) begin
        field0 <= mask_field(level >> 1, mask0[r]);
        field1 <= mask_field(level >> 1, mask1[r]);
      end else begin
        field0 <= mask_field(level, mask0[r]);
        field1 <= mask_field(level, mask1[r]);
      end
    end

    // Cut the entries and masks to the levels on either side
    always_comb begin
      return_mask = '0;
      for (int j = 1; j < LEVELS; j++) begin
        return_mask = return_mask | ({ENTRIES{level[j]}} & level_mask[j-1][r]);
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : entry
      assign descend_field[e] = ({2{level[0]}} & entry_index[r][e][7:6])
                              | ({2{level[1]}} & entry_index[r][e][5:4])
                              | ({2{level[2]}} & entry_index[r][e][3:2])
                              | ({2{level[3]}} & entry_index[r][e][1:0]);
      assign return_field[e] = ({2{level[1]}} & entry_index[r][e][9:8])
                             | ({2{level[2]}} & entry_index[r][e][7:6])
                             | ({2{level[3]}} & entry_index[r][e][5:4])
                             | ({2{level[4]}} & entry_index[r][e][3:2]);
    end

    // Hold the entries and mask of the current level
    // They follow the list load at level 0 and are reloaded on every descend and return, so
    // that the lane test reads registers only and no level select sits in front of it.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || start || (capture_valid && capture_row == 3'(r)) || do_descend || do_return),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (reset || start) begin
        cur_mask <= '0;
      end else if (do_descend) begin
        cur_mask <= next_mask[r];
      end else if (do_return) begin
        cur_mask <= return_mask;
      end else begin
        cur_mask <= {cur_mask[ENTRIES-2:0], 1'b1};
      end
      if (do_descend) begin
        entry_field <= descend_field;
      end else if (do_return) begin
        entry_field <= return_field;
      end else begin
        entry_field <= {entry_field[ENTRIES-2:0], list_data[9:8]};
      end
    end

    // Find which hash values still have a live entry
    always_comb begin
      for (int h = 0; h < 4; h++) begin
        bucket_live[h] = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          bucket_live[h] = bucket_live[h] | (cur_mask[e] && entry_field[e] == 2'(h));
        end
      end
    end

    // Keep a copy of the tested group beside each row
    // The copies are equal to test_group and stay apart in synthesis, so that the
    // lane test starts at a register placed with its row.
    always_ff @(posedge clk) begin
      row_group <= next_group;
    end

    // Hash every lane of the tested group
    assign group_parity0 = ^(row_group & field0[6:4]);
    assign group_parity1 = ^(row_group & field1[6:4]);

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_hash
      logic [1:0] hash;

      assign lane_parity0[lane] = ^(4'(lane) & field0[3:0]);
      assign lane_parity1[lane] = ^(4'(lane) & field1[3:0]);
      assign hash[0] = lane_parity0[lane] ^ group_parity0;
      assign hash[1] = lane_parity1[lane] ^ group_parity1;
      assign lane_pass[r][lane] = bucket_live[hash];
    end

    // Narrow the masks to the picked value
    assign pick_hash[0] = (|(pick_onehot & lane_parity0)) ^ (^(cur_group & field0[6:4]));
    assign pick_hash[1] = (|(pick_onehot & lane_parity1)) ^ (^(cur_group & field1[6:4]));

    for (genvar e = 0; e < ENTRIES; e++) begin : narrow
      assign next_mask[r][e] = cur_mask[e] && entry_field[e] == pick_hash;
    end
  end

  always_comb begin
    lane_survives = '1;
    for (int r = 0; r < ROWS; r++) begin
      lane_survives = lane_survives & lane_pass[r];
    end
  end

  // Choose one step per cycle
  // The search flag is registered and is high in SEARCH from the cycle after the
  // last capture, as (state == SEARCH) && !capture_valid would be.
  always_ff @(posedge clk) begin
    searching <= !(reset || abort || start) && (state == SEARCH) && !search_end;
  end

  assign hold_free = !hold_valid || cand_ready;
  assign do_test = searching && (!tested || (!has_survivor && !last_group));
  assign do_descend = searching && tested && has_survivor && !level[LEVELS-1];
  assign do_emit = searching && tested && has_survivor && level[LEVELS-1] && hold_free;
  assign do_return = searching && tested && !has_survivor && last_group && !level[0];
  assign search_end = searching && tested && !has_survivor && last_group && level[0];

  // Move between levels
  always_comb begin
    if (reset || start) begin
      next_level = LEVELS'(1);
    end else if (do_descend) begin
      next_level = level << 1;
    end else if (do_return) begin
      next_level = level >> 1;
    end else begin
      next_level = level;
    end
  end

  always_ff @(posedge clk) begin
    level <= next_level;
    if (reset || start || do_descend) begin
      tested <= 1'b0;
    end else if (do_test) begin
      tested <= 1'b1;
    end
  end

  // Count the groups of the current level
  always_comb begin
    if (reset || start || do_descend) begin
      next_group = 3'd0;
    end else if (do_test) begin
      next_group = test_group + 3'd1;
    end else if (do_return) begin
      next_group = return_group + 3'd1;
    end else begin
      next_group = test_group;
    end
  end

  always_ff @(posedge clk) begin
    test_group <= next_group;
  end

  // Save the survivors left above on a descend
  always_ff @(posedge clk) begin
    for (int j = 0; j < LEVELS - 1; j++) begin
      if (level[j] && do_descend) begin
        saved_bitmap[j] <= remaining;
        saved_group[j] <= cur_group;
        saved_last[j] <= last_group;
        saved_survivor[j] <= remaining_any;
      end
    end
  end

  always_comb begin
    return_bitmap = '0;
    return_group = 3'd0;
    return_last = 1'b0;
    return_survivor = 1'b0;
    for (int j = 1; j < LEVELS; j++) begin
      return_bitmap = return_bitmap | ({LANES{level[j]}} & saved_bitmap[j-1]);
      return_group = return_group | ({3{level[j]}} & saved_group[j-1]);
      return_last = return_last | (level[j] && saved_last[j-1]);
      return_survivor = return_survivor | (level[j] && saved_survivor[j-1]);
    end
  end

  // Update the survivors of the current level
  // A descend leaves them as they are, because the next step tests the new level.
  always_ff @(posedge clk) begin
    if (do_test) begin
      cur_bitmap <= lane_survives;
      cur_group <= test_group;
      last_group <= test_last;
      has_survivor <= |lane_survives;
    end else if (do_emit) begin
      cur_bitmap <= remaining;
      has_survivor <= remaining_any;
    end else if (do_return) begin
      cur_bitmap <= return_bitmap;
      cur_group <= return_group;
      last_group <= return_last;
      has_survivor <= return_survivor;
    end
  end

  // Hold one candidate for the unmix
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (reset || do_emit),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    cand_mixed <= {prefix_key, cur_group[1:0], pick_lane};
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      hold_valid <= 1'b0;
    end else if (do_emit) begin
      hold_valid <= 1'b1;
    end else if (cand_ready) begin
      hold_valid <= 1'b0;
    end
  end

  // Offer the candidate only while ready is high, so that every cycle with
  // cand_valid high is one transfer, whether the unmix counts valid alone
  // or valid and ready.
  assign cand_valid = hold_valid && cand_ready && !abort;

  // Count the candidates of this decode
  always_ff @(posedge clk) begin
    if (reset || start) begin
      candidates <= 16'd0;
    end else if (do_emit && candidates != 16'hFFFF) begin
      candidates <= candidates + 16'd1;
    end
  end

endmodule
