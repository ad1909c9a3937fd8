diff --git a/model/block.py b/model/block.py
index 462f121..107e025 100644
--- a/model/block.py
+++ b/model/block.py
@@ -54,6 +54,34 @@ LATENCY = 9
 REFUSAL_DELAY = 3
 DONE_DELAY = 2
 
+# Core edges from the arrival of a write's address and data to the first
+# core edge that sees the new setting
+SETTING_DELAY = 2
+
+# Core cycles from the first control edge with ctrl_rst_n low to the edge
+# at which the control reset takes effect
+CTRL_EFFECT = 2
+
+
+def ctrl_reset_write(assert_time, release_time, arrival):
+    """Outcome of a write whose address and data arrive at edge arrival,
+    against a control reset asserted for the edges assert_time to
+    release_time - 1.
+
+    A write that arrives before the edge at which the reset takes effect is
+    whole, and one that arrives at that edge is lost with its response. A
+    later one waits for the reset to end. Returns "whole", "lost" or the
+    cycle at which the waiting write arrives."""
+    effect = assert_time + CTRL_EFFECT
+    end = release_time + CTRL_RELEASE
+    if arrival < effect:
+        return "whole"
+    if arrival == effect:
+        return "lost"
+    if arrival >= end:
+        raise ValueError(f"write at {arrival} after the control reset ends at {end}")
+    return end
+
 
 class Ambiguous(Exception):
     """The specification leaves the outcome of this stimulus open."""
@@ -206,6 +234,8 @@ class Block:
         self.arm = 0
         self.chain = 0
         self.n_rb = 273
+        self.n_rb_before = 273
+        self.n_rb_from = 0
         self.shift_mask = 0xFFF
         self.capture_length = 4384
         self.twiddle_index = 0
@@ -424,10 +454,14 @@ class Block:
         slot.take(symbol)
         return slot
 
+    def n_rb_seen(self, t):
+        """N_RB as the core sees it at the edge of cycle t."""
+        return self.n_rb if t >= self.n_rb_from else self.n_rb_before
+
     def start_symbol(self, t, symbol):
         self.check("N_RB", t, what="fill start")
         slot = self.allocate(t, symbol)
-        self.current = {"symbol": symbol, "slot": slot, "n_rb": self.n_rb, "discard": False}
+        self.current = {"symbol": symbol, "slot": slot, "n_rb": self.n_rb_seen(t), "discard": False}
 
     def end_fill(self, t):
         fill = self.current
@@ -505,7 +539,7 @@ class Block:
         beat = tuser & 15
         fill = self.current
         continuing = fill is not None and fill["symbol"] == symbol
-        n_rb = fill["n_rb"] if continuing else self.n_rb
+        n_rb = fill["n_rb"] if continuing else self.n_rb_seen(t)
         if not continuing:
             self.check("N_RB", t, what="data beat validity")
         if symbol > 27 or beat > 5 or prb >= n_rb:
@@ -738,7 +772,9 @@ class Block:
     # Registers
     # ------------------------------------------------------------------------
 
-    def write(self, lo, hi, address, data, strobe):
+    def write(self, lo, hi, address, data, strobe, arrival=None):
+        """Write with its window (lo, hi); arrival is the edge at which its
+        address and data have both arrived, where the bench knows it."""
         if self.ctrl_reset_span and self.ctrl_reset_span[0] <= hi and lo < self.ctrl_reset_span[1]:
             raise ValueError(f"write at {lo} during a control reset")
         if strobe != 0xF or address % 4:
@@ -798,7 +834,13 @@ class Block:
             value = data & 0x1FF
             if value == 0 or value > 273:
                 return SLVERR
-            self.window("N_RB", lo, hi)
+            # The core sees the new value from a known edge, so a fill that
+            # starts next to the write is decided
+            if arrival is None:
+                self.window("N_RB", lo, hi)
+                arrival = lo
+            self.n_rb_before = self.n_rb_seen(arrival)
+            self.n_rb_from = arrival + SETTING_DELAY
             self.n_rb = value
             return OKAY
         if address == SHIFT_MASK:
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index d2a74c7..495b75f 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -130,16 +130,19 @@ def ring_bank(word):
     return bin(word).count("1") & 1
 
 
-def staggered(s, start, symbol, first_prbs, count, seed, scale=0):
+def staggered(s, start, symbol, first_prbs, count, seed, scale=0, stop=None):
     """Layers take turns PRB by PRB, each from its own first PRB, one beat a cycle.
 
-    Layer l delivers PRBs first_prbs[l] to first_prbs[l] + count - 1. Returns
-    the cycle after the last beat."""
+    Layer l delivers PRBs first_prbs[l] to first_prbs[l] + count - 1. With
+    stop, only the first stop beats are sent and tap_tlast never comes.
+    Returns the cycle after the last beat."""
     order = [(layer, first + index, beat) for index in range(count)
              for layer, first in enumerate(first_prbs) for beat in range(6)]
+    whole = stop is None
+    order = order[:stop]
     for number, (layer, prb, beat) in enumerate(order):
         data = data_word(seed, layer, prb, beat, 1, scale) << 32 | data_word(seed, layer, prb, beat, 0, scale)
-        s.beat(start + number, tuser_data(symbol, layer, prb, beat), data, tlast=number == len(order) - 1)
+        s.beat(start + number, tuser_data(symbol, layer, prb, beat), data, tlast=whole and number == len(order) - 1)
     return start + len(order)
 
 
@@ -568,11 +571,76 @@ def ctrl_reset():
     s.read(model.REFUSAL, at=last0 + 120)
     s.trigger(last0 + 14200, 0, 0)
     s.read(model.SYMBOLS, at=last0 + 14300, mode=sc.READ_RELATIVE, slot=0)
-    final_reads(s)
+
+    # An ERRORS write whose address and data arrive at the edge at which a
+    # control reset takes effect is lost whole, so DONE, TRIGGER_REFUSED,
+    # their counter and REFUSAL stay. One a control cycle earlier takes
+    # effect whole, and one a cycle later waits for the reset to end.
+    transform = 28000 // BUTTERFLIES
+    s.write(model.CAPTURE_LENGTH, 300, at=last0 + 14200 + done_delay(600) + 40)
+    done_and_refusal(s, 0)
+    for step in (0, -1):
+        assert_time = sc.even(s.axi_time + 40)
+        s.reset_write(model.ERRORS, 0x1F, assert_time, assert_time + 200, step)
+        s.ctrl_reset(assert_time, assert_time + 200)
+        for address in (model.ERRORS, model.TRIGGER_REFUSALS, model.REFUSAL):
+            s.read(address)
+    s.write(model.CAPTURE_LENGTH, 300)
+    s.write(model.CONTROL, chain << 4 | ARM)
+    time_now = s.axi_time + 10
+    s.beat(time_now, tuser_data(13, 0, 0, 0), 0)
+    s.beat(time_now + 2, tuser_data(14, 0, 0, 0), 0)
+    _, last1 = s.deliver(time_now + 4, 1, 0b0101, 50, 60, 0x5011)
+    done_and_refusal(s, 1, at=last1 + transform + 200)
+    assert_time = sc.even(s.axi_time + 40)
+    s.reset_write(model.ERRORS, 0x1F, assert_time, assert_time + 200, 1)
+    s.ctrl_reset(assert_time, assert_time + 200)
+    for address in (model.ERRORS, model.TRIGGER_REFUSALS, model.REFUSAL):
+        s.read(address)
+
+    # A twiddle write lost in the same way leaves its staged lane as it
+    # was. Lane 0 of group 5 is staged with its table entry, the lost write
+    # would replace it, and the other three lanes are written after the
+    # reset, out of order on purpose, so that the group stores lane 0 as
+    # staged. A whole layer on every PRB then reaches entry 20 in the
+    # transform.
+    s.write(model.TWIDDLE_INDEX, 20)
+    s.write(model.TWIDDLE_DATA, TABLES[0][20])
+    s.write(model.TWIDDLE_INDEX, 20)
+    assert_time = sc.even(s.axi_time + 40)
+    s.reset_write(model.TWIDDLE_DATA, 0x80007FFF, assert_time, assert_time + 200, 0)
+    s.ctrl_reset(assert_time, assert_time + 200)
+    s.read(model.TWIDDLE_INDEX)
+    s.write(model.TWIDDLE_INDEX, 21)
+    for entry in (21, 22, 23):
+        s.write(model.TWIDDLE_DATA, TABLES[0][entry])
+    s.read(model.TWIDDLE_INDEX)
+    s.write(model.CAPTURE_LENGTH, 300)
+    s.write(model.CONTROL, chain << 4 | ARM)
+    time_now = s.axi_time + 10
+    s.beat(time_now, tuser_data(13, 0, 0, 0), 0)
+    s.beat(time_now + 2, tuser_data(14, 0, 0, 0), 0)
+    _, last2 = s.deliver(time_now + 4, 2, 0b0001, 0, 273, 0x5012)
+    s.trigger(last2 + transform + 200, 2, 1000)
+    final_reads(s, at=last2 + transform + 200 + done_delay(300) + 40)
     s.end(s.axi_time)
     return s
 
 
+def done_and_refusal(s, symbol, at=None):
+    """Clear ERRORS, capture held symbol whole, then refuse symbol 30.
+
+    Leaves ERRORS at DONE and TRIGGER_REFUSED (0x14), read back."""
+    s.write(model.ERRORS, 0x1F, at=at)
+    trigger = s.axi_time + 20
+    s.trigger(trigger, symbol, 0)
+    refused = trigger + done_delay(300) + 20
+    s.trigger(refused, 30, 0)
+    s.read(model.ERRORS, at=refused + 20)
+    s.read(model.TRIGGER_REFUSALS)
+    s.read(model.REFUSAL)
+
+
 def ingress_review():
     s = Scenario("ingress_review", BUTTERFLIES)
     chain = 2
@@ -638,7 +706,129 @@ def ingress_review():
         check = last + 3 * transform + 600
         s.trigger(check, symbols[2], 11)
         time_now = check + 5000
-    final_reads(s)
+
+    # A new symbol that drops an open fill takes that fill's slot, so with
+    # nothing held, single beats of two symbols that alternate drop each
+    # fill and find a slot every time, 3, 4, 2 and 1 cycles apart. Arming
+    # again empties the ring, and the records of bank 1 are taken while
+    # arming. Each series starts with the symbol of the fill that the one
+    # before left open, which goes on.
+    s.write(model.CONTROL, chain << 4, at=time_now)
+    s.write(model.CONTROL, chain << 4 | ARM)
+    time_now = s.weights(s.axi_time + 10, chain, 14, 0x5EEDE) + 4
+    s.beat(time_now, tuser_data(13, 0, 0, 0), 0)
+    s.beat(time_now + 2, tuser_data(14, 0, 0, 0), 0)
+    s.write(model.ERRORS, 0x03, at=time_now - 40)
+    time_now += 4
+    for series, spacing in enumerate((3, 4, 2, 1)):
+        if series:
+            s.write(model.ERRORS, 0x03, at=time_now - 60)
+        for index in range(13):
+            s.beat(time_now + spacing * index, tuser_data((5, 6)[index % 2], 0, 10 + index, 0),
+                   hashed_word(0x6300 + series, index))
+        s.read(model.FRAME_DROPS, at=time_now + 100)
+        s.read(model.SLOT_DROPS)
+        time_now = s.axi_time + 100
+
+    # Two symbols held and a third open: a fourth symbol 1 or 64 cycles
+    # after the third's first beat takes the third's slot, so the oldest
+    # held symbol stays and a later trigger for it is accepted. The second
+    # time the third symbol evicts the first, and the trigger is for the
+    # second, by then the oldest.
+    _, last = s.deliver(time_now + 200, 1, 0b0001, 30, 10, 0x6401)
+    _, last = s.deliver(last + 1, 2, 0b0001, 30, 10, 0x6402)
+    time_now = last + 2 * transform + 200
+    for (opened, dropping), delay, oldest in (((3, 4), 1, 1), ((5, 6), 64, 2)):
+        s.deliver(time_now, opened, 0b0001, 30, 10, 0x6400 + opened, last=min(delay, 20), span=min(delay, 20))
+        _, last = s.deliver(time_now + delay, dropping, 0b0001, 30, 10, 0x6400 + dropping)
+        s.write(model.ERRORS, 0x04, at=last + 20)
+        trigger = s.axi_time + 20
+        s.trigger(trigger, oldest, 100)
+        s.read(model.REFUSAL, at=trigger + 20)
+        time_now = max(trigger + LATENCY + cadence_offset(500), last + transform) + 200
+
+    # Inside the trigger window: symbols 15 to 17 held and a stray beat of
+    # symbol 26 after the tap_tlast beat of 17, which opens a fill in the
+    # slot of 15. Symbol 18 opens its delivery window at A(17) while the
+    # capture from 16 reads 16 and needs 17, so it drops the stray fill and
+    # takes its slot, and the capture runs to the end of 18.
+    air = {15: time_now + 3000}
+    for symbol in (16, 17, 18):
+        air[symbol] = air[symbol - 1] + period(symbol - 1)
+    s.deliver(air[15] - 2000, 15, 0b0100, 100, 20, 0x6515)
+    for symbol in (16, 17):
+        s.deliver(air[symbol - 1] + 1, symbol, 0b0100, 100, 20, 0x6500 + symbol)
+    s.write(model.ERRORS, 0x03, at=air[16] + 600)
+    s.beat(air[16] + 2480, tuser_data(26, 0, 7, 2), hashed_word(0x6526, 0))
+    length = chain_length(16, 3)
+    s.write(model.CAPTURE_LENGTH, length, at=air[16] + 3000)
+    entry = s.window_trigger(air[16], 16, 0, 15631)
+    s.deliver(air[17], 18, 0b0100, 100, 20, 0x6518)
+    s.read(model.FRAME_DROPS, at=air[17] + 200)
+    s.read(model.SLOT_DROPS)
+    time_now = entry["time"] + LATENCY + cadence_offset(length) + 100
+
+    # A stray fill of symbol 15 with several open entries, dropped by symbol
+    # 5, which takes its slot 0 after arming. The stray fill's layers 0 and 1
+    # run on PRBs 44 and 46 up into those of symbol 5 and its layers 2 and 3
+    # on PRBs that symbol 5 never reaches, so that a dropped entry, add or
+    # write-back that reaches the new fill changes its samples. Symbol 5
+    # starts 3, 7 and 40 cycles after the stray fill's last beat, with adds
+    # of the stray fill still due, with one of its write-backs still due,
+    # and with all written back, ends one cycle before A(5) and is captured
+    # whole.
+    for delay, seed in ((3, 0x6600), (7, 0x6610), (40, 0x6620)):
+        s.write(model.CONTROL, chain << 4, at=time_now)
+        s.write(model.CONTROL, chain << 4 | ARM)
+        time_now = s.axi_time + 40
+        s.beat(time_now, tuser_data(14, 0, 0, 0), 0)
+        s.beat(time_now + 2, tuser_data(13, 0, 0, 0), 0)
+        s.write(model.ERRORS, 0x03, at=time_now - 60)
+        last = staggered(s, time_now + 4, 15, [44, 46, 120, 180], 10, seed + 15, stop=9 * 24 + 15) - 1
+        _, last = s.deliver(last + delay, 5, 0b0011, 53, 20, seed + 5, flags=FLAG_INTERLEAVE)
+        s.read(model.FRAME_DROPS, at=last + 30)
+        s.read(model.SLOT_DROPS)
+        length = symbol_length(5)
+        s.write(model.CAPTURE_LENGTH, length)
+        entry = s.window_trigger(last + 1, 5, 0, 15000)
+        time_now = entry["time"] + LATENCY + cadence_offset(length) + 100
+
+    # A stray fill that holds the highest accumulate entries when it is
+    # dropped. A broken symbol of single beats on bank-0 words ends with
+    # tap_tlast, and its write-backs keep the lowest entries busy, so the
+    # stray fill of symbol 15 that follows at once takes entries 6 and 7
+    # behind six beats, 7 and 8 behind seven, and 8 and 9 behind ten and a
+    # single-beat symbol whose first beat holds those write-backs off.
+    # Symbol 5 drops the stray fill 1, 3 and 5 cycles after its last beat,
+    # takes its slot with its first beat at A(4) and is captured whole, late
+    # enough for the transforms of the broken symbols queued ahead of it.
+    # Half of the stray words are words of symbol 5, and no beat of symbol
+    # 5 reaches the others.
+    stray = [(0, 53, 1), (1, 120, 0), (2, 55, 1), (3, 130, 0), (0, 58, 0), (1, 140, 0)]
+    for flooded, single, delay, seed in ((6, False, 1, 0x6700), (7, False, 3, 0x6710), (10, True, 5, 0x6720)):
+        s.write(model.CONTROL, chain << 4, at=time_now)
+        s.write(model.CONTROL, chain << 4 | ARM)
+        time_now = s.axi_time + 40
+        s.beat(time_now, tuser_data(13, 0, 0, 0), 0)
+        s.beat(time_now + 2, tuser_data(14, 0, 0, 0), 0)
+        s.write(model.ERRORS, 0x03, at=time_now - 60)
+        time_now = flood(s, time_now + 4, 4, 0, flooded, seed + 4)
+        if single:
+            s.beat(time_now, tuser_data(6, 0, 3, 0), hashed_word(seed, 50) << 32 | hashed_word(seed, 51), tlast=True)
+            time_now += 1
+        for number, (layer, prb, beat) in enumerate(stray):
+            s.beat(time_now + number, tuser_data(15, layer, prb, beat),
+                   hashed_word(seed, number) << 32 | hashed_word(seed, number + 99))
+        air = time_now + len(stray) - 1 + delay
+        _, last = s.deliver(air, 5, 0b0011, 53, 20, seed + 5, flags=FLAG_INTERLEAVE)
+        s.read(model.FRAME_DROPS, at=last + 30)
+        s.read(model.SLOT_DROPS)
+        length = symbol_length(5)
+        s.write(model.CAPTURE_LENGTH, length)
+        entry = s.window_trigger(air + period(4), 5, 0, 15000)
+        time_now = entry["time"] + LATENCY + cadence_offset(length) + 100
+
+    final_reads(s, at=time_now)
     s.end(s.axi_time)
     return s
 
@@ -1088,7 +1278,24 @@ def stream_rules():
             raise ValueError(f"clear of DONE at {write} moved")
         s.read(model.ERRORS, at=write + sc.AXI_COST + 6, slot=2,
                sweep=(model.DONE, 0, model.DONE, sweep_position(index, steps)))
-    final_reads(s)
+
+    # N_RB written just before the first beat of a fill: the core sees the
+    # new value from the second edge after the write's address and data
+    # arrive, and the whole fill keeps the value of its first beat. Layer 0
+    # covers PRBs 0 to 272, then layer 1 PRBs 0 to 5, and the symbol is
+    # captured inside the trigger window. Every sample depends on every
+    # bin, so eight samples a capture show a wrong N_RB, and the bench's
+    # messages still name both faulty captures.
+    s.write(model.CAPTURE_LENGTH, 8, at=s.axi_time + 100)
+    s.write(model.N_RB, 26)
+    time_now = s.axi_time + 100
+    for symbol, value, lead in ((1, 273, 2), (2, 26, 2), (3, 273, 1), (4, 26, 1)):
+        write = s.write(model.N_RB, value, at=time_now)
+        s.deliver(write + lead, symbol, 0b0001, 0, 273, 0xA100 + symbol, flags=FLAG_NO_TLAST)
+        _, last = s.deliver(write + lead + 6 * 273, symbol, 0b0010, 0, 6, 0xA100 + symbol)
+        entry = s.window_trigger(last, symbol, 0, 15000)
+        time_now = entry["time"] + LATENCY + cadence_offset(8) + 100
+    final_reads(s, at=time_now)
     s.end(s.axi_time)
     return s
 
diff --git a/tests/cases/scenario.py b/tests/cases/scenario.py
index d1c35f0..71839e7 100644
--- a/tests/cases/scenario.py
+++ b/tests/cases/scenario.py
@@ -43,6 +43,9 @@ READ_KEEP     = 0x20
 READ_FIRST    = 0x40
 READ_LAST     = 0x80
 
+# Write flag: the write is lost to a control reset and has no response
+WRITE_LOST    = 0x20
+
 ACCEPT_NO     = 0
 ACCEPT_YES    = 1
 ACCEPT_EITHER = 2
@@ -182,12 +185,39 @@ class Scenario:
     def write(self, address, data, at=None, strobe=0xF, order=0, slow=False):
         start = self.axi_slot(at, AXI_COST + 8 * slow)
         record = self.command(OP_WRITE, order | slow << 4, start, address, data, strobe, 0)
+        arrival = start + 2 * (order != 0)
 
         def action(block):
-            record[5] = block.write(start, start + AXI_COST, address, data, strobe)
+            record[5] = block.write(start, start + AXI_COST, address, data, strobe, arrival)
         self.event(start, 1, action)
         return start
 
+    def reset_write(self, address, data, assert_time, release_time, step):
+        """Write whose address and data arrive step control cycles after the
+        edge at which the control reset of assert_time takes effect.
+
+        Call it before ctrl_reset for the same reset. Returns the outcome."""
+        assert_time, release_time = even(assert_time), even(release_time)
+        arrival = assert_time + model.CTRL_EFFECT + 2 * step
+        if self.axi_slot(arrival) != arrival:
+            raise ValueError(f"{self.name}: write at the control reset of {assert_time} moved")
+        outcome = model.ctrl_reset_write(assert_time, release_time, arrival)
+        end = release_time + model.CTRL_RELEASE
+        # A lost write is watched for a response up to two control cycles
+        # before the reset ends, so that the next transfer starts on time
+        flags = WRITE_LOST if outcome == "lost" else 0
+        record = self.command(OP_WRITE, flags, arrival, address, data, 0xF, 0, end - 4)
+        if outcome == "lost":
+            return outcome
+        start = arrival if outcome == "whole" else outcome
+
+        def action(block):
+            record[5] = block.write(start, start + AXI_COST, address, data, 0xF, start)
+        # A whole write is taken before a reset event of the same cycle
+        self.event(start, -1 if outcome == "whole" else 1, action)
+        self.axi_time = max(self.axi_time, start + AXI_COST)
+        return outcome
+
     def read(self, address, at=None, mode=READ_EXACT, slot=0, slow=False, keep=False, sweep=None, match=-1):
         """Register read judged against the model.
 
