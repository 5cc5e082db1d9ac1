// Sketch engine testbench package

package sketch_tb_pkg;

  // Register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_EPOCH_LENGTH = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_MIX_KEY0 = 8'h03;
  localparam logic [7:0] REG_MIX_KEY1 = 8'h04;
  localparam logic [7:0] REG_HASH_MASK = 8'h10;
  localparam logic [7:0] REG_COMMIT = 8'h3F;
  localparam logic [7:0] REG_STATUS = 8'h40;
  localparam logic [7:0] REG_EPOCH = 8'h41;
  localparam logic [7:0] REG_HEADERS_APPLIED = 8'h42;
  localparam logic [7:0] REG_HEADERS_DROPPED = 8'h43;
  localparam logic [7:0] REG_REPORTS_QUEUED = 8'h44;
  localparam logic [7:0] REG_REPORTS_DROPPED = 8'h45;
  localparam logic [7:0] REG_LIST_DROPPED = 8'h46;
  localparam logic [7:0] REG_OVERRUNS = 8'h47;
  localparam logic [7:0] REG_CANDIDATES = 8'h48;
  localparam logic [7:0] REG_GENERATION = 8'h49;
  localparam logic [7:0] REG_CLOSES_HELD = 8'h4A;
  localparam logic [7:0] REG_DECODES_SKIPPED = 8'h4B;

  // CONTROL bits
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_CLEAR = 1;
  localparam int CTRL_CLEAR_FLAGS = 2;

  // STATUS bits
  localparam int ST_ENABLED = 0;
  localparam int ST_SWEEPING = 1;
  localparam int ST_SCANNING = 2;
  localparam int ST_DECODING = 3;
  localparam int ST_WARMUP = 4;
  localparam int ST_LIST_OVERFLOW = 5;
  localparam int ST_OVERRUN = 6;
  localparam int ST_CLOSE_HELD = 7;
  localparam int ST_REPORT_DROP = 8;
  localparam int ST_MASK_IGNORED = 9;
  localparam int ST_CORE_IN_RESET = 10;
  localparam int ST_COMMIT_ABORTED = 11;
  localparam int ST_HEADER_SPACING = 12;

  // Frame fields
  localparam logic [1:0] OP_NOP = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;
  localparam logic [7:0] FRAME_DONE = 8'h20;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  // Sketch constants
  localparam int unsigned COUNT_MAX = (1 << 20) - 1;
  localparam int unsigned MIN_EPOCH_LENGTH = 32768;
  localparam int unsigned LIST_ENTRIES = 32;
  localparam logic [31:0] MULT0 = 32'h9E3779B1;
  localparam logic [31:0] MULT1 = 32'h85EBCA6B;
  localparam logic [31:0] INV_MULT0 = 32'h0E8B2F51;
  localparam logic [31:0] INV_MULT1 = 32'hA5CB9243;
  localparam logic [31:0] DEFAULT_MIX_KEY0 = 32'h243F6A88;
  localparam logic [31:0] DEFAULT_MIX_KEY1 = 32'h85A308D3;
  localparam logic [31:0] DEFAULT_EPOCH_LENGTH = 32'd500000;
  localparam logic [31:0] DEFAULT_THRESHOLD = 32'd1000;

  localparam logic [31:0] FIELD_MASK [5] = '{32'hFE000000, 32'h01FC0000, 32'h0003F000, 32'h00000FC0, 32'h0000003F};
  localparam int FIELD_LSB [5] = '{25, 18, 12, 6, 0};
  localparam int FIELD_WIDTH [5] = '{7, 7, 6, 6, 6};

  function automatic logic [31:0] default_mask(input int row, input int bit_index);
    logic [31:0] table_masks [16];
    table_masks = '{32'hE43170F1, 32'h64CD9478, 32'h423CDE8E, 32'hC370A794,
                    32'h2BA9DACA, 32'h4E95022B, 32'h2B4986FE, 32'hA378BE0B,
                    32'h144F4FB1, 32'h5965DCBE, 32'h95E992EA, 32'h413EAEBB,
                    32'h6BDD1866, 32'h73678F5C, 32'hCA3FC189, 32'h68723151};
    return table_masks[2 * row + bit_index];
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] key, input logic [31:0] key0, input logic [31:0] key1);
    logic [31:0] x;
    x = key ^ key0;
    x = x * MULT0;
    x = x ^ (x >> 16);
    x = x ^ key1;
    x = x * MULT1;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] unmix(input logic [31:0] mixed, input logic [31:0] key0, input logic [31:0] key1);
    logic [31:0] x;
    x = mixed ^ (mixed >> 16);
    x = x * INV_MULT1;
    x = x ^ key1;
    x = x ^ (x >> 16);
    x = x * INV_MULT0;
    x = x ^ key0;
    return x;
  endfunction

  function automatic logic [1:0] field_hash(input logic [31:0] mixed, input int field,
                                             input logic [31:0] mask0, input logic [31:0] mask1);
    return {^(mixed & mask1 & FIELD_MASK[field]), ^(mixed & mask0 & FIELD_MASK[field])};
  endfunction

  function automatic logic [9:0] bucket_index(input logic [31:0] mixed, input logic [31:0] mask0,
                                              input logic [31:0] mask1);
    logic [9:0] index;
    for (int j = 0; j < 5; j++) begin
      index[9 - 2 * j -: 2] = field_hash(mixed, j, mask0, mask1);
    end
    return index;
  endfunction

  function automatic logic [63:0] report_word(input int unsigned epoch, input int change, input logic [31:0] key);
    logic [20:0] change_bits;
    change_bits = change[20:0];
    return {epoch[10:0], change_bits, key};
  endfunction

  function automatic int report_change(input logic [63:0] word);
    logic signed [20:0] change_bits;
    change_bits = word[52:32];
    return int'(change_bits);
  endfunction

  // Failures
  int error_count = 0;
  int error_limit = 12;
  string run_name = "";

  function automatic void bench_fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, run_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  // One frame for the ring server
  class ring_request;
    bit checked;
    logic [1:0] op;
    logic [7:0] address;
    logic [31:0] data_in;
    logic [1:0] status_in;
    logic [7:0] frame_in[7];
    int length;
    logic [7:0] frame_out[7];
    bit forwarded;
    logic [31:0] data_out;
    logic [1:0] status_out;
    int expect_kind;
    logic [1:0] expected_status;
    longint address_clk;
    bit done;

    function new();
      checked = 0;
      length = 7;
      forwarded = 0;
      done = 0;
      address_clk = 0;
      status_in = 2'b00;
      data_out = '0;
      status_out = 2'b00;
      expect_kind = 0;
      expected_status = 2'b00;
      foreach (frame_in[i]) frame_in[i] = '0;
      foreach (frame_out[i]) frame_out[i] = '0;
    endfunction
  endclass

  // Expected outcome of one decode
  class decode_record;
    int unsigned epoch;
    logic [63:0] reports[$];
    int taken;
    bit partial_ok;
    int candidates;
    int list_dropped;
    int list_count[8];
    logic [9:0] listed[8][$];
    longint steps;

    function new(int unsigned epoch_in);
      epoch = epoch_in;
      taken = 0;
      partial_ok = 0;
      candidates = 0;
      list_dropped = 0;
      steps = 0;
      foreach (list_count[r]) list_count[r] = 0;
    endfunction
  endclass

  // Report order and content against the expected decodes
  class report_board;
    decode_record expected[$];
    logic [63:0] actual[$];
    int missing;

    function new();
      missing = 0;
    endfunction

    function void push_expected(decode_record record);
      expected.push_back(record);
      match();
    endfunction

    function void push_actual(logic [63:0] report);
      actual.push_back(report);
      match();
    endfunction

    function void match();
      while (actual.size() > 0 && expected.size() > 0) begin
        decode_record record;
        logic [63:0] report;
        record = expected[0];
        report = actual[0];
        if (report[63:53] == record.epoch[10:0] && record.taken < record.reports.size()) begin
          if (report != record.reports[record.taken]) begin
            bench_fail($sformatf("report %0d of epoch %0d: got key %08x change %0d, expected key %08x change %0d",
                                 record.taken, record.epoch, report[31:0], report_change(report),
                                 record.reports[record.taken][31:0], report_change(record.reports[record.taken])));
          end
          record.taken++;
          void'(actual.pop_front());
        end else if (record.taken == record.reports.size() || record.partial_ok) begin
          missing += record.reports.size() - record.taken;
          void'(expected.pop_front());
        end else begin
          bench_fail($sformatf("report of epoch %0d key %08x change %0d arrived while %0d of %0d reports of epoch %0d are missing",
                               report[63:53], report[31:0], report_change(report),
                               record.reports.size() - record.taken, record.reports.size(), record.epoch));
          void'(actual.pop_front());
        end
      end
    endfunction

    // Every expected report arrived and nothing else did
    function int drained(input string where);
      int result;
      match();
      foreach (actual[i]) begin
        bench_fail($sformatf("%s: unexpected report epoch %0d key %08x change %0d", where,
                             actual[i][63:53], actual[i][31:0], report_change(actual[i])));
      end
      actual.delete();
      while (expected.size() > 0) begin
        decode_record record;
        record = expected.pop_front();
        if (record.taken < record.reports.size() && !record.partial_ok) begin
          bench_fail($sformatf("%s: %0d of %0d reports of epoch %0d missing", where,
                               record.reports.size() - record.taken, record.reports.size(), record.epoch));
        end
        missing += record.reports.size() - record.taken;
      end
      result = missing;
      missing = 0;
      return result;
    endfunction

    function void flush();
      expected.delete();
      actual.delete();
      missing = 0;
    endfunction
  endclass

  // Transaction-level sketch
  class sketch_model;
    int rows;
    logic [31:0] mix_key[2];
    logic [31:0] mask[8][2];
    int unsigned threshold;
    int unsigned open_count[logic [31:0]];
    int unsigned last_bucket[8][1024];
    int unsigned prior_bucket[8][1024];

    function new(int rows_in);
      rows = rows_in;
      set_default_config();
      sweep();
    endfunction

    function void set_default_config();
      mix_key[0] = DEFAULT_MIX_KEY0;
      mix_key[1] = DEFAULT_MIX_KEY1;
      for (int r = 0; r < 8; r++) begin
        mask[r][0] = default_mask(r, 0);
        mask[r][1] = default_mask(r, 1);
      end
      threshold = DEFAULT_THRESHOLD;
    endfunction

    function void sweep();
      open_count.delete();
      for (int r = 0; r < 8; r++) begin
        for (int b = 0; b < 1024; b++) begin
          last_bucket[r][b] = 0;
          prior_bucket[r][b] = 0;
        end
      end
    endfunction

    function logic [31:0] mixed(input logic [31:0] key);
      return mix(key, mix_key[0], mix_key[1]);
    endfunction

    function logic [9:0] index_of(input logic [31:0] key, input int row);
      return bucket_index(mixed(key), mask[row][0], mask[row][1]);
    endfunction

    function void add(input logic [31:0] key, input int unsigned count);
      if (open_count.exists(key)) open_count[key] += count;
      else open_count[key] = count;
    endfunction

    // True when no row maps the key to a bucket of any key in the list
    function bit disjoint(input logic [31:0] key, input logic [31:0] others[$]);
      for (int r = 0; r < rows; r++) begin
        logic [9:0] index;
        index = index_of(key, r);
        foreach (others[k]) begin
          if (index_of(others[k], r) == index) return 0;
        end
      end
      return 1;
    endfunction

    // Close the open epoch and, when it decodes, predict the decode
    function decode_record close(input int unsigned closed_epoch, input bit decode);
      decode_record record;
      logic [9:0] list[8][$];
      logic [31:0] candidates[$];
      logic [31:0] keys[$];

      // Roll the buckets
      for (int r = 0; r < 8; r++) begin
        for (int b = 0; b < 1024; b++) begin
          prior_bucket[r][b] = last_bucket[r][b];
          last_bucket[r][b] = 0;
        end
      end
      foreach (open_count[key]) begin
        logic [31:0] m;
        m = mixed(key);
        for (int r = 0; r < rows; r++) begin
          logic [9:0] index;
          index = bucket_index(m, mask[r][0], mask[r][1]);
          last_bucket[r][index] += open_count[key];
        end
      end
      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < 1024; b++) begin
          if (last_bucket[r][b] > COUNT_MAX) last_bucket[r][b] = COUNT_MAX;
        end
      end
      open_count.delete();
      if (!decode) return null;
      record = new(closed_epoch);

      // List heavy buckets in scan order
      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < 1024; b++) begin
          int difference;
          difference = int'(last_bucket[r][b]) - int'(prior_bucket[r][b]);
          if (difference < 0) difference = -difference;
          if (difference >= int'(threshold)) begin
            if (list[r].size() < LIST_ENTRIES) list[r].push_back(b[9:0]);
            else record.list_dropped++;
          end
        end
        record.list_count[r] = list[r].size();
        record.listed[r] = list[r];
      end

      enumerate(list, candidates, record.steps);
      record.candidates = candidates.size();

      // Point query of each candidate
      foreach (candidates[c]) begin
        int unsigned min_last;
        int unsigned min_prior;
        int change;
        int magnitude;
        min_last = COUNT_MAX;
        min_prior = COUNT_MAX;
        for (int r = 0; r < rows; r++) begin
          logic [9:0] index;
          index = bucket_index(candidates[c], mask[r][0], mask[r][1]);
          if (last_bucket[r][index] < min_last) min_last = last_bucket[r][index];
          if (prior_bucket[r][index] < min_prior) min_prior = prior_bucket[r][index];
        end
        change = int'(min_last) - int'(min_prior);
        magnitude = (change < 0) ? -change : change;
        if (magnitude >= int'(threshold)) begin
          record.reports.push_back(report_word(closed_epoch, change,
                                               unmix(candidates[c], mix_key[0], mix_key[1])));
        end
      end
      return record;
    endfunction

    // Depth-first search over the five sub-keys, lowest value first
    function void enumerate(input logic [9:0] list[8][$], output logic [31:0] candidates[$],
                            output longint steps);
      logic [31:0] select[8][5][4];
      logic [1:0] value_hash[8][5][128];
      logic [31:0] level_mask[6][8];
      int value[5];
      int level;

      candidates.delete();
      steps = 0;
      for (int r = 0; r < rows; r++) begin
        steps += list[r].size();
        if (list[r].size() == 0) return;
      end

      // Build per-row selection vectors and sub-key hashes
      for (int r = 0; r < rows; r++) begin
        for (int j = 0; j < 5; j++) begin
          for (int h = 0; h < 4; h++) begin
            select[r][j][h] = '0;
            foreach (list[r][e]) begin
              if (list[r][e][9 - 2 * j -: 2] == h[1:0]) select[r][j][h][e] = 1'b1;
            end
          end
          for (int v = 0; v < (1 << FIELD_WIDTH[j]); v++) begin
            logic [31:0] placed;
            placed = 32'(v) << FIELD_LSB[j];
            value_hash[r][j][v] = field_hash(placed, j, mask[r][0], mask[r][1]);
          end
        end
        level_mask[0][r] = '0;
        foreach (list[r][e]) level_mask[0][r][e] = 1'b1;
      end

      level = 0;
      value[0] = 0;
      while (1) begin
        bit survive;
        logic [31:0] next_mask[8];
        if (value[level] >= (1 << FIELD_WIDTH[level])) begin
          if (level == 0) break;
          level--;
          value[level]++;
          steps++;
          continue;
        end
        if (value[level] % 16 == 0) steps++;
        survive = 1;
        for (int r = 0; r < rows; r++) begin
          next_mask[r] = level_mask[level][r] & select[r][level][value_hash[r][level][value[level]]];
          if (next_mask[r] == 0) survive = 0;
        end
        if (!survive) begin
          value[level]++;
          continue;
        end
        steps++;
        if (level == 4) begin
          logic [31:0] m;
          m = '0;
          for (int j = 0; j < 5; j++) m = m | (32'(value[j]) << FIELD_LSB[j]);
          candidates.push_back(m);
          value[level]++;
        end else begin
          for (int r = 0; r < rows; r++) level_mask[level + 1][r] = next_mask[r];
          level++;
          value[level] = 0;
        end
      end
    endfunction
  endclass

  `include "sketch_bench.svh"

endpackage
