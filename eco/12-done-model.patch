diff --git a/model/block.py b/model/block.py
index 458ed8e..462f121 100644
--- a/model/block.py
+++ b/model/block.py
@@ -30,10 +30,13 @@ SYMBOLS = 0x034
 REFUSAL = 0x038
 PHASE = 0x100
 
-BLOCK_ID = 0x48520101
+BLOCK_ID = 0x48520102
 COUNTER_ADDRESSES = (SLOT_DROPS, FRAME_DROPS, TRIGGER_REFUSALS, UNDERRUNS)
 CORE_SIDE = (ERRORS, TWIDDLE_DATA) + COUNTER_ADDRESSES + (SYMBOLS, REFUSAL)
 
+# ERRORS bit of a capture that delivered its last sample
+DONE = 1 << 4
+
 # Refusal causes
 CAUSE_NOT_ARMED = 1
 CAUSE_PLAYOUT = 2
@@ -49,6 +52,7 @@ CTRL_RELEASE = 8
 DRAIN_MAX = 32
 LATENCY = 9
 REFUSAL_DELAY = 3
+DONE_DELAY = 2
 
 
 class Ambiguous(Exception):
@@ -188,8 +192,10 @@ class Block:
         self.errors_unsure = 0
         self.symbols = 0
         self.refusal_reset()
+        self.done_events = deque()
         self.stop_window = None
         self.disarming = None
+        self.disarm_cut = None
         self.core_idle()
 
     # ------------------------------------------------------------------------
@@ -241,26 +247,42 @@ class Block:
         self.pending = deque()
         self.refusal_epoch = 0
 
-    def refuse(self, t, symbol, cause):
-        self.pending.append((t + REFUSAL_DELAY, cause | (symbol & 31) << 8, True))
+    def refuse(self, t, symbol, *causes):
+        values = frozenset(cause | (symbol & 31) << 8 for cause in causes)
+        self.pending.append((t + REFUSAL_DELAY, values, True))
 
     def land_refusals(self, t):
         """Count the refusals whose edge comes before t."""
         while self.pending and self.pending[0][0] < t:
-            when, value, certain = self.pending.popleft()
+            when, values, certain = self.pending.popleft()
             self.refusal_epoch += 1
             cleared = any(lo <= when <= hi for lo, hi in self.windows.get("CLEAR2", []))
             if cleared or not certain:
                 # Counted after the clear in both registers, or before it in neither
                 self.slack[TRIGGER_REFUSALS] += 1
                 self.errors_unsure |= 4
-                self.refusals.add(value)
+                self.refusals |= values
                 if cleared:
-                    self.refusals = {0, value} if self.counters[TRIGGER_REFUSALS] == 0 else {value}
+                    self.refusals = {0} | values if self.counters[TRIGGER_REFUSALS] == 0 else set(values)
                 continue
             self.counters[TRIGGER_REFUSALS] = min(65535, self.counters[TRIGGER_REFUSALS] + 1)
             self.errors |= 4
-            self.refusals = {value}
+            self.refusals = set(values)
+
+    def capture_done(self, capture, certain):
+        """DONE rises two cycles after the last sample of a whole capture."""
+        self.done_events.append((capture.end + DONE_DELAY, certain))
+
+    def land_done(self, t):
+        while self.done_events and self.done_events[0][0] < t:
+            when, certain = self.done_events.popleft()
+            cleared = any(lo <= when <= hi for lo, hi in self.windows.get("CLEAR4", []))
+            if certain and not cleared:
+                self.errors |= DONE
+                self.errors_unsure &= ~DONE
+            elif not self.errors & DONE or self.errors_unsure & DONE:
+                # Set before the clear, after it, or not at all
+                self.errors_unsure |= DONE
 
     def in_core_reset(self, t):
         span = self.core_reset_span
@@ -283,7 +305,9 @@ class Block:
                 self.finish_segment(capture, capture.length)
                 capture.active = False
                 self.capture = None
+                self.capture_done(capture, capture.may_stop is None)
             break
+        self.land_done(t)
         for slot in self.slots:
             if slot.kind == "xform" and slot.discard and slot.done_hi <= t:
                 slot.kind = "free"
@@ -545,7 +569,19 @@ class Block:
         disarming = self.disarming
         if disarming is not None and disarming[0] <= t <= disarming[1] and self.arm_state == "off":
             return self.trigger_in_disarm(t, symbol, offset)
+        cut = self.disarm_cut
+        if cut is not None and cut[0] <= t <= min(cut[1], cut[2]):
+            # The capture runs until the disarm takes effect or its last
+            # sample, and not armed holds from the disarm on, whether the
+            # playout has stopped or not
+            self.refuse(t, symbol, CAUSE_PLAYOUT, CAUSE_NOT_ARMED)
+            return self.refused(t, symbol, offset, in_window)
         self.check("CONTROL", t, what="trigger")
+
+        # Not armed outranks a playout, also one whose stop is still open
+        if self.arm_state != "armed":
+            self.refuse(t, symbol, CAUSE_NOT_ARMED)
+            return self.refused(t, symbol, offset, in_window)
         self.check("CAPTURE_LENGTH", t, what="trigger")
 
         # A capture runs up to the cycle of its last sample on ref_data, and
@@ -561,9 +597,7 @@ class Block:
         # Cause, the lowest code that holds
         maybe_refused = False
         slot = None
-        if self.arm_state != "armed":
-            cause = CAUSE_NOT_ARMED
-        elif capture is not None:
+        if capture is not None:
             cause = CAUSE_PLAYOUT
         elif symbol >= 28 or offset >= symbol_length(symbol) or self.capture_length == 0:
             cause = CAUSE_REQUEST
@@ -581,20 +615,23 @@ class Block:
 
         if cause:
             self.refuse(t, symbol, cause)
-            result = Capture(t, symbol, offset, 1, in_window)
-            result.active = False
-            result.count_min = result.count_max = 0
-            self.captures.append(result)
-            return result
+            return self.refused(t, symbol, offset, in_window)
         capture = Capture(t, symbol, offset, self.capture_length, in_window, free)
         if maybe_refused:
             capture.may_stop = 0
-            self.pending.append((t + REFUSAL_DELAY, CAUSE_NOT_HELD | symbol << 8, False))
+            self.pending.append((t + REFUSAL_DELAY, frozenset({CAUSE_NOT_HELD | symbol << 8}), False))
         self.start_segment(capture, t, slot)
         self.capture = capture
         self.captures.append(capture)
         return capture
 
+    def refused(self, t, symbol, offset, in_window):
+        result = Capture(t, symbol, offset, 1, in_window)
+        result.active = False
+        result.count_min = result.count_max = 0
+        self.captures.append(result)
+        return result
+
     def trigger_in_disarm(self, t, symbol, offset):
         """Accepted and stopped by the disarm, or refused as not armed."""
         lo, hi, held = self.disarming
@@ -612,8 +649,10 @@ class Block:
         self.finish_segment_partial(capture, last)
         capture.count_min, capture.count_max = 0, last
         capture.active = False
+        if last == capture.length and capture.end + DONE_DELAY <= hi:
+            self.capture_done(capture, False)
         self.captures.append(capture)
-        self.pending.append((t + REFUSAL_DELAY, CAUSE_NOT_ARMED | symbol << 8, False))
+        self.pending.append((t + REFUSAL_DELAY, frozenset({CAUSE_NOT_ARMED | symbol << 8}), False))
         return capture
 
     def stop_playout(self, lo, hi):
@@ -638,11 +677,20 @@ class Block:
         capture.active = False
         self.capture = None
 
+        # A stop seen by the core in the cycle of the last sample on
+        # ref_data or in the next ends the capture without DONE, so only a
+        # stop that may come later leaves DONE open
+        if last == capture.length and capture.end + DONE_DELAY <= hi:
+            self.capture_done(capture, False)
+
     # ------------------------------------------------------------------------
     # Arming, disarm and resets
     # ------------------------------------------------------------------------
 
     def disarm(self, lo, hi):
+        # A capture whose last sample was on ref_data in the cycle before lo
+        # sets DONE only if the core sees the disarm from lo + 1 on
+        self.done_events = deque((when, certain and when <= lo) for when, certain in self.done_events)
         self.stop_playout(lo, hi)
         for slot in self.slots:
             if slot.kind == "xform":
@@ -659,6 +707,7 @@ class Block:
             if slot.kind == "xform" and lo - PIPELINE <= slot.done_hi and slot.done_lo <= hi + PIPELINE:
                 raise Ambiguous(f"transform ends ({slot.done_lo}, {slot.done_hi}) close to the core reset at {lo}")
         self.stop_playout(lo, hi)
+        self.done_events.clear()
         self.core_idle()
         self.window("ERRORS", lo, hi)
         self.counters = {address: 0 for address in COUNTER_ADDRESSES}
@@ -722,6 +771,9 @@ class Block:
                     held = {slot.symbol: slot.samples for slot in self.slots
                             if slot.kind == "xform" and not slot.discard and slot.held(lo) == "yes"}
                     self.disarming = (lo, hi, held)
+                capture = self.capture
+                if capture is not None and capture.may_stop is None:
+                    self.disarm_cut = (lo, hi, capture.end)
                 self.arm = 0
                 self.disarm(lo, hi)
             return OKAY
@@ -737,6 +789,10 @@ class Block:
             if data & 4:
                 self.refusals = {0}
                 self.refusal_epoch += 1
+            if data & DONE:
+                self.window("CLEAR4", lo, hi)
+                self.errors &= ~DONE
+                self.errors_unsure &= ~DONE
             return OKAY
         if address == N_RB:
             value = data & 0x1FF
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 84d9dc7..d2a74c7 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -36,6 +36,9 @@ DISARM_EDGE = 2
 # Cycles from a trigger to its first sample on ref_data
 LATENCY = 9
 
+# ERRORS bits that firmware clears before a capture and then polls
+WATCHED = model.DONE | 0x8 | 0x4
+
 # Beats of a full-load symbol and one symbol period of them
 FULL_BEATS = 4 * 273 * 6
 SPAN = 36000
@@ -190,6 +193,34 @@ def refusal_reads(s, at=None, slot=1):
     s.read(model.REFUSAL, mode=sc.READ_JOINT, slot=slot)
 
 
+def done_delay(samples):
+    """Cycles from a trigger to the DONE edge of its capture."""
+    return LATENCY + cadence_offset(samples - 1) + model.DONE_DELAY
+
+
+def poll_errors(s, until, at=None):
+    """ERRORS read back to back, as firmware polls it, up to the cycle until."""
+    s.read(model.ERRORS, at=at)
+    while s.axi_time < until:
+        s.read(model.ERRORS)
+
+
+def firmware_capture(s, at, symbol, offset, event_delay):
+    """Clear DONE and the bits it watches, trigger, then poll ERRORS.
+
+    The poll lasts two reads past event_delay cycles after the trigger, where
+    DONE, TRIGGER_REFUSED or UNDERRUN is due. Returns the trigger cycle."""
+    s.write(model.ERRORS, WATCHED, at=at)
+    trigger = s.axi_time + 10
+    s.trigger(trigger, symbol, offset)
+    poll_errors(s, trigger + event_delay + 2 * sc.AXI_COST, at=trigger)
+    return trigger
+
+
+def sweep_position(index, steps):
+    return "first" if index == 0 else "last" if index == len(steps) - 1 else None
+
+
 def final_reads(s, addresses=None, at=None):
     addresses = addresses or [model.ERRORS, model.SLOT_DROPS, model.FRAME_DROPS,
                               model.TRIGGER_REFUSALS, model.UNDERRUNS, model.SYMBOLS, model.STATUS,
@@ -470,10 +501,12 @@ def core_reset():
     s.read(model.SYMBOLS, at=last1 + 14200, mode=sc.READ_RELATIVE, slot=0)
     final_reads(s)
 
-    # With ARM set, a trigger in the first cycle after a reset finds arming
-    # restarted
-    idle = max(s.axi_time, last0 + 14200 + 9 + cadence_offset(2000)) + 20
+    # The capture of symbol 0 sets DONE, which the next reset clears. With
+    # ARM set, a trigger in the first cycle after it finds arming restarted.
+    s.read(model.ERRORS, at=last0 + 14200 + done_delay(2000) + 10)
+    idle = s.axi_time + 20
     first_after = s.core_reset(idle, idle + 40)
+    s.read(model.ERRORS, at=first_after)
     s.trigger(first_after, 27, 0)
     s.read(model.REFUSAL, at=first_after + 20)
     s.read(model.TRIGGER_REFUSALS)
@@ -492,17 +525,23 @@ def ctrl_reset():
     _, last4 = s.deliver(boundary, 4, 0b0101, 50, 60, 0x5004)
     _, last5 = s.deliver(last4 + 15000, 5, 0b0101, 50, 60, 0x5005)
     s.trigger(last4 + 100, 20, 0)
-    s.trigger(last4 + 14200, 4, 10)
-
     s.read(model.REFUSAL, at=last4 + 120)
 
+    # A short capture sets DONE, which the control reset keeps, and the
+    # capture that the reset cuts does not change it
+    s.write(model.CAPTURE_LENGTH, 5, at=last4 + 13000)
+    s.trigger(last4 + 14100, 4, 3000)
+    s.write(model.CAPTURE_LENGTH, 2000, at=last4 + 14150)
+    s.read(model.ERRORS)
+    s.trigger(last4 + 14200, 4, 10)
+
     # Control reset with a capture, a transform and a fill running. REFUSAL
     # is kept, and is read in the first cycle after the reset.
     start6 = last5 + 2000
     _, last6 = s.deliver(start6, 6, 0b0101, 50, 60, 0x5006)
     first_after = s.ctrl_reset(start6 + 300, start6 + 500)
-    for address in (model.REFUSAL, model.ID, model.CONTROL, model.N_RB, model.SHIFT_MASK, model.CAPTURE_LENGTH,
-                    model.TWIDDLE_INDEX, model.PHASE + 16, model.PHASE):
+    for address in (model.REFUSAL, model.ERRORS, model.ID, model.CONTROL, model.N_RB, model.SHIFT_MASK,
+                    model.CAPTURE_LENGTH, model.TWIDDLE_INDEX, model.PHASE + 16, model.PHASE):
         s.read(address, at=first_after if address == model.REFUSAL else None)
     s.write(model.PHASE + 4 * 9, 0x13579BDF, order=2)
     s.read(model.PHASE + 4 * 9)
@@ -643,14 +682,18 @@ def disarm_review():
     for symbol in (16, 17, 18, 19):
         _, last = s.deliver(time_now, symbol, 0b0010, 40, 20, 0x7100 + symbol, span=600)
         time_now = last + 15000
+        if symbol == 19:
+            s.write(model.ERRORS, model.DONE, at=last + 13000)
         if symbol in (17, 19):
             s.trigger(last + 14100, symbol, 50)
 
     # A half 0 held through an idle disarm is gone after re-arming. The
-    # disarm also ends the capture of symbol 19 with samples in flight.
+    # disarm also ends the capture of symbol 19 with samples in flight, which
+    # leaves DONE clear.
     start = time_now
     s.beat(start, tuser_weight(chain, 2, 40, 0), 0x7FFF00007FFF0000)
     s.write(model.CONTROL, chain << 4, at=start + 100)
+    s.read(model.ERRORS)
     s.write(model.CONTROL, chain << 4 | ARM, at=start + 300)
     time_now = s.axi_time + 200
     s.beat(time_now, tuser_weight(chain, 2, 40, 1), 0x7FFF00007FFF0000)
@@ -682,7 +725,8 @@ def disarm_review():
     # in both TRIGGER_REFUSALS and REFUSAL.
     s.write(model.CONTROL, chain << 4, at=check + 9000 + LATENCY + cadence_offset(1000) + 100)
     s.write(model.CAPTURE_LENGTH, 3)
-    for index, offset in enumerate(range(-3, 4)):
+    offsets = range(-3, 4)
+    for index, offset in enumerate(offsets):
         symbol = 16 + index
         s.write(model.ERRORS, 0x04, at=s.axi_time + 2)
         s.write(model.CONTROL, chain << 4 | ARM)
@@ -692,8 +736,42 @@ def disarm_review():
         _, last = s.deliver(time_now + 4, symbol, 0b0001, 0, 2, 0x7300 + symbol)
         disarm = s.write(model.CONTROL, chain << 4, at=last + transform + 300)
         s.trigger(disarm + DISARM_EDGE + offset, symbol, 10)
-        s.read(model.ERRORS, at=disarm + 60)
+        s.read(model.ERRORS, at=disarm + 60, slot=3, sweep=(0x4, 0, 0x4, sweep_position(index, offsets)))
         refusal_reads(s)
+
+    # The same with a capture whose last sample is on ref_data in the cycle
+    # of the trigger, cut by the disarm. Before the edge the trigger finds a
+    # playout (code 2) and the capture ends whole (DONE). From the edge not
+    # armed and the playout hold together and code 1 wins, and the capture
+    # ends as a disarm without DONE. Both are decided by the cycle in which
+    # the core sees ARM clear, so both must change at the step at which the
+    # refusals above start. Two more steps come before the write and one
+    # cycle after its window, where the model still leaves the stop of the
+    # playout open.
+    length = 400
+    s.write(model.CAPTURE_LENGTH, length)
+    for index, offset in enumerate([-DISARM_EDGE - 2] + list(offsets) + [sc.AXI_COST + 1 - DISARM_EDGE]):
+        symbol = 16 + index
+        s.write(model.ERRORS, 0x04 | model.DONE, at=s.axi_time + 2)
+        s.write(model.CONTROL, chain << 4 | ARM)
+        time_now = s.axi_time + 10
+        s.beat(time_now, tuser_data(27, 0, 0, 0), 0)
+        s.beat(time_now + 2, tuser_data(13, 0, 0, 0), 0)
+        _, last = s.deliver(time_now + 4, symbol, 0b0001, 0, 2, 0x7400 + symbol)
+        write = sc.even(last + transform + 300 + done_delay(length))
+        trigger = write + DISARM_EDGE + offset
+        s.trigger(trigger - LATENCY - cadence_offset(length - 1), symbol, 10)
+        if s.write(model.CONTROL, chain << 4, at=write) != write:
+            raise ValueError(f"disarm at {write} moved")
+        s.trigger(trigger, symbol, 20)
+        if offset in offsets:
+            position = sweep_position(offsets.index(offset), offsets)
+            s.read(model.ERRORS, at=write + 60, slot=2, match=3, sweep=(model.DONE, model.DONE, 0, position))
+            s.read(model.REFUSAL, slot=4, match=3,
+                   sweep=(0x7, model.CAUSE_PLAYOUT, model.CAUSE_NOT_ARMED, position))
+        else:
+            s.read(model.ERRORS, at=write + 60)
+            s.read(model.REFUSAL)
     final_reads(s)
     s.end(s.axi_time)
     return s
@@ -866,7 +944,12 @@ def stream_rules():
         time_now = lasts[symbol] + 1
     check = lasts[8] + 3 * 14032 + 200
     s.read(model.SLOT_DROPS, at=check - 100)
+
+    # The capture runs into the dropped symbol 11 and underruns, which firmware
+    # sees with DONE clear
+    s.write(model.ERRORS, WATCHED, at=check - 60)
     s.trigger(check, 10, symbol_length(10) - 50)
+    poll_errors(s, check + cadence_offset(50) + 2 * sc.AXI_COST, at=check)
 
     # Refusals of each cause, each read back; a bad request outranks a
     # symbol that is not held, and SYMBOL keeps 28 to 31 as presented
@@ -976,7 +1059,36 @@ def stream_rules():
         s.read(model.REFUSAL, at=time_now + drain + step + 40)
         s.read(model.TRIGGER_REFUSALS)
         time_now = s.axi_time + 20
-    final_reads(s, at=time_now)
+
+    # Firmware clears DONE, triggers and polls ERRORS: a whole capture sets
+    # DONE, and a refused trigger sets TRIGGER_REFUSED alone. A refused
+    # trigger keeps DONE set, and so does an accepted one until firmware
+    # clears it, so a capture too short for a poll of PLAYING still shows.
+    firmware_capture(s, time_now, 24, 40, done_delay(3))
+    s.trigger(s.axi_time + 10, 30, 0)
+    s.read(model.ERRORS, at=s.axi_time + 20)
+    firmware_capture(s, s.axi_time + 10, 29, 0, model.REFUSAL_DELAY)
+    s.write(model.CAPTURE_LENGTH, 40)
+    s.trigger(s.axi_time + 10, 24, 4000)
+    poll_errors(s, s.axi_time + done_delay(40))
+    s.write(model.CAPTURE_LENGTH, 1)
+    firmware_capture(s, s.axi_time + 10, 24, 4383, done_delay(1))
+
+    # A clear of DONE swept across its setting edge, one cycle a step, from
+    # two cycles before the write to two after its window. Either outcome is
+    # allowed where the write may meet the edge, but DONE must stay clear
+    # before the edge, stay set after it, and show both in the open steps.
+    s.write(model.CAPTURE_LENGTH, 3)
+    steps = range(-2, sc.AXI_COST + 3)
+    base = s.axi_time + 100
+    for index, step in enumerate(steps):
+        write = sc.even(base + 120 * index)
+        s.trigger(write + step - done_delay(3), 24, 40)
+        if s.write(model.ERRORS, model.DONE, at=write) != write:
+            raise ValueError(f"clear of DONE at {write} moved")
+        s.read(model.ERRORS, at=write + sc.AXI_COST + 6, slot=2,
+               sweep=(model.DONE, 0, model.DONE, sweep_position(index, steps)))
+    final_reads(s)
     s.end(s.axi_time)
     return s
 
diff --git a/tests/cases/scenario.py b/tests/cases/scenario.py
index bb2c675..d1c35f0 100644
--- a/tests/cases/scenario.py
+++ b/tests/cases/scenario.py
@@ -34,10 +34,15 @@ READ_STORE    = 1
 READ_RELATIVE = 2
 READ_RANGE    = 3
 READ_JOINT    = 4
+READ_SWEEP    = 5
 
 # Read flag: the value read is also kept in the slot
 READ_KEEP     = 0x20
 
+# Read flags: the first and the last read of a sweep
+READ_FIRST    = 0x40
+READ_LAST     = 0x80
+
 ACCEPT_NO     = 0
 ACCEPT_YES    = 1
 ACCEPT_EITHER = 2
@@ -183,9 +188,21 @@ class Scenario:
         self.event(start, 1, action)
         return start
 
-    def read(self, address, at=None, mode=READ_EXACT, slot=0, slow=False, keep=False):
+    def read(self, address, at=None, mode=READ_EXACT, slot=0, slow=False, keep=False, sweep=None, match=-1):
+        """Register read judged against the model.
+
+        sweep = (field, before, after, position) makes it a step of a sweep in
+        slot: the field holds before or after, never before once after was
+        seen, and both are seen where the model leaves the field open.
+        position is "first", "last" or None. With match, the sweep must find
+        its edge at the same step as the sweep last run in slot match."""
+        flags = mode | slow << 4 | keep * READ_KEEP
+        if sweep is not None:
+            field, before, after, position = sweep
+            flags = READ_SWEEP | slow << 4 | (position == "first") * READ_FIRST | (position == "last") * READ_LAST
         start = self.axi_slot(at, AXI_COST + 8 * slow)
-        record = self.command(OP_READ, mode | slow << 4 | keep * READ_KEEP, start, address, 0, 0, 0, slot)
+        record = self.command(OP_READ, flags, start, address, 0, 0, 0, slot,
+                              0 if sweep is None else field | before << 8 | after << 16 | (match + 1) << 24)
         probes = []
         epochs = []
 
@@ -219,6 +236,8 @@ class Scenario:
             if address == model.REFUSAL:
                 first, second = first[:3], second[:3]
             mask = first[1] & second[1] & ~(first[0] ^ second[0])
+            if sweep is not None and mask & field == field and first[0] & field not in (before, after):
+                raise ValueError(f"read of {address:#x} at {start}: swept field is {first[0] & field:#x}")
             values = [first[0], second[0]] + list(first[3:]) + list(second[3:])
             if address in model.COUNTER_ADDRESSES + (model.SYMBOLS,) and min(values) != max(values):
                 record[0] = OP_READ << 24 | READ_RANGE | (record[0] & (0x10 | READ_KEEP))
