diff --git a/model/block.py b/model/block.py
index 9016b9e..458ed8e 100644
--- a/model/block.py
+++ b/model/block.py
@@ -2,6 +2,8 @@
 # block.py    Transaction-level model of the whole block
 # ============================================================================
 
+from collections import deque
+
 import numpy as np
 
 from arithmetic import (SAMPLES, bin_of, cadence_offset, pack, rotate,
@@ -25,11 +27,18 @@ FRAME_DROPS = 0x028
 TRIGGER_REFUSALS = 0x02C
 UNDERRUNS = 0x030
 SYMBOLS = 0x034
+REFUSAL = 0x038
 PHASE = 0x100
 
-BLOCK_ID = 0x48520100
+BLOCK_ID = 0x48520101
 COUNTER_ADDRESSES = (SLOT_DROPS, FRAME_DROPS, TRIGGER_REFUSALS, UNDERRUNS)
-CORE_SIDE = (ERRORS, TWIDDLE_DATA) + COUNTER_ADDRESSES + (SYMBOLS,)
+CORE_SIDE = (ERRORS, TWIDDLE_DATA) + COUNTER_ADDRESSES + (SYMBOLS, REFUSAL)
+
+# Refusal causes
+CAUSE_NOT_ARMED = 1
+CAUSE_PLAYOUT = 2
+CAUSE_REQUEST = 3
+CAUSE_NOT_HELD = 4
 
 # Uncertainty in core cycles around port events
 PIPELINE = 10
@@ -39,6 +48,7 @@ CTRL_ACT = 8
 CTRL_RELEASE = 8
 DRAIN_MAX = 32
 LATENCY = 9
+REFUSAL_DELAY = 3
 
 
 class Ambiguous(Exception):
@@ -177,6 +187,9 @@ class Block:
         self.errors = 0
         self.errors_unsure = 0
         self.symbols = 0
+        self.refusal_reset()
+        self.stop_window = None
+        self.disarming = None
         self.core_idle()
 
     # ------------------------------------------------------------------------
@@ -222,6 +235,33 @@ class Block:
         self.errors |= 1 << bit
         self.events.append((t, address))
 
+    def refusal_reset(self):
+        # Possible REFUSAL values; 0 is in the set only where TRIGGER_REFUSALS may be 0
+        self.refusals = {0}
+        self.pending = deque()
+        self.refusal_epoch = 0
+
+    def refuse(self, t, symbol, cause):
+        self.pending.append((t + REFUSAL_DELAY, cause | (symbol & 31) << 8, True))
+
+    def land_refusals(self, t):
+        """Count the refusals whose edge comes before t."""
+        while self.pending and self.pending[0][0] < t:
+            when, value, certain = self.pending.popleft()
+            self.refusal_epoch += 1
+            cleared = any(lo <= when <= hi for lo, hi in self.windows.get("CLEAR2", []))
+            if cleared or not certain:
+                # Counted after the clear in both registers, or before it in neither
+                self.slack[TRIGGER_REFUSALS] += 1
+                self.errors_unsure |= 4
+                self.refusals.add(value)
+                if cleared:
+                    self.refusals = {0, value} if self.counters[TRIGGER_REFUSALS] == 0 else {value}
+                continue
+            self.counters[TRIGGER_REFUSALS] = min(65535, self.counters[TRIGGER_REFUSALS] + 1)
+            self.errors |= 4
+            self.refusals = {value}
+
     def in_core_reset(self, t):
         span = self.core_reset_span
         return span is not None and span[0] <= t < span[1]
@@ -231,7 +271,8 @@ class Block:
     # ------------------------------------------------------------------------
 
     def advance(self, t):
-        """Bring transforms and the playout up to time t."""
+        """Bring transforms, the playout and counted refusals up to time t."""
+        self.land_refusals(t)
         capture = self.capture
         while capture is not None and capture.active:
             boundary_time = capture.read_time(capture.boundary) if capture.boundary is not None else None
@@ -295,6 +336,7 @@ class Block:
             capture.active = False
             capture.end = capture.output_time(capture.boundary - 1)
             self.capture = None
+            self.stop_window = (t - PIPELINE, t + LATENCY + PIPELINE)
             self.count(UNDERRUNS, 3, t)
             return
         capture.segment_symbol = next_symbol
@@ -500,18 +542,34 @@ class Block:
     def trigger(self, t, symbol, offset, in_window=False, free=False):
         if self.in_core_reset(t):
             raise ValueError(f"trigger at {t} while the core is in reset")
+        disarming = self.disarming
+        if disarming is not None and disarming[0] <= t <= disarming[1] and self.arm_state == "off":
+            return self.trigger_in_disarm(t, symbol, offset)
         self.check("CONTROL", t, what="trigger")
         self.check("CAPTURE_LENGTH", t, what="trigger")
+
+        # A capture runs up to the cycle of its last sample on ref_data, and
+        # advance() has closed one that ended before t. Only the end of a
+        # capture that stops early is open.
         capture = self.capture
-        if capture is not None and abs(t - capture.end) <= PIPELINE:
-            raise Ambiguous(f"trigger at {t} close to the end of a capture at {capture.end}")
-        accepted = self.arm_state == "armed" and capture is None
-        accepted = accepted and symbol < 28 and self.capture_length != 0
-        accepted = accepted and offset < symbol_length(symbol)
-        if accepted:
+        if capture is not None and capture.may_stop is not None \
+                and t >= capture.read_time(capture.may_stop) - PIPELINE:
+            raise Ambiguous(f"trigger at {t} while the capture of {capture.trigger} may have stopped")
+        if self.stop_window is not None and self.stop_window[0] <= t <= self.stop_window[1]:
+            raise Ambiguous(f"trigger at {t} close to the end of a capture stopped at {self.stop_window[0]}")
+
+        # Cause, the lowest code that holds
+        maybe_refused = False
+        slot = None
+        if self.arm_state != "armed":
+            cause = CAUSE_NOT_ARMED
+        elif capture is not None:
+            cause = CAUSE_PLAYOUT
+        elif symbol >= 28 or offset >= symbol_length(symbol) or self.capture_length == 0:
+            cause = CAUSE_REQUEST
+        else:
             slot = self.find_held(symbol)
             state = slot.held(t) if slot is not None else "no"
-            maybe_refused = False
             if state == "maybe":
                 if not in_window and not free:
                     raise Ambiguous(f"symbol {symbol} may not be held at trigger {t}")
@@ -519,9 +577,10 @@ class Block:
                 state = "yes"
             if state == "no" and in_window:
                 raise Ambiguous(f"symbol {symbol} not held at trigger {t} inside the window")
-            accepted = state == "yes"
-        if not accepted:
-            self.count(TRIGGER_REFUSALS, 2, t)
+            cause = 0 if state == "yes" else CAUSE_NOT_HELD
+
+        if cause:
+            self.refuse(t, symbol, cause)
             result = Capture(t, symbol, offset, 1, in_window)
             result.active = False
             result.count_min = result.count_max = 0
@@ -530,13 +589,33 @@ class Block:
         capture = Capture(t, symbol, offset, self.capture_length, in_window, free)
         if maybe_refused:
             capture.may_stop = 0
-            self.slack[TRIGGER_REFUSALS] += 1
-            self.errors_unsure |= 4
+            self.pending.append((t + REFUSAL_DELAY, CAUSE_NOT_HELD | symbol << 8, False))
         self.start_segment(capture, t, slot)
         self.capture = capture
         self.captures.append(capture)
         return capture
 
+    def trigger_in_disarm(self, t, symbol, offset):
+        """Accepted and stopped by the disarm, or refused as not armed."""
+        lo, hi, held = self.disarming
+        self.check("CAPTURE_LENGTH", t, what="trigger")
+        if symbol not in held or offset >= symbol_length(symbol) or self.capture_length == 0:
+            raise Ambiguous(f"trigger at {t} while a disarm takes effect")
+        capture = Capture(t, symbol, offset, self.capture_length, False)
+        self.check(f"PHASE{symbol}", t, before=4, after=LATENCY + 4, what=f"playout start of symbol {symbol}")
+        capture.segment_samples = held[symbol]
+        capture.segment_phase = self.phase[symbol]
+        stop = hi + PIPELINE
+        if capture.boundary is not None and capture.read_time(capture.boundary) <= stop:
+            raise Ambiguous(f"trigger at {t} in a disarm reaches the next symbol")
+        last = capture.samples_before(stop + 1)
+        self.finish_segment_partial(capture, last)
+        capture.count_min, capture.count_max = 0, last
+        capture.active = False
+        self.captures.append(capture)
+        self.pending.append((t + REFUSAL_DELAY, CAUSE_NOT_ARMED | symbol << 8, False))
+        return capture
+
     def stop_playout(self, lo, hi):
         capture = self.capture
         if capture is None:
@@ -587,6 +666,10 @@ class Block:
         self.errors = 0
         self.errors_unsure = 0
         self.symbols = 0
+        # A refusal still in flight is lost with the others, so none survives
+        epoch = self.refusal_epoch
+        self.refusal_reset()
+        self.refusal_epoch = epoch + 1
         self.core_reset_span = (lo, release_time + CORE_RELEASE)
 
     def ctrl_reset(self, assert_time, release_time):
@@ -612,8 +695,9 @@ class Block:
         if strobe != 0xF or address % 4:
             return SLVERR
         if address in CORE_SIDE:
+            # From the first cycle after the reset ends, an access is normal
             span = self.core_reset_span
-            if span is not None and span[0] - 2 * CTRL_ACT <= hi and lo <= span[1] + 2 * CTRL_ACT:
+            if span is not None and span[0] - 2 * CTRL_ACT <= hi and lo < span[1]:
                 if not (span[0] + RESET_ACT + CTRL_ACT <= lo and hi <= span[1] - CTRL_ACT):
                     raise Ambiguous(f"core-side write at {lo} close to a core reset edge")
                 return SLVERR
@@ -632,6 +716,12 @@ class Block:
                 self.arming_slot = None
                 self.boundaries = 0
             elif self.arm and not arm:
+                # A trigger while the disarm takes effect may still find the
+                # monitor armed, so the held symbols are kept for it
+                if self.arm_state == "armed" and self.capture is None:
+                    held = {slot.symbol: slot.samples for slot in self.slots
+                            if slot.kind == "xform" and not slot.discard and slot.held(lo) == "yes"}
+                    self.disarming = (lo, hi, held)
                 self.arm = 0
                 self.disarm(lo, hi)
             return OKAY
@@ -639,10 +729,14 @@ class Block:
             self.window("ERRORS", lo, hi)
             for bit, counter in enumerate(COUNTER_ADDRESSES):
                 if data >> bit & 1:
+                    self.window(f"CLEAR{bit}", lo, hi)
                     self.errors &= ~(1 << bit)
                     self.errors_unsure &= ~(1 << bit)
                     self.counters[counter] = 0
                     self.slack[counter] = 0
+            if data & 4:
+                self.refusals = {0}
+                self.refusal_epoch += 1
             return OKAY
         if address == N_RB:
             value = data & 0x1FF
@@ -680,7 +774,7 @@ class Block:
             self.window(f"PHASE{symbol}", lo, hi)
             self.phase[symbol] = data
             return OKAY
-        if address in (ID, STATUS) + COUNTER_ADDRESSES + (SYMBOLS,):
+        if address in (ID, STATUS, REFUSAL) + COUNTER_ADDRESSES + (SYMBOLS,):
             return OKAY
         return SLVERR
 
@@ -731,7 +825,7 @@ class Block:
             return 0, 0xFFFFFFFF, SLVERR
         if address in CORE_SIDE:
             span = self.core_reset_span
-            if span is not None and span[0] <= t <= span[1] + 2 * CTRL_ACT:
+            if span is not None and span[0] <= t < span[1]:
                 if span[0] + RESET_ACT + CTRL_ACT <= t <= span[1] - CTRL_ACT:
                     return 0, 0xFFFFFFFF, SLVERR
                 raise Ambiguous(f"core-side read at {t} close to a core reset edge")
@@ -757,6 +851,13 @@ class Block:
             return value, 0xFFFFFFFF, OKAY, min(65535, value + self.slack[address])
         if address == SYMBOLS:
             return self.symbols_done(t), 0xFFFFFFFF, OKAY
+        if address == REFUSAL:
+            # Bits on which every possible value agrees; 0 is possible only
+            # together with TRIGGER_REFUSALS at 0
+            common = 0xFFFFFFFF
+            for value in self.refusals:
+                common &= ~(value ^ max(self.refusals))
+            return max(self.refusals) & common, common, OKAY, frozenset(self.refusals)
         if PHASE <= address < PHASE + 4 * 28 and address % 4 == 0:
             return self.phase[(address - PHASE) // 4], 0xFFFFFFFF, OKAY
         if address == TWIDDLE_DATA:
