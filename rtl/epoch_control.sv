// Epoch and decode control

module epoch_control
  import sketch_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Configuration
  input  logic commit,
  input  logic commit_keys_loaded,
  input  logic keys_differ,
  input  logic [2:0] control,
  input  logic [31:0] epoch_length,
  input  logic [19:0] committed_threshold,
  output logic keys_writable,

  // Header input
  output logic accept_headers,
  output logic maint_valid,
  output logic [1:0] maint_op,
  output logic [7:0] maint_word,
  output logic [31:0] maint_key,
  input  logic maint_grant,
  input  logic header_applied,
  input  logic header_dropped,
  input  logic header_spacing,

  // Rows
  output logic [3:0] epoch_tag,
  input  logic scan_returned,

  // Bucket scan
  output logic list_enable,
  output logic scan_start,
  output logic [19:0] threshold,
  output logic copy_load,
  input  logic scan_hold,
  input  logic list_overflow,
  input  logic list_busy,

  // Reverse hash
  output logic search_start,
  output logic search_abort,
  input  logic search_busy,
  input  logic search_done,
  input  logic [15:0] search_candidates,
  input  logic candidate_taken,

  // Key unmix
  input  logic unmix_valid,
  input  logic [31:0] unmix_key,
  output logic unmix_ready,

  // Point query
  output logic issue_valid,
  output logic [31:0] issue_key,
  output logic [10:0] closed_epoch,
  input  logic query_pending,

  // Report queue
  input  logic report_pushed,
  input  logic report_dropped,

  // Status
  output sketch_pkg::status_t status
);

  // Engine state
  logic enabled;
  logic enable_after_sweep;
  logic sweeping;
  logic [8:0] sweep_next;

  // Epoch timer and number
  logic [31:0] remaining;
  logic [10:0] epoch;
  logic expired;
  logic held;
  logic held_before;
  logic report_pushed_before;

  // Full epoch record
  logic [31:0] open_length;
  logic open_held;
  logic previous_full;
  logic length_match;
  logic decode_ready;

  // Scan cursor
  logic [8:0] scan_next;
  logic [8:0] scan_count;
  logic scan_complete;

  // Decode state
  logic decode_armed;
  logic searching;
  logic search_finished;
  logic flushing;
  logic [4:0] unmix_count;
  logic decode_running;
  logic drained;

  // Offer register
  logic offer_free;
  logic offer_query;
  logic take_clear;
  logic take_scan;
  logic take_query;
  logic discard_query;

  // Events
  logic commit_disabled;
  logic commit_enabled;
  logic disable_now;
  logic sweep_start;
  logic sweep_finish;
  logic clear_counts;
  logic overrun_now;
  logic abandon;
  logic close_now;
  logic search_begin;
  logic decode_finish;

  // Sticky flags
  logic list_overflow_flag;
  logic overrun_flag;
  logic report_drop_flag;
  logic header_spacing_flag;
  logic mask_ignored_flag;

  // Counters
  logic [31:0] headers_applied_count;
  logic [31:0] headers_dropped_count;
  logic [31:0] reports_queued_count;
  logic [31:0] reports_dropped_count;
  logic [31:0] list_dropped_count;
  logic [31:0] overrun_count;
  logic [15:0] candidate_count;
  logic [31:0] generation;
  logic [31:0] closes_held_count;
  logic [31:0] decodes_skipped_count;

  // Classify a commit
  // The shadow tells how the commit was taken, which stays right even if the sweep ended in
  // the load cycle.
  assign commit_disabled = commit & commit_keys_loaded;
  assign commit_enabled = commit & ~commit_keys_loaded;
  assign disable_now = commit_enabled & ~control[CONTROL_ENABLE];
  assign sweep_start = commit_disabled | (commit_enabled & control[CONTROL_CLEAR]);
  assign clear_counts = commit & control[CONTROL_CLEAR_FLAGS];

  // Decide the epoch events
  assign expired = enabled & (remaining == 32'd0);
  assign scan_complete = scan_count[8] & ~list_busy;
  assign decode_running = decode_armed | searching;
  assign held = expired & ~scan_complete;
  assign overrun_now = expired & scan_complete & decode_running & ~sweep_start & ~disable_now;
  assign abandon = decode_running & (overrun_now | sweep_start | disable_now);
  assign close_now = expired & scan_complete & ~decode_running & ~flushing & ~sweep_start & ~disable_now;
  assign search_begin = decode_armed & scan_complete & ~expired & ~sweep_start & ~disable_now;
  assign drained = (unmix_count == 5'd0) & ~offer_query & ~query_pending;
  assign decode_finish = searching & search_finished & drained & ~abandon;

  // Choose the next maintenance offer
  // An offer stays until header_input grants it, so a query offered before an abandon is
  // still issued and reported for its own epoch.
  assign offer_free = ~maint_valid | maint_grant;
  assign offer_query = maint_valid & (maint_op == OP_QUERY);
  assign take_clear = offer_free & sweeping & ~sweep_next[8];
  assign take_scan = offer_free & ~take_clear & enabled & ~scan_next[8] & ~scan_hold;
  assign take_query = offer_free & ~take_clear & ~take_scan & searching & ~abandon & unmix_valid;
  assign discard_query = flushing & unmix_valid;
  assign unmix_ready = take_query | discard_query;
  assign sweep_finish = sweeping & sweep_next[8] & offer_free & ~sweep_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_valid <= 1'b0;
      maint_op <= OP_CLEAR;
      maint_word <= 8'h00;
      maint_key <= 32'h0;
    end else if (take_clear) begin
      maint_valid <= 1'b1;
      maint_op <= OP_CLEAR;
      maint_word <= sweep_next[7:0];
    end else if (take_scan) begin
      maint_valid <= 1'b1;
      maint_op <= OP_SCAN;
      maint_word <= scan_next[7:0];
    end else if (take_query) begin
      maint_valid <= 1'b1;
      maint_op <= OP_QUERY;
      maint_key <= unmix_key;
    end else if (offer_free) begin
      maint_valid <= 1'b0;
    end
  end

  // Issue queries to the point query
  assign issue_valid = offer_query & maint_grant;
  assign issue_key = maint_key;

  // Run the init sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_next <= 9'd0;
      enable_after_sweep <= 1'b0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_next <= 9'd0;
      enable_after_sweep <= control[CONTROL_ENABLE];
    end else begin
      if (take_clear) begin
        sweep_next <= sweep_next + 9'd1;
      end
      if (sweep_finish) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Enable after the sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= 1'b0;
    end else if (sweep_start || disable_now) begin
      enabled <= 1'b0;
    end else if (sweep_finish) begin
      enabled <= enable_after_sweep;
    end
  end

  assign keys_writable = ~enabled;
  assign accept_headers = enabled;

  // Count the epoch down
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 32'h0;
    end else if (sweep_finish || close_now) begin
      remaining <= epoch_length - 32'd1;
    end else if (enabled && remaining != 32'd0) begin
      remaining <= remaining - 32'd1;
    end
  end

  // Advance the epoch and take the new threshold
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 11'd0;
      closed_epoch <= 11'd0;
      threshold <= THRESHOLD_DEFAULT;
    end else if (close_now) begin
      epoch <= epoch + 11'd1;
      closed_epoch <= epoch;
      threshold <= committed_threshold;
    end else if (sweep_finish) begin
      threshold <= committed_threshold;
    end
  end

  // Load the threshold copies a cycle later
  // The copies sit among the heavy tests and load on this register alone, so that their
  // clock gate enables come from a flop and not from the close logic. Reset holds it set,
  // so the copies take the reset threshold too.
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_load <= 1'b1;
    end else begin
      copy_load <= close_now | sweep_finish;
    end
  end

  assign epoch_tag = epoch[3:0];

  // Keep the record of full epochs
  // A close decodes only after two full epochs of the same length, so each close compares the
  // length it loads with the one the closing epoch ran with. A disable clears the record as a
  // sweep does, because enabling again always sweeps, and WARMUP then reads 1 while disabled.
  always_ff @(posedge clk) begin
    if (reset || sweep_start || disable_now) begin
      previous_full <= 1'b0;
      length_match <= 1'b0;
    end else if (close_now) begin
      previous_full <= ~open_held;
      length_match <= epoch_length == open_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_length <= EPOCH_LENGTH_DEFAULT;
    end else if (sweep_finish || close_now) begin
      open_length <= epoch_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sweep_start || close_now) begin
      open_held <= 1'b0;
    end else if (held) begin
      open_held <= 1'b1;
    end
  end

  assign decode_ready = previous_full & length_match & ~open_held;

  // Move the scan cursor
  // A sweep leaves every word rolled to the open epoch, so it marks the scan complete. A
  // disable drops the scan the same way, because enabling again always sweeps.
  always_ff @(posedge clk) begin
    if (reset || sweep_start || disable_now) begin
      scan_next <= 9'd256;
      scan_count <= 9'd256;
    end else if (close_now) begin
      scan_next <= 9'd0;
      scan_count <= 9'd0;
    end else begin
      if (take_scan) begin
        scan_next <= scan_next + 9'd1;
      end
      if (scan_returned && !scan_count[8]) begin
        scan_count <= scan_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_start <= 1'b0;
      list_enable <= 1'b0;
    end else begin
      scan_start <= close_now;
      if (close_now) begin
        list_enable <= decode_ready;
      end else if (abandon) begin
        list_enable <= 1'b0;
      end
    end
  end

  // Sequence the decode
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_armed <= 1'b0;
      searching <= 1'b0;
      search_finished <= 1'b0;
      flushing <= 1'b0;
    end else if (abandon) begin
      decode_armed <= 1'b0;
      searching <= 1'b0;
      search_finished <= 1'b0;
      flushing <= 1'b1;
    end else begin
      if (close_now) begin
        decode_armed <= decode_ready;
      end else if (search_begin) begin
        decode_armed <= 1'b0;
        searching <= 1'b1;
        search_finished <= 1'b0;
      end
      if (search_done && searching) begin
        search_finished <= 1'b1;
      end
      if (decode_finish) begin
        searching <= 1'b0;
      end
      if (flushing && !search_busy && !search_abort && drained) begin
        flushing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
    end else begin
      search_start <= search_begin;
      search_abort <= abandon & searching;
    end
  end

  // Track candidates inside the unmix
  always_ff @(posedge clk) begin
    if (reset) begin
      unmix_count <= 5'd0;
    end else if (candidate_taken && !unmix_ready) begin
      unmix_count <= unmix_count + 5'd1;
    end else if (!candidate_taken && unmix_ready) begin
      unmix_count <= unmix_count - 5'd1;
    end
  end

  // Keep the sticky flags
  always_ff @(posedge clk) begin
    if (reset) begin
      list_overflow_flag <= 1'b0;
      overrun_flag <= 1'b0;
      report_drop_flag <= 1'b0;
      header_spacing_flag <= 1'b0;
      mask_ignored_flag <= 1'b0;
      held_before <= 1'b0;
      report_pushed_before <= 1'b0;
    end else begin
      list_overflow_flag <= (list_overflow_flag & ~clear_counts) | list_overflow;
      overrun_flag <= (overrun_flag & ~clear_counts) | overrun_now;
      report_drop_flag <= (report_drop_flag & ~clear_counts) | report_dropped;
      header_spacing_flag <= (header_spacing_flag & ~clear_counts) | header_spacing;
      mask_ignored_flag <= (mask_ignored_flag & ~clear_counts) | (commit_enabled & keys_differ);
      held_before <= held;
      report_pushed_before <= report_pushed;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (reset || clear_counts) begin
      headers_applied_count <= 32'h0;
      headers_dropped_count <= 32'h0;
      reports_queued_count <= 32'h0;
      reports_dropped_count <= 32'h0;
      list_dropped_count <= 32'h0;
      overrun_count <= 32'h0;
      closes_held_count <= 32'h0;
      decodes_skipped_count <= 32'h0;
    end else begin
      if (header_applied) begin
        headers_applied_count <= headers_applied_count + 32'd1;
      end
      if (header_dropped) begin
        headers_dropped_count <= headers_dropped_count + 32'd1;
      end
      // Count a push once the queue has answered it, because a drop is flagged a cycle later
      if (report_pushed_before && !report_dropped) begin
        reports_queued_count <= reports_queued_count + 32'd1;
      end
      if (report_dropped) begin
        reports_dropped_count <= reports_dropped_count + 32'd1;
      end
      if (list_overflow) begin
        list_dropped_count <= list_dropped_count + 32'd1;
      end
      if (overrun_now) begin
        overrun_count <= overrun_count + 32'd1;
      end
      if (held && !held_before) begin
        closes_held_count <= closes_held_count + 32'd1;
      end
      if (close_now && !decode_ready) begin
        decodes_skipped_count <= decodes_skipped_count + 32'd1;
      end
    end
  end

  // Count commits and candidates
  // GENERATION survives CLEAR_FLAGS, because it tells whether a commit was applied.
  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 32'h0;
      candidate_count <= 16'h0;
    end else begin
      if (commit) begin
        generation <= generation + 32'd1;
      end
      if (clear_counts) begin
        candidate_count <= 16'h0;
      end else if (search_done && searching) begin
        candidate_count <= search_candidates;
      end
    end
  end

  // Assemble the status snapshot
  always_comb begin
    status.header_spacing = header_spacing_flag;
    status.flags = 10'h000;
    status.flags[STATUS_ENABLED] = enabled;
    status.flags[STATUS_SWEEPING] = sweeping;
    status.flags[STATUS_SCANNING] = ~scan_count[8];
    status.flags[STATUS_DECODING] = decode_running | flushing;
    status.flags[STATUS_WARMUP] = ~decode_ready;
    status.flags[STATUS_LIST_OVERFLOW] = list_overflow_flag;
    status.flags[STATUS_OVERRUN] = overrun_flag;
    status.flags[STATUS_CLOSE_HELD] = held_before;
    status.flags[STATUS_REPORT_DROP] = report_drop_flag;
    status.flags[STATUS_MASK_IGNORED] = mask_ignored_flag;
    status.epoch = epoch;
    status.headers_applied = headers_applied_count;
    status.headers_dropped = headers_dropped_count;
    status.reports_queued = reports_queued_count;
    status.reports_dropped = reports_dropped_count;
    status.list_dropped = list_dropped_count;
    status.overruns = overrun_count;
    status.candidates = candidate_count;
    status.generation = generation;
    status.closes_held = closes_held_count;
    status.decodes_skipped = decodes_skipped_count;
  end

endmodule
