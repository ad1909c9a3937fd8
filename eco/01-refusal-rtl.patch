diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index de2da20..ffb3f3c 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -54,6 +54,8 @@ module control_regs
   input  logic [15:0]  slot_drops,
   input  logic [15:0]  frame_drops,
   input  logic [15:0]  trigger_refusals,
+  input  logic [2:0]   refusal_cause,
+  input  logic [4:0]   refusal_symbol,
   input  logic [15:0]  underruns,
   input  logic [15:0]  symbols
 );
@@ -76,6 +78,7 @@ module control_regs
   localparam logic [11:0] ADDRESS_TRIGGER_REFUSALS = 12'h02C;
   localparam logic [11:0] ADDRESS_UNDERRUNS        = 12'h030;
   localparam logic [11:0] ADDRESS_SYMBOLS          = 12'h034;
+  localparam logic [11:0] ADDRESS_REFUSAL          = 12'h038;
   localparam logic [4:0]  PHASE_PAGE               = 5'b00010;
 
   localparam logic [8:0]  NRB_MAX                  = 9'd273;
@@ -204,7 +207,8 @@ module control_regs
       ADDRESS_FRAME_DROPS,
       ADDRESS_TRIGGER_REFUSALS,
       ADDRESS_UNDERRUNS,
-      ADDRESS_SYMBOLS: begin
+      ADDRESS_SYMBOLS,
+      ADDRESS_REFUSAL: begin
         write_refused = core_reset;
       end
       default: begin
@@ -484,6 +488,10 @@ module control_regs
         read_value     = {16'd0, symbols};
         read_core_side = 1'b1;
       end
+      ADDRESS_REFUSAL: begin
+        read_value     = {19'd0, refusal_symbol, 5'd0, refusal_cause};
+        read_core_side = 1'b1;
+      end
       default: begin
         read_value  = read_phase_value;
         read_mapped = read_phase;
diff --git a/rtl/event_status.sv b/rtl/event_status.sv
index d503410..45fa1ed 100644
--- a/rtl/event_status.sv
+++ b/rtl/event_status.sv
@@ -4,12 +4,15 @@
 
 module event_status (
   input  logic        clk,
+  input  logic        clk_refusal,
   input  logic        reset,
 
   // Event pulses
   input  logic        slot_drop,
   input  logic        frame_drop,
   input  logic        trigger_refused,
+  input  logic [2:0]  refusal_cause,
+  input  logic [4:0]  refusal_symbol,
   input  logic        underrun,
   input  logic        symbol_done,
 
@@ -20,7 +23,9 @@ module event_status (
   output logic [15:0] frame_drops,
   output logic [15:0] trigger_refusals,
   output logic [15:0] underruns,
-  output logic [15:0] symbols
+  output logic [15:0] symbols,
+  output logic [2:0]  last_refusal_cause,
+  output logic [4:0]  last_refusal_symbol
 );
 
   localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
@@ -58,6 +63,23 @@ module event_status (
   assign trigger_refusals = error_count[2];
   assign underruns        = error_count[3];
 
+  // --------------------------------------------------------------------------
+  // Latest refusal
+  // --------------------------------------------------------------------------
+
+  // Loaded at the counter's edge with its priority of reset and clear, so
+  // that a clear removes the refusal from both or from neither. The clock
+  // runs only for a reset, a clear or a refusal.
+  always_ff @(posedge clk_refusal) begin
+    if (reset || errors_clear[2]) begin
+      last_refusal_cause  <= '0;
+      last_refusal_symbol <= '0;
+    end else begin
+      last_refusal_cause  <= refusal_cause;
+      last_refusal_symbol <= refusal_symbol;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Finished transforms, wrapping
   // --------------------------------------------------------------------------
diff --git a/rtl/hanley_ref.sv b/rtl/hanley_ref.sv
index 314d052..968c62a 100644
--- a/rtl/hanley_ref.sv
+++ b/rtl/hanley_ref.sv
@@ -125,6 +125,17 @@ module hanley_ref
     .gclk        (clk_ring)
   );
 
+  // The refusal register opens only for a reset, a clear or a refusal.
+  logic refusal_load;
+  logic clk_refusal;
+
+  clock_gate cg_refusal (
+    .clk         (core_clk),
+    .enable      (refusal_load),
+    .test_enable (scan_en),
+    .gclk        (clk_refusal)
+  );
+
   // --------------------------------------------------------------------------
   // Control registers and status
   // --------------------------------------------------------------------------
@@ -153,6 +164,10 @@ module hanley_ref
   logic         slot_drop;
   logic         frame_drop;
   logic         trigger_refused;
+  logic [2:0]   refusal_cause;
+  logic [4:0]   refusal_symbol;
+  logic [2:0]   last_refusal_cause;
+  logic [4:0]   last_refusal_symbol;
   logic         underrun;
   logic         symbol_done;
 
@@ -197,15 +212,22 @@ module hanley_ref
     .frame_drops      (frame_drops),
     .trigger_refusals (trigger_refusals),
     .underruns        (underruns),
-    .symbols          (symbols)
+    .symbols          (symbols),
+    .refusal_cause    (last_refusal_cause),
+    .refusal_symbol   (last_refusal_symbol)
   );
 
+  assign refusal_load = core_reset || errors_clear[2] || trigger_refused;
+
   event_status u_status (
     .clk              (core_clk),
+    .clk_refusal      (clk_refusal),
     .reset            (core_reset),
     .slot_drop        (slot_drop),
     .frame_drop       (frame_drop),
     .trigger_refused  (trigger_refused),
+    .refusal_cause    (refusal_cause),
+    .refusal_symbol   (refusal_symbol),
     .underrun         (underrun),
     .symbol_done      (symbol_done),
     .errors_clear     (errors_clear),
@@ -214,7 +236,9 @@ module hanley_ref
     .frame_drops      (frame_drops),
     .trigger_refusals (trigger_refusals),
     .underruns        (underruns),
-    .symbols          (symbols)
+    .symbols          (symbols),
+    .last_refusal_cause  (last_refusal_cause),
+    .last_refusal_symbol (last_refusal_symbol)
   );
 
   // --------------------------------------------------------------------------
@@ -455,6 +479,8 @@ module hanley_ref
     .play_enable      (play_enable),
     .playing          (playing),
     .trigger_refused  (trigger_refused),
+    .refusal_cause    (refusal_cause),
+    .refusal_symbol   (refusal_symbol),
     .underrun         (underrun),
     .active           (play_active),
     .active_slot      (play_active_slot),
diff --git a/rtl/hanley_ref_pkg.sv b/rtl/hanley_ref_pkg.sv
index 7b24694..e3f7ab8 100644
--- a/rtl/hanley_ref_pkg.sv
+++ b/rtl/hanley_ref_pkg.sv
@@ -19,7 +19,7 @@ package hanley_ref_pkg;
   parameter logic [11:0] SHIFT_MASK_DEFAULT = 12'hFFF;
   parameter logic [19:0] CAPTURE_DEFAULT    = 20'd4384;
   parameter logic [31:0] PHASE_DEFAULT      = 32'h0000_7FFF;
-  parameter logic [31:0] BLOCK_ID           = 32'h4852_0100;
+  parameter logic [31:0] BLOCK_ID           = 32'h4852_0101;
 
   // Cadence of 122.88 Msps from 1.0625 GHz
   parameter int CADENCE_STEP    = 6144;
diff --git a/rtl/playout.sv b/rtl/playout.sv
index 017a9ff..eba6496 100644
--- a/rtl/playout.sv
+++ b/rtl/playout.sv
@@ -26,6 +26,8 @@ module playout
   output logic         play_enable,
   output logic         playing,
   output logic         trigger_refused,
+  output logic [2:0]   refusal_cause,
+  output logic [4:0]   refusal_symbol,
   output logic         underrun,
 
   // Ring
@@ -69,6 +71,7 @@ module playout
 
   logic                 trigger_valid_q;
   logic                 trigger_allowed_q;
+  logic                 trigger_armed_q;
   logic [4:0]           trigger_symbol_q;
   logic [12:0]          trigger_offset_q;
   logic [19:0]          capture_length_q;
@@ -85,9 +88,11 @@ module playout
     if (reset) begin
       trigger_valid_q   <= 1'b0;
       trigger_allowed_q <= 1'b0;
+      trigger_armed_q   <= 1'b0;
     end else begin
       trigger_valid_q   <= trig_valid;
       trigger_allowed_q <= monitor_armed && !playing_now;
+      trigger_armed_q   <= monitor_armed;
     end
   end
 
@@ -126,6 +131,31 @@ module playout
                && (capture_length_q != 20'd0)
                && lookup_hit;
 
+  // Refusal cause, the lowest code that holds. Armed and idle in the
+  // trigger cycle are registered apart, so that a playout is told from a
+  // monitor that is not armed.
+  localparam logic [2:0] CAUSE_NONE      = 3'd0;
+  localparam logic [2:0] CAUSE_NOT_ARMED = 3'd1;
+  localparam logic [2:0] CAUSE_PLAYING   = 3'd2;
+  localparam logic [2:0] CAUSE_REQUEST   = 3'd3;
+  localparam logic [2:0] CAUSE_NOT_HELD  = 3'd4;
+
+  logic [2:0] cause;
+
+  always_comb begin
+    if (!trigger_armed_q || !arm) begin
+      cause = CAUSE_NOT_ARMED;
+    end else if (!trigger_allowed_q || playing_now) begin
+      cause = CAUSE_PLAYING;
+    end else if (!trigger_in_range || capture_length_q == 20'd0) begin
+      cause = CAUSE_REQUEST;
+    end else if (!lookup_hit) begin
+      cause = CAUSE_NOT_HELD;
+    end else begin
+      cause = CAUSE_NONE;
+    end
+  end
+
   // Offset o of a symbol with prefix P is time sample (o - P) mod 4096
   assign first_sample  = trigger_long ? trigger_offset_q[11:0] - 12'(PREFIX_LONG)
                                       : trigger_offset_q[11:0] - 12'(PREFIX_NORMAL);
@@ -311,6 +341,12 @@ module playout
     end
   end
 
+  // Staged with the refusal pulse
+  always_ff @(posedge clk) begin
+    refusal_cause  <= cause;
+    refusal_symbol <= trigger_symbol_q;
+  end
+
   // --------------------------------------------------------------------------
   // Rotation and output, on the gated clock
   // --------------------------------------------------------------------------
