// Sketch engine top

module sketch_engine
  import sketch_pkg::*;
#(
  // Row count of the build, from SKETCH_ROWS where a build defines it
`ifdef SKETCH_ROWS
  parameter int ROWS = `SKETCH_ROWS
`else
  parameter int ROWS = 6
`endif
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // Headers
  input  logic hdr_valid,
  input  logic [31:0] hdr_key,

  // Reports
  output logic rpt_valid,
  output logic [63:0] rpt_data,
  input  logic rpt_ready,

  // Configuration ring
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data
);

  // Resets
  logic core_reset;
  logic ring_reset;

  // Configuration
  logic [2:0] staging_control;
  logic [31:0] staging_epoch_length;
  logic [19:0] staging_threshold;
  logic [31:0] staging_mix_key0;
  logic [31:0] staging_mix_key1;
  logic [ROWS-1:0][1:0][31:0] staging_hash_mask;
  logic commit_request;
  logic commit_acknowledge_ring;
  logic core_in_reset_ring;
  logic staging_reset;
  logic status_load;
  sketch_pkg::status_t status_data;
  sketch_pkg::status_t status;
  logic commit;
  logic commit_keys_loaded;
  logic keys_differ;
  logic keys_writable;
  logic [2:0] control;
  logic [31:0] epoch_length;
  logic [19:0] committed_threshold;
  logic [31:0] mix_key0;
  logic [31:0] mix_key1;
  logic [ROWS-1:0][1:0][31:0] hash_mask;
  logic [ROWS-1:0][31:0] hash_mask0;
  logic [ROWS-1:0][31:0] hash_mask1;

  // Operation front end
  logic accept_headers;
  logic maint_valid;
  logic [1:0] maint_op;
  logic [7:0] maint_word;
  logic [31:0] maint_key;
  logic maint_grant;
  logic header_applied;
  logic header_spacing;
  logic header_dropped;
  logic op_valid;
  logic [1:0] op_type;
  logic [31:0] op_key;
  logic mix_valid;
  logic [1:0] mix_op;
  logic [31:0] mix_mixed;
  logic [31:0] mix_key;
  logic broadcast_valid;
  logic [1:0] broadcast_op;
  logic [31:0] broadcast_mixed;
  logic [31:0] broadcast_key;

  // Rows
  logic [3:0] epoch_tag;
  // Every row returns a scan word in the same cycle, so row 0 stands for all of them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0] row_scan_valid;
  logic [ROWS-1:0][7:0] row_scan_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS-1:0][79:0] scan_last;
  logic [ROWS-1:0][79:0] scan_prior;
  logic [ROWS-1:0] query_valid;
  logic [ROWS-1:0][COUNT_BITS-1:0] query_last;
  logic [ROWS-1:0][COUNT_BITS-1:0] query_prior;

  // Decode
  logic list_enable;
  logic scan_start;
  logic [COUNT_BITS-1:0] threshold;
  logic copy_load;
  logic scan_hold;
  logic [ROWS-1:0][5:0] list_count;
  logic list_overflow;
  logic list_busy;
  logic list_write;
  logic [7:0] list_write_address;
  logic [63:0] list_write_data;
  logic list_read;
  logic [7:0] list_read_address;
  logic [63:0] list_read_data;
  logic search_start;
  logic search_abort;
  logic search_busy;
  logic search_done;
  logic [15:0] search_candidates;
  logic cand_ready;
  logic cand_valid;
  logic [31:0] cand_mixed;
  logic unmix_valid;
  logic [31:0] unmix_key;
  logic unmix_ready;
  logic issue_valid;
  logic [31:0] issue_key;
  logic [10:0] closed_epoch;
  logic query_pending;
  logic report_valid;
  logic [63:0] report_data;
  logic report_drop;
  logic report_ram_enable;
  logic report_ram_write;
  logic [7:0] report_ram_address;
  logic [63:0] report_ram_write_data;
  logic [63:0] report_ram_read_data;

  // Leave the scan outputs to the flow
  assign scan_out = 16'h0000;

  // Synchronize the resets
  reset_sync #(
    .STAGES(3)
  ) u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_sync #(
    .STAGES(2)
  ) u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // Configuration ring
  ring_node #(
    .ROWS(ROWS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .staging_reset(staging_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .staging_control(staging_control),
    .staging_epoch_length(staging_epoch_length),
    .staging_threshold(staging_threshold),
    .staging_mix_key0(staging_mix_key0),
    .staging_mix_key1(staging_mix_key1),
    .staging_hash_mask(staging_hash_mask),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge_ring),
    .core_in_reset(core_in_reset_ring),
    .status_load(status_load),
    .status_data(status_data)
  );

  // Clock domain crossings
  config_sync #(
    .ROWS(ROWS)
  ) u_config_sync (
    .clk(clk),
    .core_reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .scan_en(scan_en),
    .commit_request(commit_request),
    .commit_acknowledge_ring(commit_acknowledge_ring),
    .core_in_reset_ring(core_in_reset_ring),
    .staging_reset(staging_reset),
    .status_load(status_load),
    .status_data(status_data),
    .staging_control(staging_control),
    .staging_epoch_length(staging_epoch_length),
    .staging_threshold(staging_threshold),
    .staging_mix_key0(staging_mix_key0),
    .staging_mix_key1(staging_mix_key1),
    .staging_hash_mask(staging_hash_mask),
    .keys_writable(keys_writable),
    .status(status),
    .commit(commit),
    .commit_keys_loaded(commit_keys_loaded),
    .keys_differ(keys_differ),
    .control(control),
    .epoch_length(epoch_length),
    .threshold(committed_threshold),
    .mix_key0(mix_key0),
    .mix_key1(mix_key1),
    .hash_mask(hash_mask)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_mask
    assign hash_mask0[r] = hash_mask[r][0];
    assign hash_mask1[r] = hash_mask[r][1];
  end

  // Epoch and decode control
  epoch_control u_epoch_control (
    .clk(clk),
    .reset(core_reset),
    .commit(commit),
    .commit_keys_loaded(commit_keys_loaded),
    .keys_differ(keys_differ),
    .control(control),
    .epoch_length(epoch_length),
    .committed_threshold(committed_threshold),
    .keys_writable(keys_writable),
    .accept_headers(accept_headers),
    .maint_valid(maint_valid),
    .maint_op(maint_op),
    .maint_word(maint_word),
    .maint_key(maint_key),
    .maint_grant(maint_grant),
    .header_applied(header_applied),
    .header_spacing(header_spacing),
    .header_dropped(header_dropped),
    .epoch_tag(epoch_tag),
    .scan_returned(row_scan_valid[0]),
    .list_enable(list_enable),
    .scan_start(scan_start),
    .threshold(threshold),
    .copy_load(copy_load),
    .scan_hold(scan_hold),
    .list_overflow(list_overflow),
    .list_busy(list_busy),
    .search_start(search_start),
    .search_abort(search_abort),
    .search_busy(search_busy),
    .search_done(search_done),
    .search_candidates(search_candidates),
    .candidate_taken(cand_valid),
    .unmix_valid(unmix_valid),
    .unmix_key(unmix_key),
    .unmix_ready(unmix_ready),
    .issue_valid(issue_valid),
    .issue_key(issue_key),
    .closed_epoch(closed_epoch),
    .query_pending(query_pending),
    .report_pushed(report_valid),
    .report_dropped(report_drop),
    .status(status)
  );

  // Header port and slot aligner
  header_input u_header_input (
    .clk(clk),
    .reset(core_reset),
    .hdr_valid(hdr_valid),
    .hdr_key(hdr_key),
    .accept_headers(accept_headers),
    .maint_valid(maint_valid),
    .maint_op(maint_op),
    .maint_word(maint_word),
    .maint_key(maint_key),
    .maint_grant(maint_grant),
    .header_applied(header_applied),
    .header_dropped(header_dropped),
    .op_valid(op_valid),
    .op_type(op_type),
    .op_key(op_key),
    /* verilator lint_off PINCONNECTEMPTY */
    .slot_phase(),
    /* verilator lint_on PINCONNECTEMPTY */
    .header_spacing(header_spacing)
  );

  // Key mix
  key_mix u_key_mix (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(op_valid),
    .in_op(op_type),
    .in_key(op_key),
    .mix_key0(mix_key0),
    .mix_key1(mix_key1),
    .out_valid(mix_valid),
    .out_op(mix_op),
    .out_mixed(mix_mixed),
    .out_key(mix_key)
  );

  // Broadcast the mixed key to the rows
  always_ff @(posedge clk) begin
    if (core_reset) begin
      broadcast_valid <= 1'b0;
      broadcast_op <= OP_UPDATE;
      broadcast_mixed <= 32'h0;
      broadcast_key <= 32'h0;
    end else begin
      broadcast_valid <= mix_valid;
      broadcast_op <= mix_op;
      broadcast_mixed <= mix_mixed;
      broadcast_key <= mix_key;
    end
  end

  // Rows
  for (genvar r = 0; r < ROWS; r++) begin : u_row
    logic hash_valid;
    logic [1:0] hash_op;
    logic [7:0] hash_word;
    logic [1:0] hash_lane;
    logic ram_enable;
    logic ram_write;
    logic [7:0] ram_address;
    logic [255:0] ram_write_data;
    logic [255:0] ram_read_data;

    row_hash u_hash (
      .clk(clk),
      .reset(core_reset),
      .in_valid(broadcast_valid),
      .in_op(broadcast_op),
      .in_mixed(broadcast_mixed),
      .in_key(broadcast_key),
      .mask0(hash_mask0[r]),
      .mask1(hash_mask1[r]),
      .out_valid(hash_valid),
      .out_op(hash_op),
      .out_word(hash_word),
      .out_lane(hash_lane)
    );

    row_update u_update (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .in_valid(hash_valid),
      .in_op(hash_op),
      .in_word(hash_word),
      .in_lane(hash_lane),
      .epoch_tag(epoch_tag),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_address(ram_address),
      .ram_write_data(ram_write_data),
      .ram_read_data(ram_read_data),
      .scan_valid(row_scan_valid[r]),
      .scan_word(row_scan_word[r]),
      .scan_last(scan_last[r]),
      .scan_prior(scan_prior[r]),
      .query_valid(query_valid[r]),
      .query_last(query_last[r]),
      .query_prior(query_prior[r])
    );

    sram_256x256 u_ram (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .address(ram_address),
      .write_data(ram_write_data),
      .read_data(ram_read_data)
    );
  end

  // Heavy bucket lists
  bucket_scan #(
    .ROWS(ROWS)
  ) u_bucket_scan (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .scan_valid(row_scan_valid[0]),
    .scan_word(row_scan_word[0]),
    .scan_last(scan_last),
    .scan_prior(scan_prior),
    .list_enable(list_enable),
    .threshold(threshold),
    .copy_load(copy_load),
    .scan_start(scan_start),
    .list_write(list_write),
    .list_address(list_write_address),
    .list_data(list_write_data),
    .scan_hold(scan_hold),
    .list_count(list_count),
    .list_overflow(list_overflow),
    .busy(list_busy)
  );

  // Share the list SRAM port
  // The list is written during the scan and read only after the scan has drained, so the
  // write side never meets a read.
  sram_256x64 u_list_ram (
    .clk(clk),
    .enable(list_write | list_read),
    .write(list_write),
    .address(list_write ? list_write_address : list_read_address),
    .write_data(list_write_data),
    .read_data(list_read_data)
  );

  // Reverse hash
  reverse_hash #(
    .ROWS(ROWS)
  ) u_reverse_hash (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .start(search_start),
    .abort(search_abort),
    .list_count(list_count),
    .list_read(list_read),
    .list_address(list_read_address),
    .list_data(list_read_data),
    .mask0(hash_mask0),
    .mask1(hash_mask1),
    .cand_ready(cand_ready),
    .cand_valid(cand_valid),
    .cand_mixed(cand_mixed),
    .busy(search_busy),
    .candidates(search_candidates),
    .done(search_done)
  );

  // Key unmix
  key_unmix u_key_unmix (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(cand_valid),
    .in_mixed(cand_mixed),
    .mix_key0(mix_key0),
    .mix_key1(mix_key1),
    .in_ready(cand_ready),
    .out_valid(unmix_valid),
    .out_key(unmix_key),
    .out_ready(unmix_ready)
  );

  // Point query
  point_query #(
    .ROWS(ROWS)
  ) u_point_query (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .issue_key(issue_key),
    .query_valid(query_valid),
    .query_last(query_last),
    .query_prior(query_prior),
    .threshold(threshold),
    .copy_load(copy_load),
    .closed_epoch(closed_epoch),
    .report_valid(report_valid),
    .report_data(report_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .query_done(),
    /* verilator lint_on PINCONNECTEMPTY */
    .pending(query_pending)
  );

  // Report queue
  report_queue u_report_queue (
    .clk(clk),
    .reset(core_reset),
    .push_valid(report_valid),
    .push_data(report_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .ram_enable(report_ram_enable),
    .ram_write(report_ram_write),
    .ram_address(report_ram_address),
    .ram_write_data(report_ram_write_data),
    .ram_read_data(report_ram_read_data),
    .drop(report_drop),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sram_256x64 u_report_ram (
    .clk(clk),
    .enable(report_ram_enable),
    .write(report_ram_write),
    .address(report_ram_address),
    .write_data(report_ram_write_data),
    .read_data(report_ram_read_data)
  );

endmodule
