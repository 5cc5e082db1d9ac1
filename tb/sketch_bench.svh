// Sketch engine bench class

class sketch_bench;
  virtual sketch_bus bus;
  string test_name;
  int unsigned seed;
  int rows;
  sketch_model model;

  function new(virtual sketch_bus bus_in);
    bus = bus_in;
    board = new();
    watchdog_cycles = 400000;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    report_check_on = 1'b0;
    report_held = 1'b0;
    report_held_data = '0;
    core_reset_active = 1'b0;
    core_reset_start = 0;
    expected_header_spacing = 1'b0;
    header_spacing_settled = 1'b1;
    ring_check_on = 1'b0;
    ring_busy = 1'b0;
    last_address_clk = 0;
    rows = 6;
    for (int i = 0; i < RING_LOG; i++) begin
      ring_log[i] = '0;
      ring_claimed[i] = 1'b0;
      ring_log_clk[i] = 0;
    end
  endfunction

  // Reporting
  function void fail(input string message);
    bench_fail(message);
  endfunction

  function void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task wait_clk(input longint cycles);
    repeat (cycles) @(negedge bus.clk);
  endtask

  task wait_until_clk(input longint cycle);
    while (bus.clk_cycle < cycle) @(negedge bus.clk);
  endtask

  // Watchdog
  longint watchdog_cycles;

  task watchdog();
    #1;
    while (bus.clk_cycle < watchdog_cycles) @(negedge bus.clk);
    $display("BENCH FAIL watchdog: %s still running after %0d clk cycles", test_name, bus.clk_cycle);
    $fatal(1, "watchdog");
  endtask

  // Header driver
  localparam int KIND_COUNTED = 0;
  localparam int KIND_FILLER = 1;
  localparam int KIND_DROPPED = 2;
  localparam int KIND_IGNORED = 3;

  longint headers_offered;
  longint headers_expected_dropped;
  logic [31:0] plan_queue[$];

  task send_header(input logic [31:0] key, input int kind);
    @(negedge bus.clk);
    bus.hdr_valid = 1'b1;
    bus.hdr_key = key;
    @(negedge bus.clk);
    bus.hdr_valid = 1'b0;
    bus.hdr_key = $urandom;
    case (kind)
      KIND_COUNTED: begin
        headers_offered++;
        model.add(key, 1);
      end
      KIND_FILLER: begin
        headers_offered++;
      end
      KIND_DROPPED: headers_expected_dropped++;
      default: ;
    endcase
  endtask

  function void plan_add(input logic [31:0] key, input int count);
    repeat (count) plan_queue.push_back(key);
  endfunction

  function void plan_shuffle();
    for (int i = plan_queue.size() - 1; i > 0; i--) begin
      int j;
      logic [31:0] swap;
      j = $urandom_range(i, 0);
      swap = plan_queue[i];
      plan_queue[i] = plan_queue[j];
      plan_queue[j] = swap;
    end
  endfunction

  // Send the planned headers spread over the cycles up to end_cycle
  task plan_send(input longint end_cycle, input int kind);
    while (plan_queue.size() > 0) begin
      longint remaining;
      longint average;
      longint gap;
      int count;
      count = plan_queue.size();
      remaining = end_cycle - bus.clk_cycle;
      if (remaining < 2 * count) begin
        fail($sformatf("bench plan of %0d headers does not fit in %0d cycles", count, remaining));
        plan_queue.delete();
        break;
      end
      average = remaining / count;
      gap = 2 + $urandom_range(int'(2 * (average - 2)), 0);
      if (gap > remaining - 2 * (count - 1)) gap = remaining - 2 * (count - 1);
      send_header(plan_queue.pop_front(), kind);
      if (gap > 2) wait_clk(gap - 2);
    end
  endtask

  // Send headers back to back, one every two cycles
  task plan_burst(input int kind);
    while (plan_queue.size() > 0) send_header(plan_queue.pop_front(), kind);
  endtask

  // Report sink and checker
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  int ready_mode;
  int ready_percent;
  bit report_check_on;
  bit report_held;
  logic [63:0] report_held_data;
  report_board board;
  decode_record last_record;

  // Reports that an abandoned decode never produced were never queued
  function void check_reports_drained(input string where);
    expected_reports_queued -= board.drained(where);
  endfunction

  task report_sink();
    forever begin
      logic ready;
      @(negedge bus.clk);
      if (report_check_on && report_held) begin
        if (!bus.rpt_valid) fail("rpt_valid fell before the report was taken");
        else if (bus.rpt_data !== report_held_data) begin
          fail($sformatf("rpt_data changed from %016x to %016x while rpt_ready was low", report_held_data, bus.rpt_data));
        end
      end
      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_TOGGLE: ready = ~bus.rpt_ready;
        READY_RANDOM: ready = ($urandom_range(99, 0) < ready_percent);
        default: ready = 1'b0;
      endcase
      bus.rpt_ready = ready;
      if (report_check_on && bus.rpt_valid === 1'b1 && ready) begin
        board.push_actual(bus.rpt_data);
      end
      report_held = report_check_on && bus.rpt_valid === 1'b1 && !ready;
      report_held_data = bus.rpt_data;
    end
  endtask

  // Core reset window, in which bus.rpt_valid must stay low
  bit core_reset_active;
  longint core_reset_start;

  task core_reset_monitor();
    forever begin
      @(negedge bus.clk);
      if (core_reset_active && bus.clk_cycle > core_reset_start + 8 && bus.rpt_valid !== 1'b0) begin
        fail("rpt_valid high during core reset");
      end
    end
  endtask

  // Ring monitor
  localparam int RING_LOG = 8192;

  logic [8:0] ring_log [RING_LOG];
  bit ring_claimed [RING_LOG];
  longint ring_log_clk [RING_LOG];
  bit ring_check_on;
  bit ring_busy;
  longint ring_judge_from;

  // Each entry is indexed by the ring edge at which a following node would take it
  task ring_monitor();
    forever begin
      longint index;
      longint old;
      @(negedge bus.ring_clk);
      index = bus.ring_cycle + 1;
      ring_log[index % RING_LOG] = {bus.ring_out_valid === 1'b1, bus.ring_out_data};
      ring_claimed[index % RING_LOG] = 1'b0;
      ring_log_clk[index % RING_LOG] = bus.clk_cycle;
      old = index - 40;
      if (ring_check_on && old >= ring_judge_from && ring_log[old % RING_LOG][8] && !ring_claimed[old % RING_LOG]) begin
        fail($sformatf("ring output byte %02x at ring cycle %0d belongs to no frame", ring_log[old % RING_LOG][7:0], old));
        ring_claimed[old % RING_LOG] = 1'b1;
      end
    end
  endtask

  task ring_acquire();
    while (ring_busy) @(negedge bus.ring_clk);
    ring_busy = 1'b1;
  endtask

  task ring_release();
    ring_busy = 1'b0;
  endtask

  // Raised at the negedge that drives the first entry of a stream
  event frame_started;

  // Drive one {valid, data} entry a cycle; the line is left idle afterwards
  task ring_drive(input logic [8:0] stream[$], output longint first_index);
    ring_acquire();
    first_index = 0;
    foreach (stream[i]) begin
      @(negedge bus.ring_clk);
      bus.ring_in_valid = stream[i][8];
      bus.ring_in_data = stream[i][8] ? stream[i][7:0] : 8'($urandom);
      if (i == 0) begin
        first_index = bus.ring_cycle + 1;
        -> frame_started;
      end
    end
    @(negedge bus.ring_clk);
    bus.ring_in_valid = 1'b0;
    bus.ring_in_data = $urandom;
    ring_release();
  endtask

  task ring_wait_index(input longint index);
    while (bus.ring_cycle < index + 1) @(negedge bus.ring_clk);
  endtask

  function logic [8:0] ring_entry(input longint index);
    return ring_log[index % RING_LOG];
  endfunction

  function void ring_claim(input longint index);
    ring_claimed[index % RING_LOG] = 1'b1;
  endfunction

  longint last_address_clk;
  ring_request ring_queue[$];

  task ring_submit(input ring_request request);
    ring_queue.push_back(request);
    while (!request.done) @(negedge bus.ring_clk);
    last_address_clk = request.address_clk;
  endtask

  // Send a frame and collect what leaves the node two cycles after each byte
  task ring_frame(input logic [7:0] frame_in[7], input int length, output logic [7:0] frame_out[7],
                            output bit forwarded);
    ring_request request;
    request = new();
    request.frame_in = frame_in;
    request.length = length;
    ring_submit(request);
    frame_out = request.frame_out;
    forwarded = request.forwarded;
  endtask

  // Staging registers as the ring side should hold them
  logic [31:0] staging [64];
  bit commit_pending;

  function bit staging_address(input logic [7:0] address);
    return address <= REG_MIX_KEY1 || (address >= REG_HASH_MASK && address < REG_HASH_MASK + 2 * rows);
  endfunction

  function bit status_address(input logic [7:0] address);
    return address >= REG_STATUS && address <= REG_DECODES_SKIPPED;
  endfunction

  function logic [31:0] staging_bits(input logic [7:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_0007;
      REG_THRESHOLD: return 32'h000F_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function void staging_reset();
    for (int a = 0; a < 64; a++) staging[a] = '0;
    staging[REG_EPOCH_LENGTH] = DEFAULT_EPOCH_LENGTH;
    staging[REG_THRESHOLD] = DEFAULT_THRESHOLD;
    staging[REG_MIX_KEY0] = DEFAULT_MIX_KEY0;
    staging[REG_MIX_KEY1] = DEFAULT_MIX_KEY1;
    for (int r = 0; r < 8; r++) begin
      staging[REG_HASH_MASK + 2 * r] = default_mask(r, 0);
      staging[REG_HASH_MASK + 2 * r + 1] = default_mask(r, 1);
    end
    commit_pending = 1'b0;
  endfunction

  // Register access through the ring
  localparam int CHECK_NONE = 0;
  localparam int CHECK_READ = 1;
  localparam int CHECK_WRITE = 2;

  task ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data_in,
                             input logic [1:0] status_in, output logic [31:0] data_out,
                             output logic [1:0] status_out);
    ring_request request;
    request = new();
    request.checked = 1;
    request.op = op;
    request.address = address;
    request.data_in = data_in;
    request.status_in = status_in;
    ring_submit(request);
    data_out = request.data_out;
    status_out = request.status_out;
  endtask

  task reg_read_raw(input logic [7:0] address, output logic [31:0] value, output logic [1:0] status);
    ring_access(OP_READ, address, $urandom, 2'b00, value, status);
  endtask

  task reg_read(input logic [7:0] address, output logic [31:0] value);
    ring_request request;
    request = new();
    request.checked = 1;
    request.op = OP_READ;
    request.address = address;
    request.data_in = $urandom;
    request.expect_kind = CHECK_READ;
    ring_submit(request);
    value = request.data_out;
  endtask

  task reg_write(input logic [7:0] address, input logic [31:0] value, input logic [1:0] expected_status);
    ring_request request;
    request = new();
    request.checked = 1;
    request.op = OP_WRITE;
    request.address = address;
    request.data_in = value;
    request.expect_kind = CHECK_WRITE;
    request.expected_status = expected_status;
    ring_submit(request);
  endtask

  // Ring server
  task ring_server();
    ring_request request;
    forever begin
      logic [8:0] stream[$];
      longint first;
      while (ring_queue.size() == 0) @(negedge bus.ring_clk);
      request = ring_queue.pop_front();
      if (request.checked) begin
        request.frame_in[0] = {request.op, 1'b0, 5'd0};
        request.frame_in[1] = request.address;
        request.frame_in[2] = request.data_in[7:0];
        request.frame_in[3] = request.data_in[15:8];
        request.frame_in[4] = request.data_in[23:16];
        request.frame_in[5] = request.data_in[31:24];
        request.frame_in[6] = {6'd0, request.status_in};
        request.length = 7;
      end

      // Drive the frame and wait for it to come out
      stream.delete();
      for (int i = 0; i < request.length; i++) stream.push_back({1'b1, request.frame_in[i]});
      ring_drive(stream, first);
      ring_wait_index(first + request.length + 2);
      request.forwarded = ring_entry(first + 2)[8];
      if (ring_entry(first + 1)[8]) begin
        fail($sformatf("ring output valid one cycle before frame %02x %02x", request.frame_in[0], request.frame_in[1]));
      end
      for (int i = 0; i < request.length; i++) begin
        logic [8:0] entry;
        entry = ring_entry(first + 2 + i);
        if (entry[8] != request.forwarded) begin
          fail($sformatf("frame %02x %02x: byte %0d valid %0d, byte 0 valid %0d (latency not two cycles)",
                         request.frame_in[0], request.frame_in[1], i, entry[8], request.forwarded));
        end
        request.frame_out[i] = entry[7:0];
        ring_claim(first + 2 + i);
      end
      if (ring_entry(first + 2 + request.length)[8]) begin
        fail($sformatf("ring output valid one cycle after frame %02x %02x", request.frame_in[0], request.frame_in[1]));
        ring_claim(first + 2 + request.length);
      end
      request.address_clk = ring_log_clk[(first + 1) % RING_LOG];

      // Check the frame as its owner must return it
      if (request.checked) begin
        logic [7:0] address;
        logic [31:0] data;
        logic [1:0] status;
        address = request.address;
        data = {request.frame_out[5], request.frame_out[4], request.frame_out[3], request.frame_out[2]};
        status = request.frame_out[6][1:0];
        request.data_out = data;
        request.status_out = status;
        if (!request.forwarded) begin
          fail($sformatf("frame op %0d to %02x was not forwarded", request.op, address));
          request.status_out = 2'b11;
        end else begin
          if (request.frame_out[0] != (request.frame_in[0] | FRAME_DONE)) begin
            fail($sformatf("frame to %02x: byte 0 %02x, expected %02x", address, request.frame_out[0],
                           request.frame_in[0] | FRAME_DONE));
          end
          if (request.frame_out[1] != address) begin
            fail($sformatf("frame to %02x: address byte came back as %02x", address, request.frame_out[1]));
          end
          if (request.op != OP_READ && data != request.data_in) begin
            fail($sformatf("frame op %0d to %02x: data %08x came back as %08x", request.op, address, request.data_in, data));
          end
          if (request.frame_out[6][7:2] != 6'd0 || (status & request.status_in) != request.status_in) begin
            fail($sformatf("frame to %02x: status byte %02x does not keep the incoming %02x", address,
                           request.frame_out[6], request.status_in));
          end
        end

        // Read: errors, staging values and COMMIT
        if (request.forwarded && request.expect_kind == CHECK_READ) begin
          if (!(staging_address(address) || address == REG_COMMIT || status_address(address))) begin
            if (status != STATUS_ERROR || data != 0) begin
              fail($sformatf("read of unused address %02x: status %0d data %08x, expected error and 0", address, status, data));
            end
          end else begin
            if (status != 2'b00) fail($sformatf("read of %02x: status %0d", address, status));
            if (staging_address(address) && data != staging[address]) begin
              fail($sformatf("staging register %02x reads %08x, expected %08x", address, data, staging[address]));
            end
            if (address == REG_COMMIT && data[31:1] != 0) fail($sformatf("COMMIT reads %08x", data));
          end
        end

        // Write: status and the staging copy
        if (request.forwarded && request.expect_kind == CHECK_WRITE) begin
          if (status != request.expected_status) begin
            fail($sformatf("write of %08x to %02x: status %0d, expected %0d", request.data_in, address, status,
                           request.expected_status));
          end
          if (status == 2'b00 && staging_address(address)) staging[address] = request.data_in & staging_bits(address);
        end
      end
      request.done = 1;
    end
  endtask

  task expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s reads %0d (%08x), expected %0d (%08x)", what, value, value, expected, expected));
  endtask

  // HEADER_SPACING as the mirror must show it, judged only while settled
  bit expected_header_spacing;
  bit header_spacing_settled;

  task read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
    if (value[31:16] != rows) fail($sformatf("STATUS rows field %0d, expected %0d", value[31:16], rows));
    if (value[15:13] != 0) fail($sformatf("STATUS reserved bits set: %08x", value));
    if (header_spacing_settled && value[ST_HEADER_SPACING] != expected_header_spacing) begin
      fail($sformatf("STATUS %08x: HEADER_SPACING %0d, expected %0d", value, value[ST_HEADER_SPACING],
                     expected_header_spacing));
    end
  endtask

  task expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_status(value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: STATUS %08x, expected %08x under mask %08x", what, value, expected, mask));
    end
  endtask

  // Poll STATUS until the masked bits match
  task wait_status(input logic [31:0] mask, input logic [31:0] expected, input longint timeout_cycles,
                             input string what);
    logic [31:0] value;
    longint limit;
    limit = bus.clk_cycle + timeout_cycles;
    forever begin
      read_status(value);
      if ((value & mask) == (expected & mask)) break;
      if (bus.clk_cycle > limit) begin
        fail($sformatf("%s: STATUS %08x after %0d cycles", what, value, timeout_cycles));
        break;
      end
    end
  endtask

  // Core-side expectations
  logic [31:0] expected_generation;
  longint expected_reports_queued;
  longint expected_reports_dropped;
  longint expected_list_dropped;
  longint expected_overruns;
  longint expected_closes_held;
  longint expected_decodes_skipped;

  function void expectations_reset();
    expected_generation = 0;
    expected_reports_queued = 0;
    expected_reports_dropped = 0;
    expected_list_dropped = 0;
    expected_overruns = 0;
    expected_closes_held = 0;
    expected_decodes_skipped = 0;
    expected_header_spacing = 1'b0;
    headers_offered = 0;
    headers_expected_dropped = 0;
  endfunction

  // CLEAR_FLAGS zeroes the event counters but not GENERATION or EPOCH
  function void expectations_clear_flags();
    expected_header_spacing = 1'b0;
    headers_offered = 0;
    headers_expected_dropped = 0;
    expected_reports_queued = 0;
    expected_reports_dropped = 0;
    expected_list_dropped = 0;
    expected_overruns = 0;
    expected_closes_held = 0;
    expected_decodes_skipped = 0;
  endfunction

  task check_counters(input string where);
    expect_reg(REG_HEADERS_APPLIED, 32'(headers_offered), {where, ": HEADERS_APPLIED"});
    expect_reg(REG_HEADERS_DROPPED, 32'(headers_expected_dropped), {where, ": HEADERS_DROPPED"});
    expect_reg(REG_REPORTS_QUEUED, 32'(expected_reports_queued), {where, ": REPORTS_QUEUED"});
    expect_reg(REG_REPORTS_DROPPED, 32'(expected_reports_dropped), {where, ": REPORTS_DROPPED"});
    expect_reg(REG_LIST_DROPPED, 32'(expected_list_dropped), {where, ": LIST_DROPPED"});
    expect_reg(REG_OVERRUNS, 32'(expected_overruns), {where, ": OVERRUNS"});
    expect_reg(REG_GENERATION, expected_generation, {where, ": GENERATION"});
    expect_reg(REG_CLOSES_HELD, 32'(expected_closes_held), {where, ": CLOSES_HELD"});
    expect_reg(REG_DECODES_SKIPPED, 32'(expected_decodes_skipped), {where, ": DECODES_SKIPPED"});
  endtask

  // Commit the staging registers and wait until the handshake completes
  task commit(input logic [1:0] expected_status);
    logic [31:0] value;
    longint limit;
    reg_write(REG_COMMIT, $urandom, expected_status);
    if (expected_status != 2'b00) return;
    commit_pending = 1'b1;
    limit = bus.clk_cycle + 20000;
    forever begin
      reg_read(REG_COMMIT, value);
      if (value[0] == 1'b0) break;
      if (bus.clk_cycle > limit) begin
        fail("commit still pending after 20000 cycles");
        break;
      end
    end
    commit_pending = 1'b0;
    staging[REG_CONTROL] = staging[REG_CONTROL] & ~32'h6;
    expected_generation++;

    // Let the mirror catch up with the commit
    repeat (11) @(negedge bus.ring_clk);
  endtask

  // Load the model's hashing from the staging registers
  function void model_take_staging();
    model.mix_key[0] = staging[REG_MIX_KEY0];
    model.mix_key[1] = staging[REG_MIX_KEY1];
    for (int r = 0; r < 8; r++) begin
      model.mask[r][0] = staging[REG_HASH_MASK + 2 * r];
      model.mask[r][1] = staging[REG_HASH_MASK + 2 * r + 1];
    end
    model.threshold = staging[REG_THRESHOLD];
  endfunction

  // Epoch tracking
  int unsigned bench_epoch;
  int closes_since_sweep;
  bit previous_full;
  int unsigned previous_length;
  longint epoch_start_clk;
  int unsigned epoch_length;
  int unsigned pending_epoch_length;
  int unsigned pending_threshold;

  // Poll EPOCH until it advances by one, then close the model's epoch
  task wait_close(input longint timeout_cycles, input bit held = 1'b0);
    logic [31:0] value;
    longint limit;
    decode_record record;
    bit decode;
    limit = bus.clk_cycle + timeout_cycles;
    forever begin
      reg_read(REG_EPOCH, value);
      if (value == bench_epoch + 1) break;
      if (value != bench_epoch) begin
        fail($sformatf("EPOCH reads %0d, expected %0d or %0d", value, bench_epoch, bench_epoch + 1));
        bench_epoch = value - 1;
        break;
      end
      if (bus.clk_cycle > limit) begin
        fail($sformatf("epoch %0d did not close within %0d cycles", bench_epoch, timeout_cycles));
        break;
      end
    end
    epoch_start_clk = last_address_clk;

    // Decode only two full epochs of the same length
    decode = closes_since_sweep >= 1 && !held && previous_full && previous_length == epoch_length;
    previous_full = !held;
    previous_length = epoch_length;
    if (!decode) expected_decodes_skipped++;
    epoch_length = pending_epoch_length;
    model.threshold = pending_threshold;
    record = model.close(bench_epoch, decode);
    if (record != null) begin
      note($sformatf("epoch %0d closed: %0d listed in row 0, %0d candidates, %0d reports, %0d enumeration steps",
                     bench_epoch, record.list_count[0], record.candidates, record.reports.size(), record.steps));
      board.push_expected(record);
      expected_reports_queued += record.reports.size();
      expected_list_dropped += record.list_dropped;
    end else begin
      note($sformatf("epoch %0d closed without decode", bench_epoch));
    end
    last_record = record;
    bench_epoch = (bench_epoch + 1) % 2048;
    closes_since_sweep++;
  endtask

  // Send the plan through the open epoch and stop short of its close
  localparam longint GUARD = 1500;

  task run_epoch(input int kind);
    plan_shuffle();
    plan_send(epoch_start_clk + epoch_length - GUARD, kind);
    wait_until_clk(epoch_start_clk + epoch_length - GUARD);
  endtask

  // Check that the decode of the last closed epoch has ended in full
  task check_decode_done(input string where);
    if (last_record != null && !last_record.partial_ok) begin
      expect_reg(REG_CANDIDATES, last_record.candidates > 65535 ? 65535 : last_record.candidates, {where, ": CANDIDATES"});
    end
    check_reports_drained(where);
  endtask

  // Enable from a disabled engine and wait for the init sweep
  task enable_engine(input int unsigned length, input int unsigned threshold);
    logic [31:0] value;
    reg_write(REG_EPOCH_LENGTH, length, 2'b00);
    reg_write(REG_THRESHOLD, threshold, 2'b00);
    reg_write(REG_CONTROL, 32'h1, 2'b00);
    commit(2'b00);
    wait_status(32'h3, 32'h1, 5000, "enable");
    model_take_staging();
    model.sweep();
    reg_read(REG_EPOCH, value);
    bench_epoch = value;
    closes_since_sweep = 0;
    epoch_start_clk = last_address_clk;
    epoch_length = length;
    pending_epoch_length = length;
    pending_threshold = threshold;
    last_record = null;
    note($sformatf("engine enabled at epoch %0d, length %0d, threshold %0d", bench_epoch, length, threshold));
  endtask

  // Resets
  task apply_resets(input bit core, input bit ring, input real length_ns);
    if (core) begin
      bus.rst_n = 1'b0;
      core_reset_active = 1'b1;
      core_reset_start = bus.clk_cycle;
      report_check_on = 1'b0;
    end
    if (ring) begin
      bus.ring_rst_n = 1'b0;
      ring_check_on = 1'b0;
    end
    #(length_ns);
    if (core) bus.rst_n = 1'b1;
    if (ring) bus.ring_rst_n = 1'b1;
  endtask

  // Bring the bench in step after a core reset
  task core_state_reset();
    model.set_default_config();
    model.sweep();
    expectations_reset();
    board.flush();
    last_record = null;
    bench_epoch = 0;
    closes_since_sweep = 0;
  endtask

  // Mix and hash vectors of the reference model
  logic [31:0] mix_vectors [690];

  task check_mix_vectors();
    int checked;
    for (int i = 0; i < 690; i++) mix_vectors[i] = 'x;
    $readmemh("tests/cases/mix_vectors.txt", mix_vectors);
    checked = 0;
    for (int v = 0; v < 69; v++) begin
      logic [31:0] key;
      logic [31:0] mixed;
      key = mix_vectors[10 * v];
      if ($isunknown(key) || $isunknown(mix_vectors[10 * v + 9])) begin
        fail($sformatf("mix vector %0d missing", v));
        break;
      end
      mixed = mix(key, DEFAULT_MIX_KEY0, DEFAULT_MIX_KEY1);
      if (mixed != mix_vectors[10 * v + 1]) fail($sformatf("mix of %08x is %08x, vector says %08x", key, mixed, mix_vectors[10 * v + 1]));
      if (unmix(mixed, DEFAULT_MIX_KEY0, DEFAULT_MIX_KEY1) != key) fail($sformatf("unmix does not invert mix for %08x", key));
      for (int r = 0; r < 8; r++) begin
        logic [9:0] index;
        index = bucket_index(mixed, default_mask(r, 0), default_mask(r, 1));
        if (index != mix_vectors[10 * v + 2 + r][9:0] || mix_vectors[10 * v + 2 + r][31:10] != 0) begin
          fail($sformatf("row %0d index of %08x is %03x, vector says %03x", r, key, index, mix_vectors[10 * v + 2 + r]));
        end
      end
      checked++;
    end
    note($sformatf("mix and hash checked against %0d vectors", checked));
  endtask

  // Start every run from both resets
  task start_run();
    logic [31:0] value;
    logic [1:0] status;
    bus.hdr_valid = 1'b0;
    bus.hdr_key = '0;
    bus.ring_in_valid = 1'b0;
    bus.ring_in_data = '0;
    bus.test_mode = 1'b0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
    bus.rst_n = 1'b0;
    bus.ring_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = 0;

    // Judge no ring byte before the reset has reached the output register
    // The synchronized ring reset clears ring_out_valid at the third ring_clk
    // edge after ring_rst_n falls; until then a netlist holds its power-up state.
    ring_judge_from = bus.ring_cycle + 4;
    #200;
    bus.rst_n = 1'b1;
    bus.ring_rst_n = 1'b1;
    #100;
    core_reset_active = 1'b0;
    ring_check_on = 1'b1;
    report_check_on = 1'b1;

    // Find ROWS before anything depends on it
    reg_read_raw(REG_STATUS, value, status);
    rows = value[31:16];
    if (status != 2'b00 || rows < 4 || rows > 8) begin
      fail($sformatf("STATUS read %08x status %0d gives no valid ROWS", value, status));
      rows = 6;
    end
    model = new(rows);
    staging_reset();
    core_state_reset();
    wait_status(32'h2, 32'h0, 5000, "init sweep after reset");
    note($sformatf("reset done, ROWS %0d", rows));
  endtask

  task finish_run();
    @(negedge bus.clk);
    if (error_count == 0) begin
      $display("%s done after %0d clk cycles", test_name, bus.clk_cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
      $fatal(1, "bench failed");
    end
  endtask

  `include "sketch_tb_tests.svh"

  task run();
    bus.rpt_ready = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    run_name = test_name;
    note($sformatf("test %s seed %0d", test_name, seed));
    fork
      watchdog();
      report_sink();
      core_reset_monitor();
      ring_monitor();
      ring_server();
    join_none
    check_mix_vectors();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "ring": test_ring();
      "reports": test_reports();
      "change": test_change();
      "commits": test_commits();
      "overrun": test_overrun();
      "saturate": test_saturate();
      "warmup": test_warmup();
      "decode": test_decode();
      "spacing": test_spacing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
endclass
