diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index ffb3f3c..1a90af1 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -45,12 +45,14 @@ module control_regs
 
   // Core-side status and counters
   output logic [3:0]   errors_clear,
+  output logic         done_clear,
   input  logic         core_reset,
   input  logic         status_armed,
   input  logic         status_arming,
   input  logic         status_playing,
   input  logic         status_busy,
   input  logic [3:0]   errors,
+  input  logic         done,
   input  logic [15:0]  slot_drops,
   input  logic [15:0]  frame_drops,
   input  logic [15:0]  trigger_refusals,
@@ -306,6 +308,10 @@ module control_regs
     end
   end
 
+  // DONE's clear, in the control cycle of the write itself. The core-side
+  // bit takes it at both core edges of that cycle.
+  assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4];
+
   // --------------------------------------------------------------------------
   // Phase table
   // --------------------------------------------------------------------------
@@ -450,7 +456,7 @@ module control_regs
         read_value = {27'd0, core_reset, status_busy, status_playing, status_arming, status_armed};
       end
       ADDRESS_ERRORS: begin
-        read_value     = {28'd0, errors};
+        read_value     = {27'd0, done, errors};
         read_core_side = 1'b1;
       end
       ADDRESS_N_RB: begin
diff --git a/rtl/event_status.sv b/rtl/event_status.sv
index 45fa1ed..b092cfe 100644
--- a/rtl/event_status.sv
+++ b/rtl/event_status.sv
@@ -15,10 +15,13 @@ module event_status (
   input  logic [4:0]  refusal_symbol,
   input  logic        underrun,
   input  logic        symbol_done,
+  input  logic        capture_done,
+  input  logic        done_clear,
 
   // Register view
   input  logic [3:0]  errors_clear,
   output logic [3:0]  errors,
+  output logic        done,
   output logic [15:0] slot_drops,
   output logic [15:0] frame_drops,
   output logic [15:0] trigger_refusals,
@@ -63,6 +66,20 @@ module event_status (
   assign trigger_refusals = error_count[2];
   assign underruns        = error_count[3];
 
+  // --------------------------------------------------------------------------
+  // DONE, an event bit without a counter
+  // --------------------------------------------------------------------------
+
+  // Set at the edge at which a capture that delivered its last sample ends.
+  // A clear in the cycle of the setting edge wins, as for the other bits.
+  always_ff @(posedge clk) begin
+    if (reset || done_clear) begin
+      done <= 1'b0;
+    end else if (capture_done) begin
+      done <= 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Latest refusal
   // --------------------------------------------------------------------------
diff --git a/rtl/hanley_ref.sv b/rtl/hanley_ref.sv
index 968c62a..5c2d580 100644
--- a/rtl/hanley_ref.sv
+++ b/rtl/hanley_ref.sv
@@ -152,6 +152,9 @@ module hanley_ref
   logic [127:0] twiddle_data;
   logic [3:0]   errors_clear;
   logic [3:0]   errors;
+  logic         done;
+  logic         done_clear;
+  logic         capture_done;
   logic [15:0]  slot_drops;
   logic [15:0]  frame_drops;
   logic [15:0]  trigger_refusals;
@@ -202,12 +205,14 @@ module hanley_ref
     .twiddle_address  (twiddle_address),
     .twiddle_data     (twiddle_data),
     .errors_clear     (errors_clear),
+    .done_clear       (done_clear),
     .core_reset       (core_reset),
     .status_armed     (monitor_armed),
     .status_arming    (monitor_arming),
     .status_playing   (playing),
     .status_busy      (ring_busy),
     .errors           (errors),
+    .done             (done),
     .slot_drops       (slot_drops),
     .frame_drops      (frame_drops),
     .trigger_refusals (trigger_refusals),
@@ -230,8 +235,11 @@ module hanley_ref
     .refusal_symbol   (refusal_symbol),
     .underrun         (underrun),
     .symbol_done      (symbol_done),
+    .capture_done     (capture_done),
+    .done_clear       (done_clear),
     .errors_clear     (errors_clear),
     .errors           (errors),
+    .done             (done),
     .slot_drops       (slot_drops),
     .frame_drops      (frame_drops),
     .trigger_refusals (trigger_refusals),
@@ -482,6 +490,7 @@ module hanley_ref
     .refusal_cause    (refusal_cause),
     .refusal_symbol   (refusal_symbol),
     .underrun         (underrun),
+    .capture_done     (capture_done),
     .active           (play_active),
     .active_slot      (play_active_slot),
     .next_valid       (play_next_valid),
diff --git a/rtl/hanley_ref_pkg.sv b/rtl/hanley_ref_pkg.sv
index e3f7ab8..a03b328 100644
--- a/rtl/hanley_ref_pkg.sv
+++ b/rtl/hanley_ref_pkg.sv
@@ -19,7 +19,7 @@ package hanley_ref_pkg;
   parameter logic [11:0] SHIFT_MASK_DEFAULT = 12'hFFF;
   parameter logic [19:0] CAPTURE_DEFAULT    = 20'd4384;
   parameter logic [31:0] PHASE_DEFAULT      = 32'h0000_7FFF;
-  parameter logic [31:0] BLOCK_ID           = 32'h4852_0101;
+  parameter logic [31:0] BLOCK_ID           = 32'h4852_0102;
 
   // Cadence of 122.88 Msps from 1.0625 GHz
   parameter int CADENCE_STEP    = 6144;
diff --git a/rtl/playout.sv b/rtl/playout.sv
index eba6496..30bbf7e 100644
--- a/rtl/playout.sv
+++ b/rtl/playout.sv
@@ -29,6 +29,7 @@ module playout
   output logic [2:0]   refusal_cause,
   output logic [4:0]   refusal_symbol,
   output logic         underrun,
+  output logic         capture_done,
 
   // Ring
   output logic         active,
@@ -341,6 +342,11 @@ module playout
     end
   end
 
+  // PLAYING clears at the next edge, and neither an underrun (pulsed at that
+  // edge) nor a disarm ended the capture. A disarm in the cycle of the last
+  // sample's beat on ref_valid, or in the cycle after, counts as one.
+  assign capture_done = playing && !playing_now && arm && !underrun;
+
   // Staged with the refusal pulse
   always_ff @(posedge clk) begin
     refusal_cause  <= cause;
