// Header port and slot aligner

module header_input
  import sketch_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hdr_valid,
  input  logic [31:0] hdr_key,
  input  logic        accept_headers,
  input  logic        maint_valid,
  input  logic [1:0]  maint_op,
  input  logic [7:0]  maint_word,
  input  logic [31:0] maint_key,
  output logic        maint_grant,
  output logic        header_applied,
  output logic        header_dropped,
  output logic        op_valid,
  output logic [1:0]  op_type,
  output logic [31:0] op_key,
  output logic        slot_phase,
  output logic        header_spacing
);

  logic        port_valid;
  logic [31:0] port_key;
  logic        reset_delayed;
  logic        arrived;
  logic        arrived_before;
  logic        held_valid;
  logic [31:0] held_key;
  logic        header;
  logic [31:0] header_key;
  logic        take_header;
  logic        take_maint;
  logic [31:0] maint_operand;

  // Port registers with nothing ahead of them
  always_ff @(posedge clk) begin
    port_valid <= hdr_valid;
    port_key <= hdr_key;
    reset_delayed <= reset;
  end

  // Ignore a header captured while the reset was still asserted
  assign arrived = port_valid & ~reset_delayed;

  // Header spacing
  // A header needs an idle cycle after it. Two arrivals in a row break the rule, whatever the
  // state of the engine; arrived is already low for a pin sampled while the core was in reset.
  always_ff @(posedge clk) begin
    arrived_before <= arrived;
  end

  assign header_spacing = arrived & arrived_before;

  // Slot phase, 0 in the read cycle of the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 1'b0;
    end
    else begin
      slot_phase <= ~slot_phase;
    end
  end

  // Hold a header that arrives in phase A for one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end
    else begin
      held_valid <= arrived & ~slot_phase;
    end
  end

  always_ff @(posedge clk) begin
    held_key <= port_key;
  end

  // Select the operation for the next slot in phase B
  assign header = held_valid | arrived;
  assign header_key = held_valid ? held_key : port_key;
  assign take_header = header & accept_headers;
  assign take_maint = ~take_header & maint_valid;
  assign maint_operand = ((maint_op == OP_SCAN) | (maint_op == OP_CLEAR)) ? {24'd0, maint_word} : maint_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      maint_grant <= 1'b0;
      header_applied <= 1'b0;
      header_dropped <= 1'b0;
    end
    else begin
      op_valid <= slot_phase & (take_header | take_maint);
      maint_grant <= slot_phase & take_maint;
      header_applied <= slot_phase & take_header;
      header_dropped <= slot_phase & header & ~accept_headers;
    end
  end

  always_ff @(posedge clk) begin
    op_type <= take_header ? OP_UPDATE : maint_op;
    op_key <= take_header ? header_key : maint_operand;
  end

endmodule
