// Configuration and status crossings

module config_sync
  import sketch_pkg::*;
#(
  parameter int ROWS = 6
) (
  input  logic clk,
  input  logic core_reset,
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic scan_en,

  // Ring side
  input  logic commit_request,
  output logic commit_acknowledge_ring,
  output logic core_in_reset_ring,
  output logic staging_reset,
  output logic status_load,
  output sketch_pkg::status_t status_data,

  // Staging registers, stable while a commit is pending
  input  logic [2:0] staging_control,
  input  logic [31:0] staging_epoch_length,
  input  logic [19:0] staging_threshold,
  input  logic [31:0] staging_mix_key0,
  input  logic [31:0] staging_mix_key1,
  input  logic [ROWS-1:0][1:0][31:0] staging_hash_mask,

  // Core side
  input  logic keys_writable,
  input  sketch_pkg::status_t status,
  output logic commit,
  output logic commit_keys_loaded,
  output logic keys_differ,
  output logic [2:0] control,
  output logic [31:0] epoch_length,
  output logic [19:0] threshold,
  output logic [31:0] mix_key0,
  output logic [31:0] mix_key1,
  output logic [ROWS-1:0][1:0][31:0] hash_mask
);

  logic ring_in_reset_core;
  logic core_held_ring;
  logic ring_held_core;
  logic core_side_reset;
  logic ring_side_reset;
  logic status_core_reset;

  logic commit_request_core;
  logic commit_acknowledge;
  logic load;
  logic key_load;
  logic general_enable;
  logic key_enable;
  logic general_clk;
  logic key_clk;
  logic staging_keys_differ;

  logic status_request;
  logic status_acknowledge_core;
  logic status_request_ring;
  logic status_acknowledge;

  // Cross the resets
  // Each copy also reads as in reset while its own domain is in reset, so it tells whether that
  // side of the handshakes is held.
  sync_cell #(
    .STAGES(3),
    .RESET_VALUE(1'b1)
  ) u_ring_reset_core (
    .clk(clk),
    .reset(core_reset),
    .data_in(ring_reset),
    .data_out(ring_in_reset_core)
  );

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_core_reset_ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(core_reset),
    .data_out(core_in_reset_ring)
  );

  // Return each held state to the other side
  // These two chains have no reset, because they must follow the other side while their own
  // domain is in reset. A ring reset clears the staging registers only once the core side is
  // held and can no longer copy them, and a core reset clears the status snapshot only once
  // the ring side can no longer load it, so neither transfer is torn at any clock ratio.
  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_core_held_ring (
    .clk(ring_clk),
    .reset(1'b0),
    .data_in(ring_in_reset_core),
    .data_out(core_held_ring)
  );

  sync_cell #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_ring_held_core (
    .clk(clk),
    .reset(1'b0),
    .data_in(core_in_reset_ring),
    .data_out(ring_held_core)
  );

  assign core_side_reset = core_reset | ring_in_reset_core;
  assign ring_side_reset = ring_reset | core_in_reset_ring;
  assign staging_reset = ring_reset & core_held_ring;
  assign status_core_reset = ring_held_core;

  // Synchronize the commit request
  sync_cell #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_commit_request (
    .clk(clk),
    .reset(core_side_reset),
    .data_in(commit_request),
    .data_out(commit_request_core)
  );

  // Acknowledge one cycle after the request rises
  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_core;
    end
  end

  // Take the staging copy in the rising cycle
  assign load = commit_request_core & ~commit_acknowledge & ~ring_in_reset_core;
  assign key_load = load & keys_writable;

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_commit_acknowledge (
    .clk(ring_clk),
    .reset(ring_side_reset),
    .data_in(commit_acknowledge),
    .data_out(commit_acknowledge_ring)
  );

  // Gate the shadow clocks
  assign general_enable = load | core_reset;
  assign key_enable = key_load | core_reset;

  clock_gate u_general_gate (
    .clk(clk),
    .enable(general_enable),
    .test_enable(scan_en),
    .gated_clk(general_clk)
  );

  clock_gate u_key_gate (
    .clk(clk),
    .enable(key_enable),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  // Copy control, threshold and epoch length
  always_ff @(posedge general_clk) begin
    if (core_reset) begin
      control <= 3'b000;
      epoch_length <= EPOCH_LENGTH_DEFAULT;
      threshold <= THRESHOLD_DEFAULT;
    end else begin
      control <= staging_control;
      epoch_length <= staging_epoch_length;
      threshold <= staging_threshold;
    end
  end

  // Copy mix keys and hash masks
  always_ff @(posedge key_clk) begin
    if (core_reset) begin
      mix_key0 <= MIX_KEY0_DEFAULT;
      mix_key1 <= MIX_KEY1_DEFAULT;
    end else begin
      mix_key0 <= staging_mix_key0;
      mix_key1 <= staging_mix_key1;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_mask
    localparam logic [63:0] DEFAULT_PAIR = hash_mask_default(r);
    always_ff @(posedge key_clk) begin
      if (core_reset) begin
        hash_mask[r] <= DEFAULT_PAIR;
      end else begin
        hash_mask[r] <= staging_hash_mask[r];
      end
    end
  end

  // Compare keys and masks with the staging copy
  assign staging_keys_differ = (staging_mix_key0 != mix_key0) | (staging_mix_key1 != mix_key1) | (staging_hash_mask != hash_mask);

  // Report the commit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit <= 1'b0;
      commit_keys_loaded <= 1'b0;
      keys_differ <= 1'b0;
    end else begin
      commit <= load;
      if (load) begin
        commit_keys_loaded <= keys_writable;
        keys_differ <= staging_keys_differ;
      end
    end
  end

  // Capture a snapshot and request its transfer
  always_ff @(posedge clk) begin
    if (status_core_reset) begin
      status_request <= 1'b0;
      status_data <= '0;
    end else if (!status_request && !status_acknowledge_core) begin
      status_request <= 1'b1;
      status_data <= status;
    end else if (status_request && status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  sync_cell #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_status_acknowledge (
    .clk(clk),
    .reset(status_core_reset),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_core)
  );

  // Receive the snapshot on the ring side
  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_status_request (
    .clk(ring_clk),
    .reset(ring_side_reset),
    .data_in(status_request),
    .data_out(status_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ring;
    end
  end

  assign status_load = status_request_ring & ~status_acknowledge & ~core_in_reset_ring;

endmodule
