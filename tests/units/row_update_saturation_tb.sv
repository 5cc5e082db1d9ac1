// Row update saturation testbench

`timescale 1ns/1ps

module row_update_saturation_tb;
  import sketch_pkg::*;

  localparam logic [19:0] COUNT_MAX = 20'hFFFFF;
  localparam logic [7:0] WORD = 8'h5A;
  localparam int LANE = 2;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [1:0] in_op = OP_UPDATE;
  logic [7:0] in_word = '0;
  logic [1:0] in_lane = '0;
  logic [3:0] epoch_tag = '0;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic scan_valid;
  logic [7:0] scan_word;
  logic [79:0] scan_last;
  logic [79:0] scan_prior;
  logic query_valid;
  logic [19:0] query_last;
  logic [19:0] query_prior;

  int errors = 0;
  longint updates = 0;

  row_update dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_word(in_word),
    .in_lane(in_lane),
    .epoch_tag(epoch_tag),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_write_data(ram_write_data),
    .ram_read_data(ram_read_data),
    .scan_valid(scan_valid),
    .scan_word(scan_word),
    .scan_last(scan_last),
    .scan_prior(scan_prior),
    .query_valid(query_valid),
    .query_last(query_last),
    .query_prior(query_prior)
  );

  sram_256x256 u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  always #0.5 clk = ~clk;

  function automatic void fail(input string message);
    errors++;
    $display("UNIT FAIL %0t: %s", $time, message);
    if (errors >= 10) begin
      $display("UNIT FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Issue one operation in the first cycle of a slot
  task automatic slot(input op_t op, input logic [1:0] lane, input logic [3:0] tag);
    @(negedge clk);
    in_valid = 1'b1;
    in_op = op;
    in_word = WORD;
    in_lane = lane;
    epoch_tag = tag;
    @(negedge clk);
    in_valid = 1'b0;
    in_op = op_t'($urandom);
    in_word = 8'($urandom);
    in_lane = 2'($urandom);
  endtask

  // Check the open count of every write-back of an update
  longint open_writes = 0;
  bit check_open = 1'b0;

  always @(posedge clk) begin
    if (check_open && ram_write && ram_address == WORD) begin
      logic [19:0] expected;
      open_writes++;
      expected = (open_writes > longint'(COUNT_MAX)) ? COUNT_MAX : 20'(open_writes);
      if (ram_write_data[64*LANE+40 +: 20] !== expected) begin
        fail($sformatf("open count %0d at write-back %0d, expected %0d",
                       ram_write_data[64*LANE+40 +: 20], open_writes, expected));
      end
    end
  end

  // Wait for the scan result of the word and check one lane
  task automatic expect_scan(input logic [19:0] last, input logic [19:0] prior, input string what);
    repeat (4) begin
      @(posedge clk);
      #0.1;
      if (scan_valid) break;
    end
    if (!scan_valid) fail($sformatf("%s: no scan result", what));
    else begin
      if (scan_word !== WORD) fail($sformatf("%s: scan word %02x", what, scan_word));
      if (scan_last[20*LANE +: 20] !== last || scan_prior[20*LANE +: 20] !== prior) begin
        fail($sformatf("%s: last %0d prior %0d, expected %0d and %0d", what, scan_last[20*LANE +: 20],
                       scan_prior[20*LANE +: 20], last, prior));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != LANE && (scan_last[20*lane +: 20] !== 0 || scan_prior[20*lane +: 20] !== 0)) begin
          fail($sformatf("%s: lane %0d not 0", what, lane));
        end
      end
    end
  endtask

  initial begin
    // Reset and clear the word in epoch 0
    $display("unit: row_update saturation");
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    slot(OP_CLEAR, 2'd0, 4'd0);
    repeat (4) @(negedge clk);

    // Count past the limit in epoch 0, one update a slot
    check_open = 1'b1;
    for (longint n = 1; n <= longint'(COUNT_MAX) + 5; n++) begin
      slot(OP_UPDATE, 2'(LANE), 4'd0);
      updates = n;
      if (n % 262144 == 0) $display("unit: %0d updates", n);
    end
    slot(OP_UPDATE, 2'(LANE), 4'd0);
    updates++;
    repeat (4) @(negedge clk);
    $display("unit: %0d updates sent, %0d written back", updates, open_writes);
    if (open_writes != updates) fail("write-backs do not match the updates");

    // Roll the saturated count into last with a scan in epoch 1
    check_open = 1'b0;
    fork
      slot(OP_SCAN, 2'd0, 4'd1);
      expect_scan(COUNT_MAX, 20'd0, "scan in epoch 1");
    join

    // One update in epoch 1, then roll both counts with a scan in epoch 2
    repeat (4) @(negedge clk);
    open_writes = 0;
    check_open = 1'b1;
    slot(OP_UPDATE, 2'(LANE), 4'd1);
    repeat (4) @(negedge clk);
    check_open = 1'b0;
    if (open_writes != 1) fail("update in epoch 1 not written back");
    fork
      slot(OP_SCAN, 2'd0, 4'd2);
      expect_scan(20'd1, COUNT_MAX, "scan in epoch 2");
    join
    fork
      slot(OP_QUERY, 2'(LANE), 4'd2);
      begin
        repeat (4) begin
          @(posedge clk);
          #0.1;
          if (query_valid) break;
        end
        if (!query_valid || query_last !== 20'd1 || query_prior !== COUNT_MAX) begin
          fail($sformatf("query in epoch 2: valid %0d last %0d prior %0d", query_valid, query_last, query_prior));
        end
      end
    join

    repeat (4) @(negedge clk);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL with %0d errors", errors);
    $finish;
  end

endmodule
