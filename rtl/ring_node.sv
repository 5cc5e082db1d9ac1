// Configuration ring node

module ring_node
  import sketch_pkg::*;
#(
  parameter int ROWS = 6
) (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic staging_reset,

  // Ring ports
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // Staging registers
  output logic [2:0] staging_control,
  output logic [31:0] staging_epoch_length,
  output logic [19:0] staging_threshold,
  output logic [31:0] staging_mix_key0,
  output logic [31:0] staging_mix_key1,
  output logic [ROWS-1:0][1:0][31:0] staging_hash_mask,

  // Commit handshake, ring side
  output logic commit_request,
  input  logic commit_acknowledge,
  input  logic core_in_reset,

  // Status mirror load
  input  logic status_load,
  input  sketch_pkg::status_t status_data
);

  // Input port register
  logic input_valid;
  logic [7:0] input_data;

  // Frame tracking
  logic previous_valid;
  logic armed;
  logic frame_start;
  logic [2:0] byte_count;
  logic [2:0] position;

  // Frame state
  logic owned;
  logic [1:0] operation;
  logic [7:0] address;
  logic [31:0] write_data;
  logic [31:0] holding;

  // Commit state
  logic commit_release;
  logic commit_pending;
  logic commit_complete;
  logic commit_abort;
  logic commit_aborted;

  // Status mirror
  sketch_pkg::status_t mirror;

  // Address decode
  logic is_control;
  logic is_epoch_length;
  logic is_threshold;
  logic is_mix_key0;
  logic is_mix_key1;
  logic is_hash_mask;
  logic is_commit;
  logic is_status;
  logic is_staging;
  logic is_configuration;
  logic [2:0] mask_row;
  logic mask_select;

  // Owner decisions
  logic frame_error;
  logic frame_refused;
  logic write_now;
  logic [31:0] read_value;
  logic [7:0] output_byte;

  // Register the input port
  // The port flops take no reset, so that nothing stands between pin and flop. They sample the
  // pin during reset as well, and the framing below trusts no byte until valid has been low.
  always_ff @(posedge ring_clk) begin
    input_valid <= ring_in_valid;
    input_data <= ring_in_data;
  end

  // Track valid low and frame starts
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      previous_valid <= 1'b1;
      armed <= 1'b0;
    end else begin
      previous_valid <= input_valid;
      armed <= armed | ~input_valid;
    end
  end

  assign frame_start = input_valid & ~previous_valid;
  assign position = frame_start ? 3'd0 : byte_count;

  // Count bytes of the frame
  // Position 7 stands for no frame or a byte past the status byte.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_count <= 3'd7;
    end else if (!input_valid) begin
      byte_count <= 3'd7;
    end else if (position != 3'd7) begin
      byte_count <= position + 3'd1;
    end
  end

  // Capture the header byte
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      owned <= 1'b0;
      operation <= RING_NOOP;
    end else if (input_valid && position == 3'd0) begin
      owned <= ~input_data[5] & (input_data[4:0] == 5'd0);
      operation <= input_data[7:6];
    end
  end

  // Decode the captured address
  assign mask_row = address[3:1];
  assign mask_select = address[0];
  assign is_control = address == REG_CONTROL;
  assign is_epoch_length = address == REG_EPOCH_LENGTH;
  assign is_threshold = address == REG_THRESHOLD;
  assign is_mix_key0 = address == REG_MIX_KEY0;
  assign is_mix_key1 = address == REG_MIX_KEY1;
  assign is_hash_mask = (address[7:4] == REG_HASH_MASK[7:4]) & (32'(mask_row) < ROWS);
  assign is_commit = address == REG_COMMIT;
  assign is_status = (address >= REG_STATUS) & (address <= REG_DECODES_SKIPPED);
  assign is_staging = is_control | is_epoch_length | is_threshold | is_mix_key0 | is_mix_key1 | is_hash_mask;
  assign is_configuration = address < REG_STATUS;

  // Select a register for reading
  always_comb begin
    read_value = 32'h0;
    if (input_data[7:4] == REG_HASH_MASK[7:4]) begin
      for (int r = 0; r < ROWS; r++) begin
        if (input_data[3:1] == 3'(r)) begin
          read_value = staging_hash_mask[r][input_data[0]];
        end
      end
    end else begin
      case (input_data)
        REG_CONTROL: read_value = {29'h0, staging_control};
        REG_EPOCH_LENGTH: read_value = staging_epoch_length;
        REG_THRESHOLD: read_value = {12'h0, staging_threshold};
        REG_MIX_KEY0: read_value = staging_mix_key0;
        REG_MIX_KEY1: read_value = staging_mix_key1;
        REG_COMMIT: read_value = {31'h0, commit_pending};
        REG_STATUS: begin
          read_value = {16'(ROWS), 6'h00, mirror.flags};
          read_value[STATUS_CORE_IN_RESET] = core_in_reset;
          read_value[STATUS_COMMIT_ABORTED] = commit_aborted;
          read_value[STATUS_HEADER_SPACING] = mirror.header_spacing;
        end
        REG_EPOCH: read_value = {21'h0, mirror.epoch};
        REG_HEADERS_APPLIED: read_value = mirror.headers_applied;
        REG_HEADERS_DROPPED: read_value = mirror.headers_dropped;
        REG_REPORTS_QUEUED: read_value = mirror.reports_queued;
        REG_REPORTS_DROPPED: read_value = mirror.reports_dropped;
        REG_LIST_DROPPED: read_value = mirror.list_dropped;
        REG_OVERRUNS: read_value = mirror.overruns;
        REG_CANDIDATES: read_value = {16'h0, mirror.candidates};
        REG_GENERATION: read_value = mirror.generation;
        REG_CLOSES_HELD: read_value = mirror.closes_held;
        REG_DECODES_SKIPPED: read_value = mirror.decodes_skipped;
        default: read_value = 32'h0;
      endcase
    end
  end

  // Capture the address and the read copy
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      address <= 8'h00;
      holding <= 32'h0;
    end else if (input_valid && position == 3'd1 && owned) begin
      address <= input_data;
      holding <= read_value;
    end
  end

  // Collect write data bytes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      write_data <= 32'h0;
    end else if (input_valid && owned && operation == RING_WRITE) begin
      case (position)
        3'd2: write_data[7:0] <= input_data;
        3'd3: write_data[15:8] <= input_data;
        3'd4: write_data[23:16] <= input_data;
        3'd5: write_data[31:24] <= input_data;
        default: write_data <= write_data;
      endcase
    end
  end

  // Judge the frame at its status byte
  always_comb begin
    frame_error = 1'b0;
    frame_refused = 1'b0;
    case (operation)
      RING_READ: begin
        frame_error = ~(is_staging | is_commit | is_status);
      end
      RING_WRITE: begin
        frame_error = ~(is_staging | is_commit) | (is_epoch_length & (write_data < EPOCH_LENGTH_MINIMUM));
        frame_refused = (is_configuration & commit_pending) | (is_commit & core_in_reset);
      end
      RING_RESERVED: begin
        frame_error = 1'b1;
      end
      default: begin
        frame_error = 1'b0;
      end
    endcase
  end

  assign write_now = input_valid & (position == 3'd6) & owned & (operation == RING_WRITE) & ~frame_error & ~frame_refused;

  // Write the staging registers
  always_ff @(posedge ring_clk) begin
    if (staging_reset) begin
      staging_control <= 3'b000;
      staging_epoch_length <= EPOCH_LENGTH_DEFAULT;
      staging_threshold <= THRESHOLD_DEFAULT;
      staging_mix_key0 <= MIX_KEY0_DEFAULT;
      staging_mix_key1 <= MIX_KEY1_DEFAULT;
    end else if (write_now) begin
      if (is_control) begin
        staging_control <= write_data[2:0];
      end
      if (is_epoch_length) begin
        staging_epoch_length <= write_data;
      end
      if (is_threshold) begin
        staging_threshold <= write_data[19:0];
      end
      if (is_mix_key0) begin
        staging_mix_key0 <= write_data;
      end
      if (is_mix_key1) begin
        staging_mix_key1 <= write_data;
      end
    end else if (commit_complete) begin
      staging_control[CONTROL_CLEAR] <= 1'b0;
      staging_control[CONTROL_CLEAR_FLAGS] <= 1'b0;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_mask
    localparam logic [63:0] DEFAULT_PAIR = hash_mask_default(r);
    for (genvar b = 0; b < 2; b++) begin : g_select
      always_ff @(posedge ring_clk) begin
        if (staging_reset) begin
          staging_hash_mask[r][b] <= DEFAULT_PAIR[32*b+:32];
        end else if (write_now && is_hash_mask && mask_row == 3'(r) && mask_select == 1'(b)) begin
          staging_hash_mask[r][b] <= write_data;
        end
      end
    end
  end

  // Run the ring side of the commit
  // A core reset ends the handshake, because the core side is held in reset meanwhile. The
  // commit still completes if its acknowledge was already seen, and is aborted otherwise.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_in_reset) begin
      commit_request <= 1'b0;
      commit_release <= 1'b0;
    end else if (write_now && is_commit) begin
      commit_request <= 1'b1;
    end else if (commit_request && commit_acknowledge) begin
      commit_request <= 1'b0;
      commit_release <= 1'b1;
    end else if (commit_complete) begin
      commit_release <= 1'b0;
    end
  end

  assign commit_pending = commit_request | commit_release;
  assign commit_complete = commit_release & (~commit_acknowledge | core_in_reset);
  assign commit_abort = commit_request & core_in_reset;

  // Flag an aborted commit
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_aborted <= 1'b0;
    end else if (commit_abort) begin
      commit_aborted <= 1'b1;
    end else if (commit_complete) begin
      commit_aborted <= 1'b0;
    end
  end

  // Load the status mirror
  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_in_reset) begin
      mirror <= '0;
    end else if (status_load) begin
      mirror <= status_data;
    end
  end

  // Form the outgoing byte
  always_comb begin
    output_byte = input_data;
    if (position == 3'd0 && !input_data[5]) begin
      if (input_data[4:0] == 5'd0) begin
        output_byte[5] = 1'b1;
      end else begin
        output_byte[4:0] = input_data[4:0] - 5'd1;
      end
    end else if (owned && operation == RING_READ && position == 3'd2) begin
      output_byte = holding[7:0];
    end else if (owned && operation == RING_READ && position == 3'd3) begin
      output_byte = holding[15:8];
    end else if (owned && operation == RING_READ && position == 3'd4) begin
      output_byte = holding[23:16];
    end else if (owned && operation == RING_READ && position == 3'd5) begin
      output_byte = holding[31:24];
    end else if (owned && position == 3'd6) begin
      output_byte = input_data | {6'h00, frame_refused, frame_error};
    end
  end

  // Register the output port
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= input_valid & armed;
      ring_out_data <= output_byte;
    end
  end

endmodule
