// Sketch engine testbench runs

  // Ring timing of the interface
  // The core copies a commit 10 to 20 clk cycles after the ring_clk edge at which the node samples the
  // COMMIT frame's status byte, and a mirrored register is at most 10 ring_clk cycles old. Waits for
  // these count ring_clk edges, so that they hold at any clk period.
  localparam int STATUS_BYTE_INDEX = 6;
  localparam int COMMIT_COPY_LAST = 20;
  localparam int MIRROR_AGE_LIMIT = 10;

  // Stop at the ring_clk edge at which the node samples byte index of the next COMMIT frame
  task wait_commit_byte(input int index);
    do @(posedge bus.ring_clk); while (bus.ring_in_valid !== 1'b1);
    @(posedge bus.ring_clk);
    if (bus.ring_in_valid !== 1'b1 || bus.ring_in_data !== REG_COMMIT) begin
      fail($sformatf("frame after the COMMIT write started has address %02x, expected the COMMIT frame", bus.ring_in_data));
    end
    repeat (index - 1) @(posedge bus.ring_clk);
  endtask

  // Poll STATUS until the sweep after a core reset has ended
  // The mirror reads the reset values until CORE_IN_RESET falls and can do so for 10 ring_clk cycles
  // after it, so the poll for the end of the sweep starts once the mirror is newer than the reset.
  task wait_reset_sweep(input logic [31:0] mask, input logic [31:0] expected, input string what);
    wait_status(32'h400, 32'h0, 5000, {what, ": CORE_IN_RESET"});
    repeat (MIRROR_AGE_LIMIT + 1) @(negedge bus.ring_clk);
    wait_status(mask, expected, 5000, what);
  endtask

  // Key pools
  function logic [31:0] random_key();
    return $urandom;
  endfunction

  // The 64 keys whose mixed values share the upper 26 bits of prefix
  function void prefix_keys(input logic [31:0] prefix, ref logic [31:0] keys[$]);
    for (int v = 0; v < 64; v++) keys.push_back(unmix({prefix[31:6], 6'(v)}, model.mix_key[0], model.mix_key[1]));
  endfunction

  // Filler keys share no bucket with the tracked keys in any row
  function void filler_keys(input int count, input logic [31:0] tracked[$], ref logic [31:0] keys[$]);
    while (keys.size() < count) begin
      logic [31:0] key;
      key = random_key();
      if (model.disjoint(key, tracked)) keys.push_back(key);
    end
  endfunction

  // Average four reads at each end, because each read sees a mirror of its own age
  task check_figure_window(input longint window_start, input longint window_end);
    real applied[2];
    real cycle[2];
    real figure;
    for (int side = 0; side < 2; side++) begin
      applied[side] = 0.0;
      cycle[side] = 0.0;
      wait_until_clk(side == 0 ? window_start + 800 : window_end - 1400);
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value;
        reg_read(REG_HEADERS_APPLIED, value);
        applied[side] += real'(value) / 4.0;
        cycle[side] += real'(last_address_clk) / 4.0;
      end
    end
    figure = (applied[1] - applied[0]) * 1000.0 / (cycle[1] - cycle[0]);
    note($sformatf("HEADERS_APPLIED %0.1f at cycle %0.1f and %0.1f at cycle %0.1f", applied[0], cycle[0],
                   applied[1], cycle[1]));
    $display("FIGURE headers_per_kcycle %0.1f", figure);
    if (figure < 480.7) fail($sformatf("%0.1f headers applied per 1000 cycles with one offered every two cycles", figure));
  endtask

  // Sustained traffic with decodes and the throughput window
  task test_workload();
    logic [31:0] background[$];
    logic [31:0] heavy[4];
    logic [31:0] repeated[2];
    longint window_start;
    longint window_end;
    watchdog_cycles = 220000;
    start_run();
    enable_engine(MIN_EPOCH_LENGTH, 600);
    for (int i = 0; i < 48; i++) background.push_back(random_key());
    foreach (heavy[i]) heavy[i] = random_key();
    foreach (repeated[i]) repeated[i] = random_key();

    // Epoch 0 is the warm-up
    foreach (background[i]) plan_add(background[i], 20);
    plan_add(heavy[0], 1500);
    plan_add(heavy[1], 900);
    run_epoch(KIND_COUNTED);
    expect_status(32'h1F, 32'h11, "warm-up epoch");
    wait_close(4000);

    // Epoch 1: a fall and a rise
    foreach (background[i]) plan_add(background[i], 20);
    plan_add(heavy[0], 1500);
    plan_add(heavy[2], 1300);
    plan_add(heavy[3], 300);
    run_epoch(KIND_COUNTED);
    expect_status(32'h1F, 32'h01, "second epoch");
    wait_close(4000);

    // Epoch 2: light traffic for the scan, then one header every two cycles
    foreach (background[i]) plan_add(background[i], 20);
    plan_add(heavy[0], 1500);
    plan_add(heavy[3], 300);
    plan_shuffle();
    plan_send(epoch_start_clk + 9000, KIND_COUNTED);
    window_start = bus.clk_cycle;
    for (int i = 0; i < 2000; i++) plan_queue.push_back(repeated[0]);
    for (int i = 0; i < 2000; i++) plan_queue.push_back(repeated[i % 2]);
    for (int i = 0; i < 1000; i++) plan_queue.push_back(repeated[(i / 3) % 2]);
    for (int i = 0; i < 2500; i++) plan_queue.push_back(repeated[1]);
    window_end = window_start + 2 * plan_queue.size();
    fork
      plan_burst(KIND_COUNTED);
      check_figure_window(window_start, window_end);
    join
    run_epoch(KIND_COUNTED);
    check_decode_done("decode of epoch 1");
    expect_status(32'h4C, 32'h00, "after decode of epoch 1");
    wait_close(4000);

    // Epoch 3: the repeated keys fall away
    foreach (background[i]) plan_add(background[i], 20);
    plan_add(heavy[0], 1500);
    plan_add(heavy[3], 300);
    run_epoch(KIND_COUNTED);
    check_decode_done("decode of epoch 2");
    wait_close(4000);

    // Epoch 4 carries the last decode
    foreach (background[i]) plan_add(background[i], 20);
    plan_shuffle();
    plan_send(epoch_start_clk + 6000, KIND_COUNTED);
    wait_clk(2000);
    check_decode_done("decode of epoch 3");
    expect_status(32'h7FF, 32'h001, "end of workload");
    expect_reg(REG_EPOCH, bench_epoch, "EPOCH");
    check_counters("end of workload");
  endtask

  // Frames that the node passes on
  task check_passthrough(input logic [7:0] frame_in[7], input logic [7:0] expected[7], input string what);
    logic [7:0] frame_out[7];
    bit forwarded;
    ring_frame(frame_in, 7, frame_out, forwarded);
    if (!forwarded) fail($sformatf("%s: not forwarded", what));
    for (int i = 0; i < 7; i++) begin
      if (frame_out[i] != expected[i]) fail($sformatf("%s: byte %0d is %02x, expected %02x", what, i, frame_out[i], expected[i]));
    end
  endtask

  function void make_frame(output logic [7:0] frame[7], input logic [1:0] op, input bit done,
                                     input logic [4:0] hop, input logic [7:0] address, input logic [31:0] data,
                                     input logic [1:0] status);
    frame[0] = {op, done, hop};
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    frame[6] = {6'd0, status};
  endfunction

  // Write staging registers that can take any value
  task check_staging_writes();
    for (int a = 0; a < 64; a++) begin
      logic [31:0] value;
      logic [31:0] readback;
      if (!staging_address(a[7:0])) continue;
      value = $urandom;
      if (a == REG_CONTROL) value = value & 32'hFFFF_FFF8;
      if (a == REG_EPOCH_LENGTH) value = MIN_EPOCH_LENGTH + (value & 32'h00FF_FFFF);
      reg_write(a[7:0], value, 2'b00);
      reg_read(a[7:0], readback);
    end
  endtask

  // Ring run: registers, framing, latency, errors and torn reads
  task test_ring();
    logic [31:0] value;
    logic [31:0] saved;
    logic [1:0] status;
    logic [7:0] frame_in[7];
    logic [7:0] frame_out[7];
    logic [7:0] expected[7];
    bit forwarded;
    watchdog_cycles = 160000;
    start_run();

    // Reset values of every address
    note("reset values of every address");
    for (int a = 0; a < 256; a++) reg_read(a[7:0], value);
    expect_status(32'hFEF, 32'h0, "STATUS after reset");
    expect_reg(REG_EPOCH, 0, "EPOCH after reset");
    check_counters("after reset");
    expect_reg(REG_CANDIDATES, 0, "CANDIDATES after reset");
    expect_reg(REG_COMMIT, 0, "COMMIT after reset");

    // Writes and read-back
    note("writes and read-back");
    check_staging_writes();
    reg_write(REG_CONTROL, 32'h0, 2'b00);
    saved = staging[REG_EPOCH_LENGTH];
    reg_write(REG_EPOCH_LENGTH, MIN_EPOCH_LENGTH - 1, STATUS_ERROR);
    reg_write(REG_EPOCH_LENGTH, 32'd0, STATUS_ERROR);
    expect_reg(REG_EPOCH_LENGTH, saved, "EPOCH_LENGTH after short writes");
    reg_write(REG_EPOCH_LENGTH, MIN_EPOCH_LENGTH, 2'b00);
    reg_write(REG_THRESHOLD, 32'hFFF0_0123, 2'b00);
    reg_read(REG_THRESHOLD, value);
    for (int a = REG_STATUS; a <= REG_CLOSES_HELD; a++) reg_write(a[7:0], $urandom, STATUS_ERROR);
    foreach (staging[a]) begin
      if (!staging_address(a[7:0]) && a != REG_COMMIT) reg_write(a[7:0], $urandom, STATUS_ERROR);
    end
    for (int i = 0; i < 8; i++) reg_write(8'($urandom_range(255, 76)), $urandom, STATUS_ERROR);
    for (int a = 0; a < 64; a++) reg_read(a[7:0], value);

    // Incoming status bits are kept
    for (int i = 0; i < 8; i++) begin
      make_frame(frame_in, OP_READ, 1'b0, 5'd0, REG_THRESHOLD, $urandom, 2'b00);
      frame_in[6] = $urandom;
      expected = frame_in;
      expected[0] = frame_in[0] | FRAME_DONE;
      for (int b = 0; b < 4; b++) expected[2 + b] = staging[REG_THRESHOLD][8 * b +: 8];
      check_passthrough(frame_in, expected, "read with status bits set");
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, 8'h3E, $urandom, 2'b00);
      frame_in[6] = $urandom;
      expected = frame_in;
      expected[0] = frame_in[0] | FRAME_DONE;
      expected[6] = frame_in[6] | STATUS_ERROR;
      check_passthrough(frame_in, expected, "write to an unused address with status bits set");
    end

    // No-op and reserved op
    note("no-op and reserved op");
    make_frame(frame_in, OP_NOP, 1'b0, 5'd0, REG_THRESHOLD, $urandom, 2'b00);
    expected = frame_in;
    expected[0] = frame_in[0] | FRAME_DONE;
    check_passthrough(frame_in, expected, "no-op");
    make_frame(frame_in, OP_RESERVED, 1'b0, 5'd0, REG_THRESHOLD, $urandom, 2'b00);
    expected = frame_in;
    expected[0] = frame_in[0] | FRAME_DONE;
    expected[6] = frame_in[6] | STATUS_ERROR;
    check_passthrough(frame_in, expected, "reserved op");
    reg_read(REG_THRESHOLD, value);

    // Frames for other nodes and frames already done
    note("frames for other nodes and done frames");
    for (int i = 0; i < 24; i++) begin
      logic [1:0] op;
      logic [4:0] hop;
      op = 2'($urandom);
      hop = 5'($urandom_range(31, 1));
      make_frame(frame_in, op, 1'b0, hop, staging_address(8'(i)) ? 8'(i) : REG_THRESHOLD, $urandom, 2'($urandom));
      expected = frame_in;
      expected[0] = {op, 1'b0, hop - 5'd1};
      check_passthrough(frame_in, expected, $sformatf("frame with hop %0d", hop));
      make_frame(frame_in, op, 1'b1, 5'($urandom), REG_THRESHOLD, $urandom, 2'($urandom));
      check_passthrough(frame_in, frame_in, "done frame");
    end
    for (int a = 0; a < 64; a++) reg_read(a[7:0], value);

    // Cut-short frames write nothing
    note("cut-short frames");
    for (int length = 1; length < 7; length++) begin
      logic [31:0] data;
      data = $urandom & 32'h000F_FFFF;
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_THRESHOLD, data, 2'b00);
      ring_frame(frame_in, length, frame_out, forwarded);
      if (!forwarded) fail($sformatf("write cut after %0d bytes not forwarded", length));
      if (frame_out[0] != (frame_in[0] | FRAME_DONE)) fail($sformatf("cut write: byte 0 %02x", frame_out[0]));
      for (int i = 1; i < length; i++) begin
        if (frame_out[i] != frame_in[i]) fail($sformatf("write cut after %0d bytes: byte %0d changed", length, i));
      end
      reg_read(REG_THRESHOLD, value);
      make_frame(frame_in, OP_READ, 1'b0, 5'd0, REG_MIX_KEY1, $urandom, 2'b00);
      ring_frame(frame_in, length, frame_out, forwarded);
      for (int i = 2; i < length && i < 6; i++) begin
        if (frame_out[i] != staging[REG_MIX_KEY1][8 * (i - 2) +: 8]) fail($sformatf("read cut after %0d bytes: data byte %0d", length, i - 2));
      end
    end

    // A cut-short frame followed by a frame after one gap cycle
    note("cut-short frame then a frame");
    begin
      logic [8:0] stream[$];
      logic [31:0] cut_value;
      logic [31:0] full_value;
      longint first;
      cut_value = $urandom;
      full_value = ~cut_value;
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_MIX_KEY1, cut_value, 2'b00);
      for (int i = 0; i < 5; i++) stream.push_back({1'b1, frame_in[i]});
      stream.push_back(9'h000);
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_MIX_KEY1, full_value, 2'b00);
      foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
      ring_drive(stream, first);
      ring_wait_index(first + stream.size() + 3);
      for (int i = 0; i < stream.size() + 1; i++) begin
        logic [8:0] entry;
        logic [8:0] want;
        entry = ring_entry(first + 2 + i);
        want = (i < stream.size()) ? stream[i] : 9'h000;
        if (want[8] && (i == 0 || i == 6)) want = want | 9'(FRAME_DONE);
        if (entry[8] != want[8] || (want[8] && entry[7:0] != want[7:0])) begin
          fail($sformatf("cut-short then full frame, byte %0d: %03x, expected %03x", i, entry, want));
        end
        ring_claim(first + 2 + i);
      end
      staging[REG_MIX_KEY1] = full_value;
      reg_read(REG_MIX_KEY1, value);
    end

    // Frames back to back without an idle cycle
    note("frames back to back");
    begin
      logic [8:0] stream[$];
      logic [31:0] first_value;
      logic [31:0] second_value;
      longint first;
      first_value = $urandom;
      second_value = ~first_value;
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_MIX_KEY0, first_value, 2'b00);
      foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
      expected = frame_in;
      expected[0] = frame_in[0] | FRAME_DONE;
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_MIX_KEY1, second_value, 2'b00);
      foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
      for (int i = 0; i < 3; i++) stream.push_back({1'b1, 8'($urandom)});
      ring_drive(stream, first);
      ring_wait_index(first + stream.size() + 2);
      for (int i = 0; i < stream.size(); i++) begin
        logic [8:0] entry;
        logic [7:0] want;
        entry = ring_entry(first + 2 + i);
        want = (i < 7) ? expected[i] : stream[i][7:0];
        if (!entry[8] || entry[7:0] != want) begin
          fail($sformatf("back-to-back byte %0d: %03x, expected %02x", i, entry, want));
        end
        ring_claim(first + 2 + i);
      end
      staging[REG_MIX_KEY0] = first_value;
      reg_read(REG_MIX_KEY0, value);
      reg_read(REG_MIX_KEY1, value);
    end

    // Ring reset released at each byte position
    note("ring reset released at each byte position");
    for (int position = 0; position < 8; position++) ring_reset_release_at(position);

    // Status bits of refused writes
    note("writes during a pending commit");
    refused_during_commit();
    note("commit during core reset");
    commit_during_core_reset();

    // Torn reads of a fast counter
    note("torn-read check");
    torn_read_check();
  endtask

  // Release ring_rst_n while byte `position` of a frame is on the ring
  task ring_reset_release_at(input int position);
    logic [8:0] stream[$];
    logic [7:0] frame_in[7];
    logic [31:0] values[6];
    logic [7:0] addresses[6];
    longint first;
    int starts[6];
    bit forwarded[6];
    logic [31:0] value;
    addresses = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};
    for (int f = 0; f < 6; f++) begin
      values[f] = $urandom;
      make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, addresses[f], values[f], 2'b00);
      starts[f] = stream.size();
      foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
      stream.push_back(9'h000);
    end
    ring_check_on = 1'b0;
    bus.ring_rst_n = 1'b0;
    fork
      ring_drive(stream, first);
      begin
        // Release in the cycle that carries byte `position` of the third frame
        while (!(ring_busy && bus.ring_in_valid)) @(negedge bus.ring_clk);
        repeat (starts[2] + position) @(negedge bus.ring_clk);
        #1.7;
        bus.ring_rst_n = 1'b1;
      end
    join
    ring_wait_index(first + stream.size() + 4);

    // Each frame is passed on whole or not at all
    for (int f = 0; f < 6; f++) begin
      int valid_count;
      valid_count = 0;
      for (int i = 0; i < 7; i++) begin
        if (ring_entry(first + starts[f] + 2 + i)[8]) valid_count++;
      end
      forwarded[f] = (valid_count == 7);
      if (valid_count != 0 && valid_count != 7) begin
        fail($sformatf("reset released at byte %0d: frame %0d forwarded %0d of 7 bytes", position, f, valid_count));
      end
      if (forwarded[f]) begin
        for (int i = 0; i < 7; i++) begin
          logic [7:0] want;
          want = stream[starts[f] + i][7:0];
          if (i == 0) want = want | FRAME_DONE;
          if (ring_entry(first + starts[f] + 2 + i)[7:0] != want) begin
            fail($sformatf("reset released at byte %0d: frame %0d byte %0d wrong", position, f, i));
          end
        end
      end
      if (ring_entry(first + starts[f] + 9)[8]) fail($sformatf("reset released at byte %0d: output in the gap after frame %0d", position, f));
    end
    for (int i = 0; i < stream.size() + 4; i++) ring_claim(first + 2 + i);
    if (forwarded[0] || forwarded[1] || forwarded[2]) begin
      fail($sformatf("reset released at byte %0d: a frame begun in reset was forwarded", position));
    end
    if (!forwarded[4] || !forwarded[5]) begin
      fail($sformatf("reset released at byte %0d: frames after the release were not served", position));
    end
    ring_check_on = 1'b1;

    // Only the frames that came back were written
    staging_reset();
    for (int f = 0; f < 6; f++) begin
      if (forwarded[f]) staging[addresses[f]] = values[f];
    end
    for (int f = 0; f < 6; f++) reg_read(addresses[f], value);
  endtask

  // Stretch the handshake with a slow core clock so that the commit stays pending
  task refused_during_commit();
    real saved_half;
    logic [31:0] value;
    logic [31:0] threshold;
    saved_half = bus.clk_half_ns;
    threshold = $urandom_range(5000, 100);
    reg_write(REG_THRESHOLD, threshold, 2'b00);
    bus.clk_half_ns = 200.0;
    repeat (4) @(posedge bus.clk);
    reg_write(REG_COMMIT, $urandom, 2'b00);
    reg_write(REG_THRESHOLD, threshold + 1, STATUS_REFUSED);
    reg_write(REG_HASH_MASK, $urandom, STATUS_REFUSED);
    reg_write(8'h05, $urandom, STATUS_REFUSED | STATUS_ERROR);
    reg_write(REG_COMMIT, $urandom, STATUS_REFUSED);
    reg_read(REG_THRESHOLD, value);
    reg_read(REG_COMMIT, value);
    if (value != 1) fail($sformatf("COMMIT reads %08x while the commit is pending", value));
    while (1) begin
      reg_read(REG_COMMIT, value);
      if (value == 0) break;
    end
    bus.clk_half_ns = saved_half;
    expected_generation++;
    staging[REG_CONTROL] = staging[REG_CONTROL] & ~32'h6;
    reg_read(REG_THRESHOLD, value);
    reg_read(REG_HASH_MASK, value);
    wait_clk(200);
    expect_reg(REG_GENERATION, expected_generation, "GENERATION after the stretched commit");
  endtask

  // Commits refused and aborted around a core reset
  task commit_during_core_reset();
    logic [31:0] value;
    real saved_half;

    // Refused while CORE_IN_RESET is 1
    bus.rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = bus.clk_cycle;
    wait_clk(400);
    core_state_reset();
    expect_status(32'hFFF, 32'h400, "STATUS during core reset");
    check_counters("during core reset");
    expect_reg(REG_EPOCH, 0, "EPOCH during core reset");
    reg_write(REG_CONTROL, 32'h1, 2'b00);
    commit(STATUS_REFUSED);
    reg_read(REG_COMMIT, value);
    if (value != 0) fail("COMMIT pending after a refused commit");
    expect_status(32'h800, 32'h0, "COMMIT_ABORTED after a refused commit");
    bus.rst_n = 1'b1;
    wait_clk(20);
    core_reset_active = 1'b0;
    wait_reset_sweep(32'h403, 32'h0, "after core reset");

    // Aborted when the core enters reset with the commit pending. With a 400 ns
    // clk the reset, asserted two clk periods ahead of the status byte, reaches
    // the core before the request does and the ring side before the status byte.
    saved_half = bus.clk_half_ns;
    reg_write(REG_CONTROL, 32'h5, 2'b00);
    bus.clk_half_ns = 200.0;
    repeat (4) @(posedge bus.clk);
    #100;
    bus.rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = bus.clk_cycle;
    #720;
    reg_write(REG_COMMIT, $urandom, 2'b00);
    wait_clk(40);
    bus.clk_half_ns = saved_half;
    wait_clk(200);
    bus.rst_n = 1'b1;
    wait_clk(20);
    core_reset_active = 1'b0;
    reg_read(REG_COMMIT, value);
    if (value != 0) fail("COMMIT still pending after the core reset");
    reg_read(REG_CONTROL, value);
    wait_reset_sweep(32'hC03, 32'h800, "commit aborted by core reset");

    // The next commit completes and clears COMMIT_ABORTED
    reg_write(REG_CONTROL, 32'h0, 2'b00);
    commit(2'b00);
    wait_status(32'hC03, 32'h0, 3000, "commit after the aborted one");
    check_counters("after the aborted commit");
  endtask

  // Every read of HEADERS_APPLIED lies between the reads around it and below the headers sent
  task torn_read_check();
    logic [31:0] value;
    logic [31:0] previous;
    enable_engine(MIN_EPOCH_LENGTH, 1000);
    previous = 0;
    fork
      begin
        for (int i = 0; i < 7000; i++) send_header(random_key(), KIND_COUNTED);
      end
      begin
        wait_clk(200);
        for (int i = 0; i < 110; i++) begin
          longint offered_before;
          offered_before = headers_offered;
          reg_read(REG_HEADERS_APPLIED, value);
          if (value < previous) fail($sformatf("HEADERS_APPLIED read %08x after %08x", value, previous));
          if (value > headers_offered) fail($sformatf("HEADERS_APPLIED read %08x with only %0d headers sent", value, headers_offered));
          if (longint'(value) + 400 < offered_before) fail($sformatf("HEADERS_APPLIED read %08x long after %0d headers", value, offered_before));
          previous = value;
        end
      end
    join
    wait_clk(400);
    check_counters("after the torn-read traffic");
  endtask

  // Report port under ready patterns and a full queue
  localparam int REPORT_CAPACITY = 258;

  task test_reports();
    logic [31:0] keys[$];
    logic [31:0] more[$];
    logic [31:0] value;
    decode_record full_record;
    int dropped;
    watchdog_cycles = 200000;
    start_run();
    enable_engine(MIN_EPOCH_LENGTH, 100);
    for (int p = 0; p < 4; p++) prefix_keys(random_key(), keys);
    for (int p = 0; p < 8; p++) prefix_keys(random_key(), more);

    // Epoch 0 warm-up with a little noise
    for (int i = 0; i < 64; i++) plan_add(random_key(), 2);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 1 rises, decoded with rpt_ready toggling
    foreach (keys[i]) plan_add(keys[i], 20);
    run_epoch(KIND_COUNTED);
    ready_mode = READY_TOGGLE;
    wait_close(4000);

    // Epoch 2 falls, decoded with random ready
    run_epoch(KIND_COUNTED);
    check_decode_done("decode with rpt_ready toggling");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_close(4000);

    // Epoch 3 rises on eight prefixes, decoded into a stopped sink
    foreach (more[i]) plan_add(more[i], 20);
    run_epoch(KIND_COUNTED);
    check_decode_done("decode with random rpt_ready");
    ready_mode = READY_LOW;
    wait_close(4000);
    full_record = last_record;
    if (full_record == null || full_record.reports.size() <= REPORT_CAPACITY) begin
      fail("bench: the full-queue decode does not overfill the queue");
      return;
    end
    dropped = full_record.reports.size() - REPORT_CAPACITY;
    full_record.partial_ok = 1'b1;
    wait_clk(8000);
    expect_status(32'h10C, 32'h100, "queue full");
    expect_reg(REG_REPORTS_DROPPED, dropped, "REPORTS_DROPPED with the sink stopped");
    ready_mode = READY_TOGGLE;
    wait_clk(2000);
    ready_mode = READY_ALWAYS;
    wait_clk(1000);
    if (full_record.taken != REPORT_CAPACITY) begin
      fail($sformatf("%0d reports delivered from a full queue, expected %0d", full_record.taken, REPORT_CAPACITY));
    end
    expect_reg(REG_CANDIDATES, full_record.candidates > 65535 ? 65535 : full_record.candidates, "CANDIDATES of the full-queue decode");
    check_reports_drained("after the full queue");
    expected_reports_dropped = dropped;
    check_counters("end of reports");

    // Flags and counters clear on request
    reg_write(REG_CONTROL, 32'h5, 2'b00);
    commit(2'b00);
    expect_status(32'h360, 32'h0, "after CLEAR_FLAGS");
    expectations_clear_flags();
    check_counters("after CLEAR_FLAGS");
    expect_reg(REG_CANDIDATES, 0, "CANDIDATES after CLEAR_FLAGS");
    expect_reg(REG_EPOCH, bench_epoch, "EPOCH after CLEAR_FLAGS");
  endtask

  // Heavy rise and fall, and list rows that overflow
  task test_change();
    logic [31:0] rise;
    logic [31:0] fall;
    logic [31:0] background[$];
    logic [31:0] keys[$];
    watchdog_cycles = 420000;
    start_run();
    enable_engine(MIN_EPOCH_LENGTH, 200);
    rise = random_key();
    fall = random_key();
    for (int i = 0; i < 32; i++) background.push_back(random_key());

    // Epoch 0 warm-up
    foreach (background[i]) plan_add(background[i], 6);
    plan_add(fall, 800);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 1: one key falls by 800, one rises by 700
    foreach (background[i]) plan_add(background[i], 6);
    plan_add(rise, 700);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    foreach (last_record.reports[i]) begin
      note($sformatf("expected report key %08x change %0d", last_record.reports[i][31:0], report_change(last_record.reports[i])));
    end
    if (last_record.reports.size() < 2) fail("bench: rise and fall not both expected");

    // Epoch 2: nine prefixes overfill every list row
    for (int p = 0; p < 9; p++) prefix_keys(random_key(), keys);
    foreach (keys[i]) plan_add(keys[i], 13);
    foreach (background[i]) plan_add(background[i], 6);
    plan_add(rise, 700);
    run_epoch(KIND_COUNTED);
    check_decode_done("decode of the rise and fall");
    expect_status(32'h20, 32'h0, "no overflow yet");
    wait_close(4000);
    if (last_record.list_dropped == 0) fail("bench: no list row overflows");

    // Epoch 3 carries the overflowed decode
    foreach (background[i]) plan_add(background[i], 6);
    plan_add(rise, 700);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_clk(4000);
    check_decode_done("decode of the full lists");
    expect_status(32'h7EF, 32'h021, "after overflow");
    check_counters("after overflow");
    list_position_phase();
  endtask

  // Word of a mixed-key prefix in one row
  function logic [7:0] prefix_word(input logic [25:0] prefix, input int row);
    logic [9:0] index;
    index = bucket_index({prefix, 6'd0}, model.mask[row][0], model.mask[row][1]);
    return index[9:2];
  endfunction

  // Prefixes whose words lie in [low, high) in every row, each word used once
  function void prefixes_between(input int count, input int low, input int high, ref logic [25:0] prefixes[$]);
    while (prefixes.size() < count) begin
      logic [25:0] prefix;
      bit fits;
      prefix = 26'($urandom);
      fits = 1;
      for (int r = 0; r < rows && fits; r++) begin
        int word;
        word = prefix_word(prefix, r);
        if (word < low || word >= high) fits = 0;
        foreach (prefixes[p]) begin
          if (fits && prefix_word(prefixes[p], r) == word) fits = 0;
        end
      end
      if (fits) prefixes.push_back(prefix);
    end
  endfunction

  // Keys whose words lie in [low, high) in every row, each word used once
  function void keys_between(input int count, input int low, input int high, ref logic [31:0] keys[$]);
    while (keys.size() < count) begin
      logic [31:0] mixed;
      bit fits;
      mixed = $urandom;
      fits = 1;
      for (int r = 0; r < rows && fits; r++) begin
        int word;
        word = prefix_word(mixed[31:6], r);
        if (word < low || word >= high) fits = 0;
        foreach (keys[k]) begin
          if (fits && prefix_word(model.mixed(keys[k]) >> 6, r) == word) fits = 0;
        end
      end
      if (fits) keys.push_back(unmix(mixed, model.mix_key[0], model.mix_key[1]));
    end
  endfunction

  // Lanes seen at each list position on the path of a reported key
  bit position_lane[8][32][4];

  function void mark_position_lanes(input decode_record record, input int entries);
    for (int r = 0; r < rows; r++) begin
      bit reported[logic [9:0]];
      reported.delete();
      foreach (record.reports[i]) reported[model.index_of(record.reports[i][31:0], r)] = 1'b1;
      if (record.listed[r].size() != entries) begin
        fail($sformatf("bench: row %0d lists %0d buckets, expected %0d", r, record.listed[r].size(), entries));
      end
      foreach (record.listed[r][k]) begin
        logic [9:0] index;
        int position;
        index = record.listed[r][k];
        position = record.listed[r].size() - 1 - k;
        if (position >= 0 && position < 32 && reported.exists(index)) position_lane[r][position][index[1:0]] = 1'b1;
      end
    end
  endfunction

  // Four decodes of seven prefix groups, which fill 28 entries of each list with four lanes a
  // word, and one to four single keys behind them. Positions count from the last listed entry,
  // so each added single moves the groups by one position. At the last level each entry is the
  // only live entry of its lane, so a position whose lane compare fails loses the reports of
  // every key behind it.
  task list_position_phase();
    logic [25:0] prefixes[$];
    logic [31:0] behind[$];
    int missing;
    note("list positions against lanes");
    prefixes_between(28, 0, 128, prefixes);
    keys_between(10, 128, 256, behind);
    foreach (position_lane[r, p, h]) position_lane[r][p][h] = 1'b0;

    // Clear, and let the first close pass without traffic
    reg_write(REG_THRESHOLD, 20, 2'b00);
    reg_write(REG_CONTROL, 32'h3, 2'b00);
    commit(2'b00);
    wait_status(32'h13, 32'h11, 5000, "clear before the list positions");
    epoch_start_clk = last_address_clk;
    model.sweep();
    closes_since_sweep = 0;
    last_record = null;
    pending_threshold = 20;
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Each layout rises while the earlier ones stay steady
    for (int layout = 0; layout < 4; layout++) begin
      for (int g = 0; g < 7 * (layout + 1); g++) begin
        for (int v = 0; v < 64; v++) begin
          plan_add(unmix({prefixes[g], 6'(v)}, model.mix_key[0], model.mix_key[1]), 2);
        end
      end
      for (int i = 0; i < (layout + 1) * (layout + 2) / 2; i++) plan_add(behind[i], 40);
      plan_shuffle();
      plan_send(epoch_start_clk + 22000, KIND_COUNTED);
      if (layout > 0) check_decode_done($sformatf("decode of list layout %0d", layout - 1));
      wait_until_clk(epoch_start_clk + epoch_length - GUARD);
      wait_close(4000);
      if (last_record == null) begin
        fail($sformatf("bench: list layout %0d not decoded", layout));
      end else begin
        mark_position_lanes(last_record, 29 + layout);
      end
    end

    // The last layout's decode runs in the next epoch
    wait_until_clk(epoch_start_clk + 20000);
    check_decode_done("decode of list layout 3");

    // Positions 0 to 3 and 29 to 31 hold single keys in some decodes, whose lanes the bench
    // cannot choose in every row
    missing = 0;
    for (int r = 0; r < rows; r++) begin
      for (int p = 4; p < 29; p++) begin
        for (int h = 0; h < 4; h++) begin
          if (!position_lane[r][p][h]) begin
            missing++;
            note($sformatf("row %0d position %0d never held lane %0d on a reported key's path", r, p, h));
          end
        end
      end
    end
    if (missing != 0) fail($sformatf("bench: %0d pairs of position and lane from 4 to 28 never reached", missing));
    expect_status(32'h7EF, 32'h021, "end of change");
    check_counters("end of change");
  endtask

  // Keys that share a bucket in some row under one hashing and in none under the other
  task pick_colliding_pair(input logic [31:0] new_masks[16], input logic [31:0] new_key0,
                                     input logic [31:0] new_key1, output logic [31:0] first,
                                     output logic [31:0] second);
    logic [31:0] old_masks[8][2];
    logic [31:0] old_key0;
    logic [31:0] old_key1;
    old_masks = model.mask;
    old_key0 = model.mix_key[0];
    old_key1 = model.mix_key[1];
    first = random_key();
    forever begin
      bit collide_new;
      bit collide_old;
      second = random_key();
      collide_old = !model.disjoint(first, '{second});
      model.mix_key[0] = new_key0;
      model.mix_key[1] = new_key1;
      for (int r = 0; r < 8; r++) begin
        model.mask[r][0] = new_masks[2 * r];
        model.mask[r][1] = new_masks[2 * r + 1];
      end
      collide_new = !model.disjoint(first, '{second});
      model.mask = old_masks;
      model.mix_key[0] = old_key0;
      model.mix_key[1] = old_key1;
      if (collide_new && !collide_old) break;
    end
  endtask

  // Commits while enabled and disabled
  task test_commits();
    logic [31:0] new_masks[16];
    logic [31:0] new_key0;
    logic [31:0] new_key1;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] steady;
    logic [31:0] slow_keys[$];
    logic [31:0] value;
    watchdog_cycles = 280000;
    start_run();
    enable_engine(MIN_EPOCH_LENGTH, 500);
    foreach (new_masks[i]) new_masks[i] = $urandom;
    new_key0 = $urandom;
    new_key1 = $urandom;
    pick_colliding_pair(new_masks, new_key0, new_key1, first, second);
    pick_slow_list(32, 100, slow_keys);
    steady = random_key();

    // Epoch 0 warm-up
    plan_add(first, 2000);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 1: masks, threshold and length committed while enabled
    plan_add(second, 2000);
    plan_add(steady, 800);
    plan_shuffle();
    plan_send(epoch_start_clk + 12000, KIND_COUNTED);
    for (int r = 0; r < rows; r++) begin
      reg_write(8'(REG_HASH_MASK + 2 * r), new_masks[2 * r], 2'b00);
      reg_write(8'(REG_HASH_MASK + 2 * r + 1), new_masks[2 * r + 1], 2'b00);
    end
    reg_write(REG_MIX_KEY0, new_key0, 2'b00);
    reg_write(REG_MIX_KEY1, new_key1, 2'b00);
    reg_write(REG_THRESHOLD, 1200, 2'b00);
    reg_write(REG_EPOCH_LENGTH, 40000, 2'b00);
    commit(2'b00);
    pending_threshold = 1200;
    pending_epoch_length = 40000;
    expect_status(32'h201, 32'h201, "mask commit while enabled");
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 2 runs 40000 cycles, so its close skips the decode
    plan_add(second, 2000);
    plan_add(steady, 800);
    plan_shuffle();
    fork
      plan_send(epoch_start_clk + epoch_length - GUARD, KIND_COUNTED);
      begin
        wait_until_clk(epoch_start_clk + 14000);
        check_decode_done("decode at the new threshold");
        reg_write(REG_THRESHOLD, 100, 2'b00);
        commit(2'b00);
        pending_threshold = 100;
      end
    join
    wait_until_clk(epoch_start_clk + epoch_length - GUARD);
    expect_reg(REG_EPOCH, bench_epoch, "EPOCH before the longer epoch ends");
    wait_close(4000);
    if (last_record != null) fail("bench: decode across a length change");

    // Epoch 3 fills the lists; its decode is long
    plan_add(second, 2000);
    plan_add(steady, 800);
    foreach (slow_keys[i]) plan_add(slow_keys[i], 110);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Disable during that decode
    reg_write(REG_CONTROL, 32'h0, 2'b00);
    commit(2'b00);
    if (last_record != null) last_record.partial_ok = 1'b1;
    expect_status(32'h0F, 32'h00, "disabled during a decode");
    expect_reg(REG_OVERRUNS, 0, "OVERRUNS after disable");
    for (int i = 0; i < 5; i++) send_header(random_key(), KIND_DROPPED);
    wait_clk(3000);
    check_reports_drained("after disable");

    // Staging write while a commit is pending
    refused_during_commit();

    // Enable with the new hashing; the init sweep drops headers
    reg_write(REG_THRESHOLD, 500, 2'b00);
    reg_write(REG_EPOCH_LENGTH, MIN_EPOCH_LENGTH, 2'b00);
    reg_write(REG_CONTROL, 32'h1, 2'b00);
    reg_write(REG_COMMIT, $urandom, 2'b00);
    fork
      for (int i = 0; i < 10; i++) begin
        send_header(random_key(), KIND_DROPPED);
        wait_clk(8);
      end
      begin
        repeat (12) @(negedge bus.ring_clk);
        read_status(value);
        if (!value[ST_SWEEPING] || value[ST_ENABLED]) fail($sformatf("STATUS %08x right after enabling, expected a sweep", value));
      end
    join
    expected_generation++;
    wait_status(32'h3, 32'h1, 5000, "enable with new hashing");
    reg_read(REG_COMMIT, value);
    model_take_staging();
    model.sweep();
    reg_read(REG_EPOCH, value);
    bench_epoch = value;
    closes_since_sweep = 0;
    epoch_start_clk = last_address_clk;
    epoch_length = MIN_EPOCH_LENGTH;
    pending_epoch_length = MIN_EPOCH_LENGTH;
    pending_threshold = 500;
    last_record = null;

    // The pair now cancels in a shared bucket
    plan_add(first, 2000);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    plan_add(second, 2000);
    plan_add(steady, 800);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    plan_add(steady, 800);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_clk(3000);
    check_decode_done("decode with the new hashing");
    check_counters("end of commits");
  endtask

  // Random keys whose full lists take longer to decode than an epoch
  // The draws take no simulated time, so the watchdog cannot end them, and the search fails after
  // 100 draws instead.
  localparam int SLOW_LIST_DRAWS = 100;

  task pick_slow_list(input int count, input int unsigned threshold, ref logic [31:0] keys[$]);
    int unsigned saved_threshold;
    int draw;
    saved_threshold = model.threshold;
    model.threshold = threshold;
    for (draw = 0; draw < SLOW_LIST_DRAWS; draw++) begin
      decode_record record;
      keys.delete();
      for (int i = 0; i < count; i++) keys.push_back(random_key());
      foreach (keys[i]) model.add(keys[i], threshold + 10);
      void'(model.close(0, 1'b0));
      record = model.close(0, 1'b1);
      model.sweep();
      note($sformatf("slow list candidate: %0d steps, %0d candidates", record.steps, record.candidates));
      if (record.steps > 45000) break;
    end
    if (draw == SLOW_LIST_DRAWS) fail($sformatf("bench: no list of %0d keys took 45,000 steps in %0d draws", count, draw));
    model.threshold = saved_threshold;
  endtask

  // A decode that runs into the next close
  task test_overrun();
    logic [31:0] slow_keys[$];
    logic [31:0] late;
    watchdog_cycles = 140000;
    start_run();
    enable_engine(MIN_EPOCH_LENGTH, 100);

    // Draw four keys fewer for each row, because each row prunes more of the search. At eight
    // rows a list of 40 keys hardly ever takes 45,000 steps.
    pick_slow_list(4 * (16 - rows), 100, slow_keys);
    late = random_key();

    // Epoch 0 warm-up
    for (int i = 0; i < 32; i++) plan_add(random_key(), 2);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 1 fills every list
    foreach (slow_keys[i]) plan_add(slow_keys[i], 150);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    last_record.partial_ok = 1'b1;
    if (last_record.steps < 45000) fail("bench: slow list decodes too fast");

    // Epoch 2 keeps the keys steady and adds one rise
    foreach (slow_keys[i]) plan_add(slow_keys[i], 150);
    plan_add(late, 400);
    run_epoch(KIND_COUNTED);
    expect_status(32'h48, 32'h08, "decode still running before the close");
    wait_close(4000);
    expected_overruns = 1;
    wait_clk(200);
    expect_status(32'h40, 32'h40, "OVERRUN after the close");

    // The next decode runs in full
    wait_clk(4000);
    check_decode_done("decode after the overrun");
    expect_status(32'h4D, 32'h41, "end of overrun");
    check_counters("end of overrun");
  endtask

  // One header every two cycles for more than 16 epoch lengths
  task test_saturate();
    logic [31:0] tracked[6];
    logic [31:0] tracked_queue[$];
    logic [31:0] fillers[$];
    logic [31:0] value;
    longint saturate_end;
    longint filler_start;
    bit held_seen;
    bit sweep_seen;
    int unsigned open_epoch;
    watchdog_cycles = 680000;
    start_run();
    enable_engine(MIN_EPOCH_LENGTH, 2000);
    foreach (tracked[i]) begin
      tracked[i] = random_key();
      tracked_queue.push_back(tracked[i]);
    end
    filler_keys(64, tracked_queue, fillers);
    saturate_end = epoch_start_clk + 16 * longint'(MIN_EPOCH_LENGTH) + 12000;
    filler_start = epoch_start_clk + MIN_EPOCH_LENGTH - GUARD;

    // Epoch 0 saturated up to its close
    while (bus.clk_cycle < filler_start) send_header(tracked[(bus.clk_cycle / 97) % 3], KIND_COUNTED);

    // Fillers around the close, whose epoch is not known to the cycle
    fork
      begin
        int i;
        i = 0;
        while (closes_since_sweep == 0 || bus.clk_cycle < epoch_start_clk + GUARD) begin
          send_header(fillers[i % 64], KIND_FILLER);
          i++;
        end
      end
      wait_close(6000);
    join
    open_epoch = bench_epoch;

    // Epoch 1 runs on with no idle slot and its close is held
    held_seen = 0;
    sweep_seen = 0;
    fork
      begin
        int i;
        i = 0;
        while (bus.clk_cycle < saturate_end) begin
          send_header(tracked[(i / 37) % 6], KIND_COUNTED);
          i++;
        end
      end
      begin
        while (bus.clk_cycle < saturate_end - 24000) begin
          wait_clk(20000);
          read_status(value);
          if (value[ST_CLOSE_HELD]) held_seen = 1;
          if (value[ST_SWEEPING]) sweep_seen = 1;
          if (value[ST_DECODING]) fail("DECODING while the close is held");
          expect_reg(REG_EPOCH, open_epoch, "EPOCH while the close is held");
          expect_reg(REG_HEADERS_DROPPED, 0, "HEADERS_DROPPED under saturation");
          reg_read(REG_HEADERS_APPLIED, value);
          if (value > headers_offered || longint'(value) + 200 < headers_offered) begin
            fail($sformatf("HEADERS_APPLIED reads %0d with %0d headers sent", value, headers_offered));
          end
        end
      end
    join
    if (!held_seen) fail("CLOSE_HELD never seen");
    if (sweep_seen) fail("init sweep seen under saturation");
    note("saturation ended");

    // Idle slots return and the held close goes through without a decode
    wait_close(8000, 1'b1);
    expected_closes_held = 1;
    expect_status(32'hDB, 32'h11, "after the held close");

    // The next close compares with the held epoch and skips too
    plan_add(tracked[0], 3000);
    plan_add(tracked[2], 200);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    if (last_record != null) fail("bench: decode after a held close");

    // Decoding resumes
    plan_add(tracked[1], 3000);
    plan_add(tracked[2], 200);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    if (last_record == null || last_record.reports.size() < 2) fail("bench: no rise and fall after the held close");
    plan_add(tracked[2], 100);
    plan_shuffle();
    plan_send(epoch_start_clk + 3000, KIND_COUNTED);
    wait_clk(2000);
    check_decode_done("decode after the held close");
    expect_reg(REG_OVERRUNS, 0, "OVERRUNS");
    check_counters("end of saturate");
  endtask

  // No report at the first close after an init sweep
  task test_warmup();
    logic [31:0] zero_candidates[$];
    logic [31:0] zero_key;
    logic [9:0] low_list[8][$];
    longint steps;
    logic [31:0] steady;
    logic [31:0] riser;
    logic [31:0] value;
    watchdog_cycles = 280000;
    start_run();
    steady = random_key();
    riser = random_key();

    // Headers while disabled are dropped
    for (int i = 0; i < 40; i++) send_header(steady, KIND_DROPPED);
    enable_engine(MIN_EPOCH_LENGTH, 1000);

    // Epoch 0 warm-up: nothing is decoded
    plan_add(steady, 1500);
    run_epoch(KIND_COUNTED);
    expect_status(32'h10, 32'h10, "WARMUP in the first epoch");
    wait_close(4000);
    if (last_record != null) fail("bench: warm-up close decoded");
    wait_clk(3000);
    expect_status(32'h10, 32'h00, "WARMUP after the first close");

    // Epoch 1: steady, one rise
    plan_add(steady, 1500);
    plan_add(riser, 1200);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 2: clear while enabled, then the same steady rate
    plan_add(steady, 700);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_clk(3000);
    check_decode_done("first decode");
    reg_write(REG_CONTROL, 32'h3, 2'b00);
    commit(2'b00);
    wait_status(32'h13, 32'h11, 5000, "clear while enabled");
    epoch_start_clk = last_address_clk;
    model.sweep();
    closes_since_sweep = 0;
    last_record = null;
    expect_reg(REG_EPOCH, bench_epoch, "EPOCH after clear");
    plan_add(steady, 1500);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    if (last_record != null) fail("bench: close after clear decoded");

    // Epoch 3 decodes again
    plan_add(steady, 1500);
    plan_add(riser, 1200);
    run_epoch(KIND_COUNTED);
    check_reports_drained("close after clear");
    wait_close(4000);

    // Epoch 4 closes with THRESHOLD 0, so every bucket is heavy and every candidate is reported
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < LIST_ENTRIES; b++) low_list[r].push_back(b[9:0]);
    end
    model.enumerate(low_list, zero_candidates, steps);
    if (zero_candidates.size() == 0) fail("bench: no key has its buckets below 32 in every row");
    zero_key = unmix(zero_candidates[zero_candidates.size() - 1], model.mix_key[0], model.mix_key[1]);
    note($sformatf("%0d keys with every bucket below 32, using %08x", zero_candidates.size(), zero_key));
    plan_add(zero_key, 40);
    plan_add(steady, 700);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_clk(3000);
    check_decode_done("decode after clear");
    reg_write(REG_THRESHOLD, 0, 2'b00);
    commit(2'b00);
    pending_threshold = 0;
    plan_add(steady, 800);
    plan_add(zero_key, 15);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    if (last_record == null || last_record.list_dropped <= 4096) fail("bench: threshold 0 drops too few buckets");
    if (last_record.reports.size() != zero_candidates.size()) fail("bench: not every candidate reported at threshold 0");

    // Epoch 5 carries that decode, then closes at threshold 1000
    plan_add(steady, 700);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_until_clk(epoch_start_clk + 26000);
    check_decode_done("decode at threshold 0");
    reg_write(REG_THRESHOLD, 1000, 2'b00);
    commit(2'b00);
    pending_threshold = 1000;
    wait_until_clk(epoch_start_clk + epoch_length - GUARD);
    wait_close(4000);

    // Epoch 6 carries the last decode
    plan_add(steady, 100);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_clk(3000);
    check_decode_done("decode after threshold 0");
    expect_status(32'h7EF, 32'h021, "end of warmup");
    check_counters("end of warmup");
  endtask

  // Resets in mid-traffic, at minimum length, and across the handshakes
  task test_resets();
    logic [31:0] value;
    logic [31:0] applied_before;
    bit stop_traffic;
    watchdog_cycles = 420000;
    start_run();

    // Core reset alone in mid-traffic
    note("core reset in mid-traffic");
    enable_engine(MIN_EPOCH_LENGTH, 300);
    reg_write(REG_THRESHOLD, 777, 2'b00);
    stop_traffic = 0;
    fork
      while (!stop_traffic) send_header(random_key(), KIND_IGNORED);
      begin
        wait_clk($urandom_range(2500, 500));
        bus.rst_n = 1'b0;
        core_reset_active = 1'b1;
        core_reset_start = bus.clk_cycle;
        report_check_on = 1'b0;
        #30;
        stop_traffic = 1;
        #($urandom_range(300, 60));
      end
    join
    core_release_with_headers();
    wait_reset_sweep(32'h403, 32'h0, "after core reset in traffic");
    expect_reg(REG_EPOCH, 0, "EPOCH after core reset");
    check_counters("after core reset in traffic");
    for (int a = 0; a < 64; a++) reg_read(a[7:0], value);

    // Ring reset alone in mid-traffic
    note("ring reset in mid-traffic");
    enable_engine(MIN_EPOCH_LENGTH, 300);
    fork
      for (int i = 0; i < 1500; i++) send_header(random_key(), KIND_COUNTED);
      begin
        logic [7:0] frame_in[7];
        logic [8:0] stream[$];
        longint first;
        wait_clk(300);
        ring_check_on = 1'b0;
        make_frame(frame_in, OP_READ, 1'b0, 5'd0, REG_HEADERS_APPLIED, 32'h0, 2'b00);
        foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
        fork
          ring_drive(stream, first);
          begin
            #($urandom_range(60, 10));
            apply_resets(1'b0, 1'b1, 80.0 + $urandom_range(200, 0));
          end
        join
        ring_first_byte_after_reset();
      end
    join
    ring_check_on = 1'b1;
    staging_reset();
    for (int a = 0; a < 64; a++) reg_read(a[7:0], value);
    wait_clk(200);
    check_counters("after ring reset in traffic");
    expect_reg(REG_EPOCH, bench_epoch, "EPOCH after ring reset");
    expect_status(32'hC01, 32'h001, "STATUS after ring reset");

    // Disable again for the handshake sweeps
    reg_write(REG_CONTROL, 32'h0, 2'b00);
    commit(2'b00);
    wait_status(32'h1, 32'h0, 2000, "disable");

    // Minimum length, alone and together
    note("resets at minimum length");
    min_length_reset(1'b1, 1'b0);
    min_length_reset(1'b0, 1'b1);
    min_length_reset(1'b1, 1'b1);

    // Reset at each step of a commit
    note("resets across a commit");
    for (int step = 0; step < 20; step++) commit_reset_step(1'b0, step);
    for (int step = 0; step < 20; step++) commit_reset_step(1'b1, step);

    // After all that the engine still decodes
    note("decode after the resets");
    reset_final_decode();
  endtask

  // A frame whose first byte is in the first ring cycle after the reset is swallowed
  task ring_first_byte_after_reset();
    logic [7:0] frame_in[7];
    logic [8:0] stream[$];
    logic [31:0] value;
    longint first;
    int valid_count;
    make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_MIX_KEY0, $urandom, 2'b00);
    foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
    ring_drive(stream, first);
    ring_wait_index(first + 10);
    valid_count = 0;
    for (int i = 0; i < 7; i++) if (ring_entry(first + 2 + i)[8]) valid_count++;
    for (int i = -40; i < 12; i++) ring_claim(first + i);
    if (valid_count != 0) fail($sformatf("frame right after ring reset: %0d bytes passed on", valid_count));
    ring_check_on = 1'b1;
    staging_reset();
    reg_read(REG_MIX_KEY0, value);
  endtask

  task min_length_reset(input bit core, input bit ring);
    logic [31:0] value;
    for (int i = 0; i < 3; i++) send_header(random_key(), KIND_DROPPED);
    reg_write(REG_THRESHOLD, $urandom_range(5000, 1), 2'b00);
    wait_clk(300);
    if (core) begin
      core_reset_active = 1'b1;
      core_reset_start = bus.clk_cycle;
      report_check_on = 1'b0;
    end
    if (ring) ring_check_on = 1'b0;
    @(negedge bus.clk);
    #0.2;
    if (core) bus.rst_n = 1'b0;
    if (ring) bus.ring_rst_n = 1'b0;
    #80.0;
    if (ring) begin
      bus.ring_rst_n = 1'b1;
      if (!core) ring_first_byte_after_reset();
    end
    if (core) begin
      core_release_with_headers();
      if (ring) ring_first_byte_after_reset();
    end
    wait_reset_sweep(32'h403, 32'h0, "after minimum reset");
    repeat (12) @(negedge bus.ring_clk);
    for (int a = 0; a < 64; a++) reg_read(a[7:0], value);
    check_counters("after minimum reset");
    expect_reg(REG_EPOCH, core ? 0 : bench_epoch, "EPOCH after minimum reset");
    reg_write(REG_CONTROL, 32'h1, 2'b00);
    commit(2'b00);
    wait_status(32'h3, 32'h1, 3000, "enable after minimum reset");
    reg_write(REG_CONTROL, 32'h0, 2'b00);
    commit(2'b00);
    wait_status(32'h3, 32'h0, 3000, "disable after minimum reset");
    check_counters("commits after minimum reset");
  endtask

  // Assert one reset at a stepped delay from the status byte of a commit frame
  task commit_reset_step(input bit core, input int step);
    logic [7:0] frame_in[7];
    logic [8:0] stream[$];
    logic [31:0] value;
    logic [31:0] generation_before;
    logic [31:0] length;
    longint first;
    bit accepted;
    bit applied;
    string what;
    what = $sformatf("%s reset step %0d", core ? "core" : "ring", step);
    for (int i = 0; i < 2; i++) send_header(random_key(), KIND_DROPPED);
    length = MIN_EPOCH_LENGTH + $urandom_range(1000, 0);
    reg_write(REG_EPOCH_LENGTH, length, 2'b00);
    reg_write(REG_CONTROL, 32'h1, 2'b00);
    wait_clk(100);
    generation_before = expected_generation;
    make_frame(frame_in, OP_WRITE, 1'b0, 5'd0, REG_COMMIT, $urandom, 2'b00);
    foreach (frame_in[i]) stream.push_back({1'b1, frame_in[i]});
    ring_check_on = 1'b0;
    fork
      ring_drive(stream, first);
      begin
        while (!(ring_busy && bus.ring_in_valid)) @(negedge bus.ring_clk);
        repeat (5) @(negedge bus.ring_clk);
        #(6.1 * step);
        if (core) begin
          core_reset_active = 1'b1;
          core_reset_start = bus.clk_cycle;
          report_check_on = 1'b0;
          bus.rst_n = 1'b0;
        end else begin
          bus.ring_rst_n = 1'b0;
        end
        #80.0;
        if (!core) bus.ring_rst_n = 1'b1;
      end
    join
    if (core) core_release_with_headers();
    ring_wait_index(first + 12);
    accepted = ring_entry(first + 8)[8] && ring_entry(first + 8)[1:0] == 2'b00;
    for (int i = -40; i < 14; i++) ring_claim(first + i);
    ring_check_on = 1'b1;
    note($sformatf("%s: commit frame %s", what, accepted ? "accepted" : "refused or cut"));
    if (!core) begin
      staging_reset();
      staging[REG_CONTROL] = 32'h0;
    end

    // Let the handshakes settle, then judge the outcome
    wait_clk(600);
    do reg_read_raw(REG_COMMIT, value, value[1:0]); while (value[0]);
    wait_status(32'h402, 32'h0, 3000, {what, ": sweep"});
    reg_read(REG_GENERATION, value);
    if (core) begin
      applied = 0;
      if (value != 0) fail($sformatf("%s: GENERATION %0d after the core reset", what, value));
      expected_generation = 0;
      read_status(value);
      if ((value & 32'h403) != 0) fail($sformatf("%s: STATUS %08x after the core reset", what, value));
      if (value[ST_COMMIT_ABORTED] && !accepted) fail($sformatf("%s: COMMIT_ABORTED after a refused commit", what));

      // A completed commit clears COMMIT_ABORTED
      reg_write(REG_CONTROL, 32'h0, 2'b00);
      commit(2'b00);
      wait_status(32'hC03, 32'h0, 3000, {what, ": commit after the reset"});
    end else begin
      if (value == generation_before + 1) applied = 1;
      else if (value == generation_before) applied = 0;
      else begin
        fail($sformatf("%s: GENERATION %0d, expected %0d or %0d", what, value, generation_before, generation_before + 1));
        applied = 0;
      end
      expected_generation = value;
      note($sformatf("%s: commit %s", what, applied ? "applied" : "not applied"));
      expect_status(32'hC03, applied ? 32'h1 : 32'h0, {what, applied ? ": commit applied" : ": commit not applied"});
    end
    reg_read(REG_CONTROL, value);
    reg_read(REG_EPOCH_LENGTH, value);
    check_counters(what);

    // Back to a disabled engine
    if (applied) begin
      reg_write(REG_CONTROL, 32'h0, 2'b00);
      commit(2'b00);
      wait_status(32'h3, 32'h0, 3000, "disable after a step");
    end
  endtask

  task reset_final_decode();
    logic [31:0] heavy;
    logic [31:0] value;
    heavy = random_key();
    enable_engine(MIN_EPOCH_LENGTH, 500);
    plan_add(heavy, 600);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    plan_add(heavy, 1400);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    wait_clk(3000);
    check_decode_done("decode after the resets");
    check_counters("end of resets");
  endtask

  // Release rst_n at a falling clk edge and offer headers at the second and fourth edges after it
  task core_release_with_headers();
    @(negedge bus.clk);
    bus.rst_n = 1'b1;
    @(negedge bus.clk);
    bus.hdr_valid = 1'b1;
    bus.hdr_key = random_key();
    @(negedge bus.clk);
    bus.hdr_valid = 1'b0;
    @(negedge bus.clk);
    bus.hdr_valid = 1'b1;
    bus.hdr_key = random_key();
    @(negedge bus.clk);
    bus.hdr_valid = 1'b0;
    core_reset_active = 1'b0;
    report_check_on = 1'b1;
    core_state_reset();
    headers_expected_dropped = 1;
  endtask

  // A key that shares the bucket of the target in one row only and no bucket of the others
  function logic [31:0] row_partner(input logic [31:0] target, input int row, input logic [31:0] others[$]);
    forever begin
      logic [31:0] key;
      bit fits;
      key = random_key();
      fits = model.index_of(key, row) == model.index_of(target, row);
      for (int r = 0; r < rows && fits; r++) begin
        if (r != row && model.index_of(key, r) == model.index_of(target, r)) fits = 0;
        foreach (others[k]) begin
          if (model.index_of(key, r) == model.index_of(others[k], r)) fits = 0;
        end
      end
      if (fits) return key;
    end
  endfunction

  // Decodes under new hashing: a small fall below the threshold and a CLEAR with traffic
  task test_decode();
    logic [31:0] target;
    logic [31:0] partners[8];
    logic [31:0] heavy[$];
    logic [31:0] used[$];
    logic [31:0] stale;
    int half;
    watchdog_cycles = 500000;
    start_run();

    // Commit the complement of every reset mask and new mix keys while disabled
    for (int r = 0; r < rows; r++) begin
      reg_write(8'(REG_HASH_MASK + 2 * r), ~default_mask(r, 0), 2'b00);
      reg_write(8'(REG_HASH_MASK + 2 * r + 1), ~default_mask(r, 1), 2'b00);
    end
    reg_write(REG_MIX_KEY0, $urandom, 2'b00);
    reg_write(REG_MIX_KEY1, $urandom, 2'b00);
    enable_engine(MIN_EPOCH_LENGTH, 500);

    // Pick a target, one partner per row, heavy keys and a stale key, all apart
    target = random_key();
    for (int r = 0; r < rows; r++) begin
      partners[r] = row_partner(target, r, used);
      used.push_back(partners[r]);
    end
    used.push_back(target);
    while (heavy.size() < 8) begin
      logic [31:0] key;
      key = random_key();
      if (model.disjoint(key, used)) begin
        heavy.push_back(key);
        used.push_back(key);
      end
    end
    do stale = random_key(); while (!model.disjoint(stale, used));

    // Epoch 0 warm-up: the target and the partners of the upper rows at 1000
    half = rows / 2;
    plan_add(target, 1000);
    for (int r = half; r < rows; r++) plan_add(partners[r], 1000);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Epoch 1: the target falls by 10, the lower partners rise and the upper ones stop, so the
    // target is listed in every row and its change of -10 stays below the threshold
    plan_add(target, 990);
    for (int r = 0; r < half; r++) plan_add(partners[r], 1000);
    foreach (heavy[i]) plan_add(heavy[i], 700);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    foreach (last_record.reports[i]) begin
      if (last_record.reports[i][31:0] == target) fail("bench: the change of the target reaches the threshold");
    end
    if (last_record.reports.size() < heavy.size() + rows) fail("bench: rises and falls not all expected");

    // Epoch 2: the stale key before a CLEAR while enabled, then no more of it
    plan_add(stale, 3000);
    plan_shuffle();
    plan_send(epoch_start_clk + 8000, KIND_COUNTED);
    wait_until_clk(epoch_start_clk + 20000);
    check_decode_done("decode under the complemented masks");
    reg_write(REG_CONTROL, 32'h3, 2'b00);
    commit(2'b00);
    wait_status(32'h13, 32'h11, 5000, "clear with traffic");
    epoch_start_clk = last_address_clk;
    model.sweep();
    closes_since_sweep = 0;
    last_record = null;
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    if (last_record != null) fail("bench: close after clear decoded");

    // Epoch 3: the stale key comes back at the rate it had before the CLEAR, a rise from 0
    plan_add(stale, 3000);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    begin
      bit found;
      found = 0;
      if (last_record != null) foreach (last_record.reports[i]) if (last_record.reports[i][31:0] == stale) found = 1;
      if (!found) fail("bench: rise of the stale key not expected");
    end

    // Epoch 4 carries the last decode
    plan_add(stale, 100);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);
    wait_clk(3000);
    check_decode_done("decode after the clear");
    expect_status(32'h7EF, 32'h001, "after the clear");
    check_counters("after the clear");
    stale_count_phase();
    passed_entry_phase();
  endtask

  // Decode margin of the stale-count run
  // The last decode ends this many cycles after its last enumeration step at most, counted from
  // the EPOCH read that saw its close. The scan takes a slot of two cycles for each of its 256 words
  // and for each header sent in the decode epoch, the list writer holds it one cycle on each heavy
  // bucket of every row, the unmix and query pipeline takes 64 cycles, and the mirror's age and one
  // STATUS read take 30 ring_clk cycles (300 ns). At six rows and 833 ps this is
  // (256 + 600) x 2 + 144 + 64 + 361 = 2,281 cycles, at eight rows and 1000 ps
  // (256 + 1,120) x 2 + 256 + 64 + 300 = 3,372.
  localparam int SCAN_SLOTS = 256;
  localparam int QUERY_PIPELINE_CYCLES = 64;
  localparam int STATUS_LAG_PS = 300000;
  localparam int PARTNER_HEADERS = 5;

  function int status_lag_cycles();
    int period_ps;
    period_ps = int'(2000.0 * bus.clk_half_ns);
    return (STATUS_LAG_PS + period_ps - 1) / period_ps;
  endfunction

  function longint decode_margin(input int headers, input int heavy_buckets);
    return 2 * (SCAN_SLOTS + headers) + heavy_buckets + QUERY_PIPELINE_CYCLES + status_lag_cycles();
  endfunction

  // Epoch length of the stale-count run
  // The epoch that carries the last decode must also hold its bound, which starts up to 300 ns
  // after the close. Its length is the model's step count for the targets' lists plus the margin
  // and that lag, rounded up to 4,096 cycles and never below the register's minimum.
  localparam int EPOCH_GRAIN = 4096;

  function int unsigned stale_epoch_length(input longint steps, input longint margin);
    longint length;
    length = (steps + margin + status_lag_cycles() + EPOCH_GRAIN - 1) / EPOCH_GRAIN * EPOCH_GRAIN;
    return length < MIN_EPOCH_LENGTH ? MIN_EPOCH_LENGTH : 32'(length);
  endfunction

  // Counts written before a CLEAR must not survive its sweep in any row or lane. One target for
  // each row and lane has its bucket to itself in that row and shares its bucket with a partner
  // in every other row, so that row alone holds the target's minimum and a stale count in it
  // changes the report.
  task stale_count_phase();
    logic [31:0] targets[$];
    logic [31:0] partners[$];
    logic [9:0] lists[8][$];
    logic [31:0] candidates[$];
    longint steps;
    longint margin;
    int unsigned length;
    note("stale counts after a clear");

    // Pick the targets, then the partners apart from every other key
    for (int r = 0; r < rows; r++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] key;
        do key = random_key(); while (model.index_of(key, r) % 4 != lane || !model.disjoint(key, targets));
        targets.push_back(key);
      end
    end
    foreach (targets[t]) begin
      for (int r = 0; r < rows; r++) begin
        logic [31:0] others[$];
        if (r == t / 4) continue;
        others = partners;
        foreach (targets[u]) if (u != t) others.push_back(targets[u]);
        partners.push_back(row_partner(targets[t], r, others));
      end
    end

    // Size the margin and the epoch from the targets' lists and the decode epoch's headers
    foreach (targets[t]) begin
      for (int r = 0; r < rows; r++) lists[r].push_back(model.index_of(targets[t], r));
    end
    for (int r = 0; r < rows; r++) begin
      lists[r].sort();
      while (lists[r].size() > LIST_ENTRIES) void'(lists[r].pop_back());
    end
    model.enumerate(lists, candidates, steps);
    margin = decode_margin(partners.size() * PARTNER_HEADERS, targets.size() * rows);
    length = stale_epoch_length(steps, margin);
    note($sformatf("stale-count decode of %0d steps expected, margin %0d cycles, epoch length %0d",
                   steps, margin, length));

    // Count the targets in the open epoch, then CLEAR with a new threshold and the longer epoch
    reg_write(REG_THRESHOLD, 40, 2'b00);
    reg_write(REG_EPOCH_LENGTH, length, 2'b00);
    foreach (targets[t]) plan_add(targets[t], 150);
    plan_shuffle();
    plan_send(epoch_start_clk + 24000, KIND_COUNTED);
    reg_write(REG_CONTROL, 32'h3, 2'b00);
    commit(2'b00);
    wait_status(32'h13, 32'h11, 5000, "clear after the targets");
    epoch_start_clk = last_address_clk;
    model.sweep();
    closes_since_sweep = 0;
    last_record = null;
    pending_threshold = 40;
    epoch_length = length;
    pending_epoch_length = length;

    // The partners alone, then the targets rise by 100 over them
    foreach (partners[p]) plan_add(partners[p], PARTNER_HEADERS);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    foreach (partners[p]) plan_add(partners[p], PARTNER_HEADERS);
    foreach (targets[t]) plan_add(targets[t], 100);
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    foreach (targets[t]) begin
      bit found;
      found = 0;
      if (last_record != null) begin
        foreach (last_record.reports[i]) begin
          if (last_record.reports[i] == report_word(last_record.epoch, 100, targets[t])) found = 1;
        end
      end
      if (!found) fail($sformatf("bench: target %0d not expected as a rise of 100", t));
    end

    // Check the step count that sized the epoch
    if (last_record != null && last_record.steps != steps) begin
      fail($sformatf("bench: the stale-count decode takes %0d steps, %0d were expected", last_record.steps, steps));
    end

    // The next epoch carries the decode
    foreach (partners[p]) plan_add(partners[p], PARTNER_HEADERS);
    plan_shuffle();
    plan_send(epoch_start_clk + 4000, KIND_COUNTED);

    // Poll DECODING within the model's step count
    begin
      logic [31:0] value;
      longint limit;
      if (last_record == null) fail("bench: no decode expected after the stale-count clear");
      limit = epoch_start_clk + (last_record == null ? 0 : last_record.steps) + margin;
      forever begin
        read_status(value);
        if (!value[ST_DECODING] || last_address_clk > limit) break;
      end
      if (value[ST_DECODING] || last_address_clk > limit) begin
        fail($sformatf("decode after the stale-count clear: DECODING %0d at clk %0d, %0d cycles after the epoch start, bound %0d",
                       value[ST_DECODING], last_address_clk, last_address_clk - epoch_start_clk, limit - epoch_start_clk));
      end else begin
        note($sformatf("decode after the stale-count clear ended within %0d cycles, bound %0d",
                       last_address_clk - epoch_start_clk, limit - epoch_start_clk));
      end
    end
    check_decode_done("decode after the stale-count clear");
    expect_status(32'h7EF, 32'h001, "end of decode");
    check_counters("end of decode");
  endtask

  // A key that a row reaches only through an entry that the search has already left
  // Row 4 lists 16 buckets, so its lowest, bucket 0, stands in entry 15. The unlisted key's bucket
  // in row 4 has the top field of another listed entry and the four low fields of bucket 0, all 0,
  // and every other row lists its bucket. Once the first sub-key has narrowed row 4 away from
  // entry 15, no listed entry agrees with the key, so it must not become a candidate.
  localparam int PASSED_ROW = 4;
  localparam int PASSED_ENTRIES = 16;
  localparam int PASSED_COUNT = 50;

  task passed_entry_phase();
    logic [31:0] unlisted;
    logic [31:0] lowest;
    logic [31:0] keys[$];
    logic [31:0] used[$];
    logic [9:0] unlisted_bucket;
    logic [9:0] bucket;
    int heavy_buckets;
    note("a key that only a passed entry of row 4 agrees with");

    // Pick the unlisted key, then the key of bucket 0 in row 4
    do begin
      unlisted = random_key();
      unlisted_bucket = model.index_of(unlisted, PASSED_ROW);
    end while (unlisted_bucket[7:0] != 0 || unlisted_bucket[9:8] == 0);
    used.push_back(unlisted);
    do lowest = random_key(); while (model.index_of(lowest, PASSED_ROW) != 0 || !model.disjoint(lowest, used));
    keys.push_back(lowest);

    // List the unlisted key's bucket in every other row through a partner of its own
    for (int r = 0; r < rows; r++) begin
      if (r != PASSED_ROW) keys.push_back(row_partner(unlisted, r, keys));
    end

    // Fill row 4 to 16 buckets, the first with the unlisted key's top field
    foreach (keys[k]) used.push_back(keys[k]);
    while (keys.size() < PASSED_ENTRIES) begin
      logic [31:0] key;
      key = random_key();
      bucket = model.index_of(key, PASSED_ROW);
      if (keys.size() == rows && bucket[9:8] != unlisted_bucket[9:8]) continue;
      if (!model.disjoint(key, used)) continue;
      keys.push_back(key);
      used.push_back(key);
    end
    note($sformatf("key %08x unlisted in row %0d at bucket %03x, %0d keys listed", unlisted, PASSED_ROW,
                   unlisted_bucket, keys.size()));

    // Let the decode after the stale-count decode start, then CLEAR, which drops it
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    reg_write(REG_EPOCH_LENGTH, MIN_EPOCH_LENGTH, 2'b00);
    reg_write(REG_CONTROL, 32'h3, 2'b00);
    commit(2'b00);
    if (last_record != null) last_record.partial_ok = 1'b1;
    wait_status(32'h13, 32'h11, 5000, "clear before the unlisted key");
    epoch_start_clk = last_address_clk;
    model.sweep();
    closes_since_sweep = 0;
    last_record = null;
    epoch_length = MIN_EPOCH_LENGTH;
    pending_epoch_length = MIN_EPOCH_LENGTH;
    check_reports_drained("clear before the unlisted key");

    // An empty epoch, then the keys rise over it
    run_epoch(KIND_COUNTED);
    wait_close(4000);
    foreach (keys[k]) plan_add(keys[k], PASSED_COUNT);
    run_epoch(KIND_COUNTED);
    wait_close(4000);

    // Check that the lists are the ones described above
    if (last_record == null) begin
      fail("bench: no decode of the unlisted key's lists");
    end else begin
      if (last_record.listed[PASSED_ROW].size() != PASSED_ENTRIES || last_record.listed[PASSED_ROW][0] != 0) begin
        fail($sformatf("bench: row %0d lists %0d buckets from %03x, expected %0d from 000", PASSED_ROW,
                       last_record.listed[PASSED_ROW].size(), last_record.listed[PASSED_ROW][0], PASSED_ENTRIES));
      end
      for (int r = 0; r < rows; r++) begin
        logic [9:0] list[$];
        bit listed;
        list = last_record.listed[r];
        listed = 0;
        foreach (list[e]) if (list[e] == model.index_of(unlisted, r)) listed = 1;
        if (listed != (r != PASSED_ROW)) fail($sformatf("bench: the unlisted key's bucket is listed %0d in row %0d", listed, r));
      end
      note($sformatf("unlisted key's decode: %0d steps, %0d candidates", last_record.steps, last_record.candidates));
    end

    // Wait for the decode within its steps and margin
    heavy_buckets = 0;
    if (last_record != null) foreach (last_record.list_count[r]) heavy_buckets += last_record.list_count[r];
    repeat (MIRROR_AGE_LIMIT + 1) @(negedge bus.ring_clk);
    wait_status(32'h0C, 32'h00, (last_record == null ? 0 : last_record.steps) + decode_margin(0, heavy_buckets),
                "decode of the unlisted key");
    check_decode_done("decode of the unlisted key");
    expect_status(32'h7EF, 32'h001, "end of the unlisted key");
    check_counters("end of the unlisted key");
  endtask

  // Two headers at consecutive clk edges
  task send_pair();
    @(negedge bus.clk);
    bus.hdr_valid = 1'b1;
    bus.hdr_key = random_key();
    @(negedge bus.clk);
    bus.hdr_key = random_key();
    @(negedge bus.clk);
    bus.hdr_valid = 1'b0;
    bus.hdr_key = $urandom;
  endtask

  // Stop at a negedge before an edge of the given parity, so that both slot phases are met
  task align_clk(input int parity);
    @(negedge bus.clk);
    if (bus.clk_cycle % 2 != parity) @(negedge bus.clk);
  endtask

  task spaced_headers(input int count, input int kind);
    for (int parity = 0; parity < 2; parity++) begin
      align_clk(parity);
      for (int i = 0; i < count; i++) send_header(random_key(), kind);
    end
  endtask

  // Let the flag reach the mirror, then judge it
  task expect_spacing(input bit expected, input string what);
    logic [31:0] value;
    repeat (12) @(negedge bus.ring_clk);
    note($sformatf("%s: HEADER_SPACING expected %0d", what, expected));
    expected_header_spacing = expected;
    header_spacing_settled = 1'b1;
    read_status(value);
  endtask

  // Commit CLEAR_FLAGS with ENABLE unchanged
  task clear_flags_commit(input string what);
    reg_write(REG_CONTROL, staging[REG_CONTROL] | 32'h4, 2'b00);
    commit(2'b00);
    expectations_clear_flags();
    expect_spacing(1'b0, what);
  endtask

  // Back-to-back headers in every engine state, at the clearing cycle and at the core reset edges
  localparam logic [31:0] SPACING_EPOCH_LENGTH = 32'd4000000;

  // Spacing run's margins
  // The headers of an init sweep wait 10 clk cycles beyond the latest copy, and the stepped pair starts at
  // the edge before the status byte is sampled.
  localparam int SWEEP_ENTRY_MARGIN = 10;
  localparam int CLEAR_FIRST_OFFSET = 0;
  localparam int CLEAR_LAST_OFFSET = 50;

  task test_spacing();
    logic [31:0] value;
    bit outcome[$];
    int switches;
    int switch_offset;
    bit hold_valid;
    watchdog_cycles = 200000;
    start_run();

    // Disabled
    note("headers one idle cycle apart and back to back, engine disabled");
    spaced_headers(100, KIND_DROPPED);
    expect_spacing(1'b0, "spaced headers while disabled");
    check_counters("spaced headers while disabled");
    for (int parity = 0; parity < 2; parity++) begin
      align_clk(parity);
      send_pair();
      expect_spacing(1'b1, $sformatf("pair at parity %0d while disabled", parity));
      clear_flags_commit($sformatf("CLEAR_FLAGS after the pair at parity %0d while disabled", parity));
      wait_status(32'h3, 32'h0, 3000, "sweep of the clearing commit");
    end

    // Init sweep started by a commit while disabled
    note("headers one idle cycle apart and back to back, init sweep");

    // Rounds 0 and 1 send a pair at each parity, round 2 spaced headers
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_CONTROL, 32'h0, 2'b00);
      fork
        commit(2'b00);
        begin
          // Send the headers once the sweep has surely started, and read STATUS once the mirror is newer than them
          wait_commit_byte(STATUS_BYTE_INDEX);
          wait_clk(COMMIT_COPY_LAST + SWEEP_ENTRY_MARGIN);
          header_spacing_settled = 1'b0;
          if (round < 2) begin
            align_clk(round);
            send_pair();
          end else begin
            for (int i = 0; i < 50; i++) send_header(random_key(), KIND_DROPPED);
          end
          repeat (MIRROR_AGE_LIMIT + 1) @(negedge bus.ring_clk);
          read_status(value);
          if (!value[ST_SWEEPING]) fail($sformatf("STATUS %08x after the headers, expected an init sweep", value));
        end
      join
      if (round < 2) begin
        expect_spacing(1'b1, $sformatf("pair at parity %0d during an init sweep", round));
        wait_status(32'h3, 32'h0, 3000, "end of the init sweep");
        clear_flags_commit($sformatf("CLEAR_FLAGS after the pair at parity %0d during a sweep", round));
      end else begin
        expect_spacing(1'b0, "spaced headers during an init sweep");
        check_counters("spaced headers during an init sweep");
      end
      wait_status(32'h3, 32'h0, 3000, "end of the init sweep");
    end

    // Enabled
    note("headers one idle cycle apart and back to back, engine enabled");
    enable_engine(SPACING_EPOCH_LENGTH, COUNT_MAX);
    spaced_headers(100, KIND_COUNTED);
    expect_spacing(1'b0, "spaced headers while enabled");
    check_counters("spaced headers while enabled");
    for (int parity = 0; parity < 2; parity++) begin
      align_clk(parity);
      send_pair();
      expect_spacing(1'b1, $sformatf("pair at parity %0d while enabled", parity));
      clear_flags_commit($sformatf("CLEAR_FLAGS after the pair at parity %0d while enabled", parity));
    end

    // Headers on every edge through the whole clearing commit
    note("hdr_valid high through a CLEAR_FLAGS commit");
    reg_write(REG_CONTROL, 32'h5, 2'b00);
    hold_valid = 1'b1;
    fork
      begin
        commit(2'b00);
        hold_valid = 1'b0;
      end
      begin
        @(frame_started);
        @(negedge bus.clk);
        bus.hdr_valid = 1'b1;
        while (hold_valid) begin
          @(negedge bus.clk);
          bus.hdr_key = random_key();
        end
        bus.hdr_valid = 1'b0;
      end
    join
    expect_spacing(1'b1, "hdr_valid high through CLEAR_FLAGS");

    // One pair stepped across the clearing cycle
    // The clearing cycle is not visible at the ports, so the bench asks for one step from cleared to set,
    // with each side seen; the pair of the first set step meets the clearing cycle.
    note($sformatf("pair stepped from %0d to %0d clk cycles after the edge before the COMMIT frame's status byte",
                   CLEAR_FIRST_OFFSET, CLEAR_LAST_OFFSET));
    for (int offset = CLEAR_FIRST_OFFSET; offset <= CLEAR_LAST_OFFSET; offset++) begin
      reg_write(REG_CONTROL, 32'h5, 2'b00);
      fork
        commit(2'b00);
        begin
          wait_commit_byte(STATUS_BYTE_INDEX - 1);
          wait_clk(offset);
          send_pair();
        end
      join
      header_spacing_settled = 1'b0;
      read_status(value);
      outcome.push_back(value[ST_HEADER_SPACING]);
    end
    switches = 0;
    switch_offset = -1;
    for (int i = 1; i < outcome.size(); i++) begin
      if (outcome[i] != outcome[i - 1]) begin
        switches++;
        switch_offset = CLEAR_FIRST_OFFSET + i;
      end
    end
    if (outcome[0] != 1'b0 || outcome[outcome.size() - 1] != 1'b1 || switches != 1) begin
      string pattern;
      pattern = "";
      foreach (outcome[i]) pattern = {pattern, outcome[i] ? "1" : "0"};
      fail($sformatf("HEADER_SPACING after CLEAR_FLAGS by pair offset %0d to %0d: %s, expected 0s then 1s",
                     CLEAR_FIRST_OFFSET, CLEAR_LAST_OFFSET, pattern));
    end else begin
      note($sformatf("pair cleared up to offset %0d and kept from offset %0d, %0d steps cleared and %0d set",
                     switch_offset - 1, switch_offset, switch_offset - CLEAR_FIRST_OFFSET,
                     CLEAR_LAST_OFFSET - switch_offset + 1));
    end
    expected_header_spacing = outcome[outcome.size() - 1];
    header_spacing_settled = 1'b1;

    // Counters and flags exact again after a clean clear
    clear_flags_commit("CLEAR_FLAGS with no header");
    spaced_headers(100, KIND_COUNTED);
    expect_spacing(1'b0, "spaced headers after the clear");
    check_counters("spaced headers after the clear");

    // Flag set before a core reset, headers on every edge through it to the fourth edge after release
    note("hdr_valid high across a core reset up to the first edge out of reset");
    send_pair();
    expect_spacing(1'b1, "pair before the core reset");
    @(negedge bus.clk);
    bus.hdr_valid = 1'b1;
    wait_clk(3);
    bus.rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = bus.clk_cycle;
    report_check_on = 1'b0;
    #120;
    @(negedge bus.clk);
    bus.rst_n = 1'b1;
    repeat (4) @(negedge bus.clk);
    bus.hdr_valid = 1'b0;
    core_reset_active = 1'b0;
    report_check_on = 1'b1;
    core_state_reset();
    headers_expected_dropped = 1;
    wait_reset_sweep(32'h403, 32'h0, "after the core reset with hdr_valid high");
    expect_spacing(1'b0, "hdr_valid high up to the fourth edge after the reset");
    check_counters("hdr_valid high up to the fourth edge after the reset");

    // Headers at the fourth and fifth edges after release
    note("pair at the first two edges out of reset");
    @(negedge bus.clk);
    bus.rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = bus.clk_cycle;
    report_check_on = 1'b0;
    #120;
    @(negedge bus.clk);
    bus.rst_n = 1'b1;
    repeat (3) @(negedge bus.clk);
    bus.hdr_valid = 1'b1;
    bus.hdr_key = random_key();
    @(negedge bus.clk);
    bus.hdr_key = random_key();
    @(negedge bus.clk);
    bus.hdr_valid = 1'b0;
    core_reset_active = 1'b0;
    report_check_on = 1'b1;
    core_state_reset();
    header_spacing_settled = 1'b0;
    wait_reset_sweep(32'h403, 32'h0, "after the core reset with a pair");
    expect_spacing(1'b1, "pair at the fourth and fifth edges after the reset");
    clear_flags_commit("CLEAR_FLAGS after the reset");
    check_counters("end of spacing");
  endtask
