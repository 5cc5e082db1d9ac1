RTL change of release 1.1 against the release 1.0 commit 08d77ab

Written by "git diff 08d77ab 141db80 -- rtl". make synth-1.1 applies it to a copy
of the 1.0 RTL with patch -p1 and synthesizes the copy.

diff --git a/rtl/epoch_control.sv b/rtl/epoch_control.sv
index 256d843..faa3f28 100644
--- a/rtl/epoch_control.sv
+++ b/rtl/epoch_control.sv
@@ -24,6 +24,7 @@ module epoch_control
   input  logic maint_grant,
   input  logic header_applied,
   input  logic header_dropped,
+  input  logic header_spacing,
 
   // Rows
   output logic [3:0] epoch_tag,
@@ -124,6 +125,7 @@ module epoch_control
   logic list_overflow_flag;
   logic overrun_flag;
   logic report_drop_flag;
+  logic header_spacing_flag;
   logic mask_ignored_flag;
 
   // Counters
@@ -385,6 +387,7 @@ module epoch_control
       list_overflow_flag <= 1'b0;
       overrun_flag <= 1'b0;
       report_drop_flag <= 1'b0;
+      header_spacing_flag <= 1'b0;
       mask_ignored_flag <= 1'b0;
       held_before <= 1'b0;
       report_pushed_before <= 1'b0;
@@ -392,6 +395,7 @@ module epoch_control
       list_overflow_flag <= (list_overflow_flag & ~clear_counts) | list_overflow;
       overrun_flag <= (overrun_flag & ~clear_counts) | overrun_now;
       report_drop_flag <= (report_drop_flag & ~clear_counts) | report_dropped;
+      header_spacing_flag <= (header_spacing_flag & ~clear_counts) | header_spacing;
       mask_ignored_flag <= (mask_ignored_flag & ~clear_counts) | (commit_enabled & keys_differ);
       held_before <= held;
       report_pushed_before <= report_pushed;
@@ -458,6 +462,7 @@ module epoch_control
 
   // Assemble the status snapshot
   always_comb begin
+    status.header_spacing = header_spacing_flag;
     status.flags = 10'h000;
     status.flags[STATUS_ENABLED] = enabled;
     status.flags[STATUS_SWEEPING] = sweeping;
diff --git a/rtl/header_input.sv b/rtl/header_input.sv
index 4b1f377..58701da 100644
--- a/rtl/header_input.sv
+++ b/rtl/header_input.sv
@@ -18,13 +18,15 @@ module header_input
   output logic        op_valid,
   output logic [1:0]  op_type,
   output logic [31:0] op_key,
-  output logic        slot_phase
+  output logic        slot_phase,
+  output logic        header_spacing
 );
 
   logic        port_valid;
   logic [31:0] port_key;
   logic        reset_delayed;
   logic        arrived;
+  logic        arrived_before;
   logic        held_valid;
   logic [31:0] held_key;
   logic        header;
@@ -43,6 +45,15 @@ module header_input
   // Ignore a header captured while the reset was still asserted
   assign arrived = port_valid & ~reset_delayed;
 
+  // Header spacing
+  // A header needs an idle cycle after it. Two arrivals in a row break the rule, whatever the
+  // state of the engine; arrived is already low for a pin sampled while the core was in reset.
+  always_ff @(posedge clk) begin
+    arrived_before <= arrived;
+  end
+
+  assign header_spacing = arrived & arrived_before;
+
   // Slot phase, 0 in the read cycle of the slot
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 0bafb76..648ed83 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -162,6 +162,7 @@ module ring_node
           read_value = {16'(ROWS), 6'h00, mirror.flags};
           read_value[STATUS_CORE_IN_RESET] = core_in_reset;
           read_value[STATUS_COMMIT_ABORTED] = commit_aborted;
+          read_value[STATUS_HEADER_SPACING] = mirror.header_spacing;
         end
         REG_EPOCH: read_value = {21'h0, mirror.epoch};
         REG_HEADERS_APPLIED: read_value = mirror.headers_applied;
diff --git a/rtl/sketch_engine.sv b/rtl/sketch_engine.sv
index 5a44471..d23827d 100644
--- a/rtl/sketch_engine.sv
+++ b/rtl/sketch_engine.sv
@@ -71,6 +71,7 @@ module sketch_engine
   logic [31:0] maint_key;
   logic maint_grant;
   logic header_applied;
+  logic header_spacing;
   logic header_dropped;
   logic op_valid;
   logic [1:0] op_type;
@@ -238,6 +239,7 @@ module sketch_engine
     .maint_key(maint_key),
     .maint_grant(maint_grant),
     .header_applied(header_applied),
+    .header_spacing(header_spacing),
     .header_dropped(header_dropped),
     .epoch_tag(epoch_tag),
     .scan_returned(row_scan_valid[0]),
@@ -283,8 +285,9 @@ module sketch_engine
     .op_type(op_type),
     .op_key(op_key),
     /* verilator lint_off PINCONNECTEMPTY */
-    .slot_phase()
+    .slot_phase(),
     /* verilator lint_on PINCONNECTEMPTY */
+    .header_spacing(header_spacing)
   );
 
   // Key mix
diff --git a/rtl/sketch_pkg.sv b/rtl/sketch_pkg.sv
index d0ab276..0c8e434 100644
--- a/rtl/sketch_pkg.sv
+++ b/rtl/sketch_pkg.sv
@@ -57,6 +57,7 @@ package sketch_pkg;
   localparam int unsigned STATUS_MASK_IGNORED = 9;
   localparam int unsigned STATUS_CORE_IN_RESET = 10;
   localparam int unsigned STATUS_COMMIT_ABORTED = 11;
+  localparam int unsigned STATUS_HEADER_SPACING = 12;
 
   // Configuration reset values
   localparam logic [31:0] EPOCH_LENGTH_DEFAULT = 32'd500000;
@@ -80,7 +81,9 @@ package sketch_pkg;
   endfunction
 
   // Status snapshot from the core
+  // HEADER_SPACING stands first, so that the other fields keep their bit positions.
   typedef struct packed {
+    logic header_spacing;
     logic [9:0] flags;
     logic [10:0] epoch;
     logic [31:0] headers_applied;
