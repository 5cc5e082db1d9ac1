// Sketch engine constants

package sketch_pkg;

  // Counts and operations
  localparam int unsigned COUNT_BITS = 20;

  typedef logic [1:0] op_t;

  localparam op_t OP_UPDATE = 2'd0;
  localparam op_t OP_SCAN = 2'd1;
  localparam op_t OP_QUERY = 2'd2;
  localparam op_t OP_CLEAR = 2'd3;

  // Ring frame operations
  localparam logic [1:0] RING_NOOP = 2'b00;
  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [1:0] RING_RESERVED = 2'b11;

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
  localparam int unsigned CONTROL_ENABLE = 0;
  localparam int unsigned CONTROL_CLEAR = 1;
  localparam int unsigned CONTROL_CLEAR_FLAGS = 2;

  // STATUS bits
  localparam int unsigned STATUS_ENABLED = 0;
  localparam int unsigned STATUS_SWEEPING = 1;
  localparam int unsigned STATUS_SCANNING = 2;
  localparam int unsigned STATUS_DECODING = 3;
  localparam int unsigned STATUS_WARMUP = 4;
  localparam int unsigned STATUS_LIST_OVERFLOW = 5;
  localparam int unsigned STATUS_OVERRUN = 6;
  localparam int unsigned STATUS_CLOSE_HELD = 7;
  localparam int unsigned STATUS_REPORT_DROP = 8;
  localparam int unsigned STATUS_MASK_IGNORED = 9;
  localparam int unsigned STATUS_CORE_IN_RESET = 10;
  localparam int unsigned STATUS_COMMIT_ABORTED = 11;
  localparam int unsigned STATUS_HEADER_SPACING = 12;

  // Configuration reset values
  localparam logic [31:0] EPOCH_LENGTH_DEFAULT = 32'd500000;
  localparam logic [31:0] EPOCH_LENGTH_MINIMUM = 32'd32768;
  localparam logic [19:0] THRESHOLD_DEFAULT = 20'd1000;
  localparam logic [31:0] MIX_KEY0_DEFAULT = 32'h243F6A88;
  localparam logic [31:0] MIX_KEY1_DEFAULT = 32'h85A308D3;

  // Hash masks by row, mask 1 above mask 0
  function automatic logic [63:0] hash_mask_default(input int row);
    case (row)
      0: return {32'h64CD9478, 32'hE43170F1};
      1: return {32'hC370A794, 32'h423CDE8E};
      2: return {32'h4E95022B, 32'h2BA9DACA};
      3: return {32'hA378BE0B, 32'h2B4986FE};
      4: return {32'h5965DCBE, 32'h144F4FB1};
      5: return {32'h413EAEBB, 32'h95E992EA};
      6: return {32'h73678F5C, 32'h6BDD1866};
      default: return {32'h68723151, 32'hCA3FC189};
    endcase
  endfunction

  // Status snapshot from the core
  // HEADER_SPACING stands first, so that the other fields keep their bit positions.
  typedef struct packed {
    logic header_spacing;
    logic [9:0] flags;
    logic [10:0] epoch;
    logic [31:0] headers_applied;
    logic [31:0] headers_dropped;
    logic [31:0] reports_queued;
    logic [31:0] reports_dropped;
    logic [31:0] list_dropped;
    logic [31:0] overruns;
    logic [15:0] candidates;
    logic [31:0] generation;
    logic [31:0] closes_held;
    logic [31:0] decodes_skipped;
  } status_t;

endpackage
