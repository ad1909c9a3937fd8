diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -309,8 +309,9 @@
   end
 
   // DONE's clear, in the control cycle of the write itself. The core-side
-  // bit takes it at both core edges of that cycle.
-  assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4];
+  // bit takes it at both core edges of that cycle. A control reset in that
+  // cycle drops it, as it drops the write's registered effects.
+  assign done_clear = write_commit && write_address == ADDRESS_ERRORS && write_data[4] && !reset;
 
   // --------------------------------------------------------------------------
   // Phase table
@@ -355,10 +356,11 @@
     end
   end
 
-  // Lane e mod 4 of the word, held until the next write of that lane
+  // Lane e mod 4 of the word, held until the next write of that lane. The
+  // lanes keep no reset value, but a write that a reset cancels leaves them.
   for (genvar lane = 0; lane < 4; lane++) begin : g_twiddle_lane
     always_ff @(posedge clk) begin
-      if (twiddle_accept && twiddle_index[1:0] == 2'(lane)) begin
+      if (!reset && twiddle_accept && twiddle_index[1:0] == 2'(lane)) begin
         twiddle_stage[lane] <= write_data;
       end
     end
diff -ruN a/rtl/fill_accumulate.sv b/rtl/fill_accumulate.sv
--- a/rtl/fill_accumulate.sv
+++ b/rtl/fill_accumulate.sv
@@ -26,6 +26,8 @@
   // Slot allocation
   output logic          alloc_req,
   output logic [4:0]    alloc_symbol,
+  output logic          alloc_drop,
+  output logic [1:0]    alloc_drop_slot,
   input  logic          alloc_ack,
   input  logic          alloc_ok,
   input  logic [1:0]    alloc_slot,
@@ -133,6 +135,17 @@
     end
   end
 
+  // The fill that a first beat drops, one cycle ahead of its drop, so that
+  // the ring can hand that fill's slot to the new symbol
+  logic       open_valid_next;
+  logic [1:0] open_slot_next;
+
+  assign open_valid_next = look_new ? (alloc_ack & alloc_ok & ~look_last)
+                                    : (open_valid & ~((look_valid & look_last) | look_drop));
+  assign open_slot_next  = look_new ? alloc_slot : open_slot;
+  assign alloc_drop      = beat_drop & open_valid_next;
+  assign alloc_drop_slot = open_slot_next;
+
   // --------------------------------------------------------------------------
   // Buffer entries
   // --------------------------------------------------------------------------
@@ -155,6 +168,9 @@
   logic                     allocate;
   logic                     overflow;
   logic [ENTRIES-1:0]       target;
+  logic                     drop_now;
+  logic                     reuse_now;
+  logic [ENTRIES-1:0]       kill;
 
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
@@ -186,7 +202,7 @@
     end
   end
 
-  // A new fill's slot holds no entries, so its first beat always misses.
+  // A new fill's first beat never hits, since no entry is its own yet.
   // A beat that finds no free entry, or no share left, is lost, which only a
   // stream breaking the beat-order rule can cause.
   assign hit_any  = look_ok & ~look_new & (|hit);
@@ -195,6 +211,17 @@
   assign overflow = need & ~allocate;
   assign target   = hit_any ? hit : (allocate ? choose : '0);
 
+  // Reuse of a dropped fill's slot. The new symbol's first beat is in the
+  // lookup stage, and every entry, load, add and write-back of the dropped
+  // fill is discarded at once, so that none of them reaches the new fill.
+  assign reuse_now = drop_now & look_new & alloc_ack & alloc_ok & (alloc_slot == open_slot);
+
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      kill[i] = reuse_now & entry_valid[i] & (entry_slot[i] == open_slot) & ~(allocate & choose[i]);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Write-back selection, one candidate per bank
   // --------------------------------------------------------------------------
@@ -226,9 +253,9 @@
     end else begin
       for (int bank = 0; bank < 2; bank++) begin
         candidate[bank]       <= '0;
-        candidate_valid[bank] <= |writable[bank];
+        candidate_valid[bank] <= |(writable[bank] & ~kill);
         for (int i = ENTRIES - 1; i >= 0; i--) begin
-          if (writable[bank][i]) begin
+          if (writable[bank][i] && !kill[i]) begin
             candidate[bank]    <= '0;
             candidate[bank][i] <= 1'b1;
           end
@@ -255,7 +282,7 @@
 
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
-      write_bank[bank] = candidate_valid[bank]
+      write_bank[bank] = candidate_valid[bank] & ~(|(candidate[bank] & kill))
                          & ~(read_possible & (word_bank(look_word) == 1'(bank))
                              & (look_new | (open_slot == candidate_slot[bank])));
     end
@@ -326,11 +353,11 @@
     end else begin
       load_stage[0] <= allocate ? choose : '0;
       for (int s = 1; s < 4; s++) begin
-        load_stage[s] <= load_stage[s-1];
+        load_stage[s] <= load_stage[s-1] & ~kill;
       end
       add_stage[0] <= target;
       for (int s = 1; s < 5; s++) begin
-        add_stage[s] <= add_stage[s-1];
+        add_stage[s] <= add_stage[s-1] & ~kill;
       end
     end
   end
@@ -385,11 +412,13 @@
       end else begin
         if (allocate && choose[i]) begin
           entry_valid[i] <= 1'b1;
-        end else if (drain_fire && entry_slot[i] == drain_slot) begin
+        end else if (kill[i] || (drain_fire && entry_slot[i] == drain_slot)) begin
           entry_valid[i] <= 1'b0;
         end
 
-        if (|pair_select[i]) begin
+        if (kill[i]) begin
+          entry_dirty[i] <= 1'b0;
+        end else if (|pair_select[i]) begin
           entry_dirty[i] <= 1'b1;
         end else if (written[i]) begin
           entry_dirty[i] <= 1'b0;
@@ -433,9 +462,12 @@
   // that drops the open fill gives its two events in order.
   logic       end_pending;
   logic [1:0] end_pending_slot;
-  logic       drop_now;
+  logic       drop_end;
 
+  // A drop whose slot the new symbol takes is counted, but its slot is
+  // neither ended nor drained.
   assign drop_now = look_drop & open_valid;
+  assign drop_end = drop_now & ~reuse_now;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -456,15 +488,15 @@
       fill_end     <= 1'b0;
       fill_dropped <= 1'b0;
     end else begin
-      fill_end     <= drop_now | end_pending;
+      fill_end     <= drop_end | end_pending;
       fill_dropped <= drop_now;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (drop_now || end_pending) begin
-      fill_end_drop <= drop_now;
-      fill_end_slot <= drop_now ? open_slot : end_pending_slot;
+    if (drop_end || end_pending) begin
+      fill_end_drop <= drop_end;
+      fill_end_slot <= drop_end ? open_slot : end_pending_slot;
     end
   end
 
@@ -478,8 +510,8 @@
   logic [1:0] drain_push_slot;
   logic       drain_busy;
 
-  assign drain_push      = drop_now | end_pending;
-  assign drain_push_slot = drop_now ? open_slot : end_pending_slot;
+  assign drain_push      = drop_end | end_pending;
+  assign drain_push_slot = drop_end ? open_slot : end_pending_slot;
   assign drain_slot      = drain_queue[0];
 
   always_comb begin
diff -ruN a/rtl/hanley_ref.sv b/rtl/hanley_ref.sv
--- a/rtl/hanley_ref.sv
+++ b/rtl/hanley_ref.sv
@@ -255,6 +255,8 @@
 
   logic               alloc_req;
   logic [4:0]         alloc_symbol;
+  logic               alloc_drop;
+  logic [1:0]         alloc_drop_slot;
   logic               alloc_ack;
   logic               alloc_ok;
   logic [1:0]         alloc_slot;
@@ -362,6 +364,8 @@
     .weighted_data    (weighted_data),
     .alloc_req        (alloc_req),
     .alloc_symbol     (alloc_symbol),
+    .alloc_drop       (alloc_drop),
+    .alloc_drop_slot  (alloc_drop_slot),
     .alloc_ack        (alloc_ack),
     .alloc_ok         (alloc_ok),
     .alloc_slot       (alloc_slot),
@@ -426,6 +430,8 @@
     .symbol_done      (symbol_done),
     .alloc_req        (alloc_req),
     .alloc_symbol     (alloc_symbol),
+    .alloc_drop       (alloc_drop),
+    .alloc_drop_slot  (alloc_drop_slot),
     .alloc_ack        (alloc_ack),
     .alloc_ok         (alloc_ok),
     .alloc_slot       (alloc_slot),
diff -ruN a/rtl/symbol_ring.sv b/rtl/symbol_ring.sv
--- a/rtl/symbol_ring.sv
+++ b/rtl/symbol_ring.sv
@@ -18,6 +18,8 @@
   // Slot allocation and fill life cycle
   input  logic               alloc_req,
   input  logic [4:0]         alloc_symbol,
+  input  logic               alloc_drop,
+  input  logic [1:0]         alloc_drop_slot,
   output logic               alloc_ack,
   output logic               alloc_ok,
   output logic [1:0]         alloc_slot,
@@ -91,6 +93,8 @@
   logic [SLOTS-1:0]        older [SLOTS];
 
   logic [SLOTS-1:0]        is_free;
+  logic [SLOTS-1:0]        available;
+  logic [SLOTS-1:0]        reused;
   logic [SLOTS-1:0]        is_fill_role;
   logic [SLOTS-1:0]        is_queued;
   logic [SLOTS-1:0]        is_hold;
@@ -139,14 +143,22 @@
     end
   end
 
-  // Allocation: lowest free slot, else oldest reusable held slot
+  // Allocation: lowest free slot, else oldest reusable held slot. The slot
+  // of the fill that the first beat drops counts as free.
+  always_comb begin
+    for (int k = 0; k < SLOTS; k++) begin
+      available[k] = is_free[k]
+                   || (alloc_drop && (alloc_drop_slot == 2'(k)) && (state[k] == SLOT_FILL));
+    end
+  end
+
   always_comb begin
     grant = '0;
-    if (is_free[0]) begin
+    if (available[0]) begin
       grant[0] = 1'b1;
-    end else if (is_free[1]) begin
+    end else if (available[1]) begin
       grant[1] = 1'b1;
-    end else if (is_free[2]) begin
+    end else if (available[2]) begin
       grant[2] = 1'b1;
     end else begin
       grant = oldest_reusable;
@@ -235,7 +247,9 @@
           end
         end
         SLOT_FILL: begin
-          if (fill_end && (fill_end_slot == 2'(k))) begin
+          if (grant[k]) begin
+            discard_next[k] = 1'b0;
+          end else if (fill_end && (fill_end_slot == 2'(k))) begin
             state_next[k] = SLOT_DRAIN;
             if (fill_end_drop) begin
               discard_next[k] = 1'b1;
@@ -378,7 +392,22 @@
 
   // A request only reaches a slot whose role matches its client
   assign fill_rd_ok = fill_rd_en && fill_role_by_slot[fill_rd_slot];
-  assign fill_wr_ok = fill_wr_en && fill_role_by_slot[fill_wr_slot];
+  // A slot handed from a dropped fill to a new symbol takes none of the
+  // dropped fill's write-backs, which can still arrive in the cycle of the
+  // grant and the next.
+  logic [3:0]         handed_by_slot;
+
+  assign handed_by_slot = {1'b0, grant | reused};
+
+  always_ff @(posedge clk_ring) begin
+    if (reset) begin
+      reused <= '0;
+    end else begin
+      reused <= grant & is_fill_role;
+    end
+  end
+
+  assign fill_wr_ok = fill_wr_en && fill_role_by_slot[fill_wr_slot] && !handed_by_slot[fill_wr_slot];
   assign play_rd_ok = play_rd_en && hold_by_slot[play_rd_slot];
 
   always_ff @(posedge clk_ring) begin
@@ -772,8 +801,10 @@
   assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) xform_start |-> fft_enable);
   assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) xform_done |-> engine_running);
 
-  // A map merge never meets the clear of its own slot
-  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) map_pending |-> !grant[map_pending_slot]);
+  // A map merge meets the clear of its own slot only where the slot is
+  // handed from a dropped fill, whose merge is then lost
+  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0)
+    map_pending |-> (!grant[map_pending_slot] || state[map_pending_slot] == SLOT_FILL));
 
   // Life-cycle events name a slot in the matching state
   assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) fill_end |-> (state[fill_end_slot] == SLOT_FILL));
diff -ruN a/rtl/tap_ingress.sv b/rtl/tap_ingress.sv
--- a/rtl/tap_ingress.sv
+++ b/rtl/tap_ingress.sv
@@ -199,9 +199,9 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    nrb_offset <= {1'b0, n_rb, 1'b0} + {2'b00, n_rb};
-  end
+  // The offset is taken from n_rb in the same cycle as the PRB limit, so
+  // that a fill starting just after an N_RB write gets both from one value.
+  assign nrb_offset = {1'b0, n_rb, 1'b0} + {2'b00, n_rb};
 
   always_ff @(posedge clk_ingress) begin
     if (start_fill) begin
--- a/tb/ring_entry_check.sv
+++ b/tb/ring_entry_check.sv
@@ -8,7 +8,8 @@
   // A slot that enters XFORM in cycle x has its first stage-1 map query
   // answered in cycle x + QUERY_LEAD: start pulse, engine start, word
   // request, map address. A fill write requested in cycle w is merged into
-  // the map from cycle w + MERGE_LAG.
+  // the map from cycle w + MERGE_LAG, unless a grant clears its slot's map
+  // first, which hands the slot of a dropped fill to a new symbol.
   parameter int QUERY_LEAD = 4,
   parameter int MERGE_LAG  = 2
 ) (
@@ -20,6 +21,7 @@
   input logic             fill_wr_ok,
   input logic [8:0]       fill_wr_word,
   input logic [15:0]      map [SLOTS][GROUPS],
+  input logic [SLOTS-1:0] map_clear,
   input logic             stage_one_first
 );
 
@@ -89,7 +91,7 @@
     end else begin
       merge_valid[0] <= fill_wr_ok;
       for (int d = 1; d < MERGE_LAG; d++) begin
-        merge_valid[d] <= merge_valid[d-1];
+        merge_valid[d] <= merge_valid[d-1] && !map_clear[merge_slot[d-1]];
       end
     end
   end
@@ -180,5 +182,6 @@
   .fill_wr_ok      (u_ring.fill_wr_ok),
   .fill_wr_word    (fill_wr_word),
   .map             (u_ring.map),
+  .map_clear       (u_ring.grant),
   .stage_one_first (u_fft.request && (u_fft.stage == 4'd1) && (u_fft.read_block == '0) && (u_fft.read_phase == '0))
 );
