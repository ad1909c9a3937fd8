# ============================================================================
# block.py    Transaction-level model of the whole block
# ============================================================================

import numpy as np

from arithmetic import (SAMPLES, bin_of, cadence_offset, pack, rotate,
                        signed16, symbol_length, time_sample, transform)

OKAY = 0
SLVERR = 2

# Register addresses
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
ERRORS = 0x00C
N_RB = 0x010
SHIFT_MASK = 0x014
CAPTURE_LENGTH = 0x018
TWIDDLE_INDEX = 0x01C
TWIDDLE_DATA = 0x020
SLOT_DROPS = 0x024
FRAME_DROPS = 0x028
TRIGGER_REFUSALS = 0x02C
UNDERRUNS = 0x030
SYMBOLS = 0x034
PHASE = 0x100

BLOCK_ID = 0x48520100
COUNTER_ADDRESSES = (SLOT_DROPS, FRAME_DROPS, TRIGGER_REFUSALS, UNDERRUNS)
CORE_SIDE = (ERRORS, TWIDDLE_DATA) + COUNTER_ADDRESSES + (SYMBOLS,)

# Uncertainty in core cycles around port events
PIPELINE = 10
RESET_ACT = 4
CORE_RELEASE = 4
CTRL_ACT = 8
CTRL_RELEASE = 8
DRAIN_MAX = 32
LATENCY = 9


class Ambiguous(Exception):
    """The specification leaves the outcome of this stimulus open."""


class Slot:
    def __init__(self):
        self.kind = "free"
        self.symbol = None
        self.bins_i = None
        self.bins_q = None
        self.samples = None
        self.tlast = None
        self.done_lo = None
        self.done_hi = None
        self.discard = False

    def take(self, symbol):
        self.kind = "fill"
        self.symbol = symbol
        self.bins_i = np.zeros(SAMPLES, dtype=np.int64)
        self.bins_q = np.zeros(SAMPLES, dtype=np.int64)
        self.samples = None
        self.discard = False

    def held(self, t):
        if self.kind != "xform" or self.discard:
            return "no"
        if t >= self.done_hi:
            return "yes"
        if t < self.done_lo:
            return "no"
        return "maybe"

    def free(self, t):
        if self.kind == "free":
            return "yes"
        if self.kind == "xform" and self.discard:
            if t >= self.done_hi:
                return "yes"
            if t >= self.done_lo:
                return "maybe"
        return "no"

    def busy(self, t):
        if self.kind == "fill":
            return "yes"
        if self.kind != "xform":
            return "no"
        if t >= self.done_hi:
            return "no"
        if t < self.done_lo:
            return "yes"
        return "maybe"


class Capture:
    def __init__(self, trigger, symbol, offset, length, in_window, free=False):
        self.trigger = trigger
        self.free = free
        self.may_stop = None
        self.symbol = symbol
        self.offset = offset
        self.length = length
        self.in_window = in_window
        self.samples = []
        self.count_min = None
        self.count_max = None
        self.segment_symbol = symbol
        self.segment_first = 0
        self.segment_samples = None
        self.segment_phase = None
        self.boundary = self.next_boundary()
        self.end = self.output_time(length - 1)
        self.active = True

    def output_time(self, sample):
        return self.trigger + LATENCY + cadence_offset(sample)

    def read_time(self, sample):
        return self.trigger + cadence_offset(sample)

    def next_boundary(self, symbol=None, first=None):
        """First sample index of the next symbol, or None inside the capture."""
        symbol = self.segment_symbol if symbol is None else symbol
        first = self.segment_first if first is None else first
        position = self.offset if first == 0 else 0
        following = first + symbol_length(symbol) - position
        return following if following < self.length else None

    def reading(self, t):
        """Symbols that the playout reads and needs next at time t, as planned.

        The plan is followed from the trigger, so that a time before the
        symbol that the playout has entered is answered too."""
        if not self.active or t < self.trigger or t > self.end:
            return set()
        symbol, boundary = self.symbol, self.next_boundary(self.symbol, 0)
        while boundary is not None and self.read_time(boundary) <= t:
            symbol = (symbol + 1) % 28
            boundary = self.next_boundary(symbol, boundary)
        needed = {symbol}
        if boundary is not None:
            needed.add((symbol + 1) % 28)
        return needed

    def samples_before(self, t):
        """Number of samples whose output time is below t."""
        low, high = 0, self.length
        while low < high:
            middle = (low + high) // 2
            if self.output_time(middle) < t:
                low = middle + 1
            else:
                high = middle
        return low


class Block:
    def __init__(self, butterflies=2):
        self.butterflies = butterflies
        self.transform_min = 11 * 2048 // butterflies
        self.transform_max = 28000 // butterflies
        self.weights = [[[None] * 4 for _ in range(137)] for _ in range(2)]
        self.twiddle = [None] * 1024
        self.staging = [None] * 4
        self.windows = {}
        self.captures = []
        self.events = []
        self.core_reset_span = None
        self.ctrl_reset_span = None
        self.registers_to_defaults()
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.slack = {address: 0 for address in COUNTER_ADDRESSES}
        self.errors = 0
        self.errors_unsure = 0
        self.symbols = 0
        self.core_idle()

    # ------------------------------------------------------------------------
    # State
    # ------------------------------------------------------------------------

    def registers_to_defaults(self):
        self.arm = 0
        self.chain = 0
        self.n_rb = 273
        self.shift_mask = 0xFFF
        self.capture_length = 4384
        self.twiddle_index = 0
        self.phase = [0x00007FFF] * 28

    def core_idle(self):
        self.arm_state = "arming" if self.arm else "off"
        self.arming_slot = None
        self.boundaries = 0
        self.half0 = None
        self.current = None
        self.slots = [Slot() for _ in range(3)]
        self.last_lo = 0
        self.last_hi = 0
        self.capture = None

    def window(self, name, lo, hi):
        self.windows.setdefault(name, []).append((lo, hi))

    def check(self, name, t, before=0, after=0, what=""):
        for lo, hi in self.windows.get(name, []):
            if lo - after <= t <= hi + before:
                raise Ambiguous(f"{what} at {t} inside the change window of {name} ({lo}, {hi})")

    def check_span(self, name, first, last, what=""):
        for lo, hi in self.windows.get(name, []):
            if lo <= last and first <= hi:
                raise Ambiguous(f"{what} ({first}, {last}) overlaps the change window of {name}")

    def count(self, address, bit, t):
        self.check("ERRORS", t, what="counted event")
        self.counters[address] = min(65535, self.counters[address] + 1)
        self.errors |= 1 << bit
        self.events.append((t, address))

    def in_core_reset(self, t):
        span = self.core_reset_span
        return span is not None and span[0] <= t < span[1]

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def advance(self, t):
        """Bring transforms and the playout up to time t."""
        capture = self.capture
        while capture is not None and capture.active:
            boundary_time = capture.read_time(capture.boundary) if capture.boundary is not None else None
            if boundary_time is not None and boundary_time <= t:
                self.enter_next_symbol(capture, boundary_time)
                continue
            if capture.end < t:
                self.finish_segment(capture, capture.length)
                capture.active = False
                self.capture = None
            break
        for slot in self.slots:
            if slot.kind == "xform" and slot.discard and slot.done_hi <= t:
                slot.kind = "free"

    def finish_segment(self, capture, stop):
        """Emit samples from the open segment up to sample index stop."""
        samples = capture.segment_samples
        symbol = capture.segment_symbol
        position = capture.offset if capture.segment_first == 0 else 0
        phase = capture.segment_phase
        for sample in range(len(capture.samples), stop):
            n = time_sample(symbol, position + sample - capture.segment_first)
            u = pack(int(samples[0][n]), int(samples[1][n]))
            capture.samples.append(pack(*rotate(u, phase)))
        if capture.count_min is None:
            capture.count_min = capture.count_max = stop
            if capture.may_stop is not None:
                capture.count_min = capture.may_stop

    def find_held(self, symbol):
        found = [slot for slot in self.slots if slot.symbol == symbol and slot.kind == "xform" and not slot.discard]
        if len(found) > 1:
            raise Ambiguous(f"symbol {symbol} held twice")
        return found[0] if found else None

    def start_segment(self, capture, t, slot):
        symbol = capture.segment_symbol
        capture.segment_samples = slot.samples
        self.check(f"PHASE{symbol}", t, before=4, after=LATENCY + 4, what=f"playout start of symbol {symbol}")
        capture.segment_phase = self.phase[symbol]

    def enter_next_symbol(self, capture, t):
        self.finish_segment_partial(capture, capture.boundary)
        next_symbol = (capture.segment_symbol + 1) % 28
        slot = self.find_held(next_symbol)
        state = slot.held(t) if slot is not None else "no"
        if state == "maybe" and not capture.in_window:
            if not capture.free:
                raise Ambiguous(f"symbol {next_symbol} may not be held when the playout reaches it at {t}")
            # Either an underrun here or the capture goes on
            if capture.may_stop is None:
                capture.may_stop = capture.boundary
            self.slack[UNDERRUNS] += 1
            self.errors_unsure |= 8
            state = "yes"
        if state == "no":
            if capture.in_window:
                raise Ambiguous(f"symbol {next_symbol} not held at {t} inside the trigger window")
            capture.count_min = capture.count_max = capture.boundary
            capture.active = False
            capture.end = capture.output_time(capture.boundary - 1)
            self.capture = None
            self.count(UNDERRUNS, 3, t)
            return
        capture.segment_symbol = next_symbol
        capture.segment_first = capture.boundary
        capture.boundary = capture.next_boundary()
        self.start_segment(capture, t, slot)

    def finish_segment_partial(self, capture, stop):
        saved = capture.count_min
        self.finish_segment(capture, stop)
        capture.count_min = capture.count_max = saved

    # ------------------------------------------------------------------------
    # Ring
    # ------------------------------------------------------------------------

    def allocation(self, t, protected, held_guess):
        for index, slot in enumerate(self.slots):
            state = slot.free(t)
            if state == "yes" or (state == "maybe" and held_guess):
                return ("free",)
        candidates = []
        for index, slot in enumerate(self.slots):
            state = slot.held(t)
            if state == "yes" or (state == "maybe" and held_guess):
                if slot.symbol not in protected:
                    candidates.append((slot.tlast, index))
        if not candidates:
            return ("drop",)
        return ("evict", min(candidates)[1])

    def allocate(self, t, symbol):
        capture = self.capture
        choices = set()
        # Inside the window the capture's symbols stay held, so the plan at
        # the beat decides. Otherwise the playout may change symbol up to
        # PIPELINE cycles either side of its plan.
        in_window = capture is not None and capture.active and capture.in_window
        moments = (t,) if in_window else (t - PIPELINE, t, t + PIPELINE)
        for guess in (False, True):
            for moment in moments:
                protected = capture.reading(moment) if capture is not None else set()
                choices.add(self.allocation(t, protected, guess))
            if capture is not None and capture.active and t >= capture.trigger:
                whole = {capture.segment_symbol, (capture.segment_symbol + 1) % 28}
                choices.add(self.allocation(t, whole, guess))
                if capture.may_stop is not None and t >= capture.read_time(capture.may_stop) - PIPELINE:
                    choices.add(self.allocation(t, set(), guess))
        if len(choices) > 1:
            raise Ambiguous(f"slot choice for symbol {symbol} at {t} is open: {choices}")
        choice = choices.pop()
        if choice[0] == "drop":
            self.count(SLOT_DROPS, 0, t)
            return None
        if choice[0] == "free":
            for slot in self.slots:
                if slot.free(t) != "no":
                    slot.take(symbol)
                    return slot
        slot = self.slots[choice[1]]
        slot.take(symbol)
        return slot

    def start_symbol(self, t, symbol):
        self.check("N_RB", t, what="fill start")
        slot = self.allocate(t, symbol)
        self.current = {"symbol": symbol, "slot": slot, "n_rb": self.n_rb, "discard": False}

    def end_fill(self, t):
        fill = self.current
        self.current = None
        slot = fill["slot"]
        if slot is None:
            return
        if fill["discard"]:
            slot.kind = "free"
            return
        start_lo = max(t + 1, self.last_lo)
        start_hi = max(t + DRAIN_MAX, self.last_hi)
        self.check_span("SHIFT_MASK", start_lo, start_hi, what="transform start")
        slot.kind = "xform"
        slot.tlast = t
        slot.done_lo = start_lo + self.transform_min
        slot.done_hi = start_hi + self.transform_max
        self.last_lo, self.last_hi = slot.done_lo, slot.done_hi
        slot.samples = transform(slot.bins_i, slot.bins_q, self.twiddle, self.shift_mask)
        self.symbols += 1

    def add_beat(self, t, layer, prb, beat, data):
        fill = self.current
        slot = fill["slot"]
        if slot is None:
            return
        bank = 1 if fill["symbol"] >= 14 else 0
        weight = self.weights[bank][prb // 2][layer]
        if weight is None:
            raise ValueError(f"data beat at {t} uses an unwritten weight (bank {bank}, pair {prb // 2})")
        for element in (0, 1):
            word = (data >> (32 * element)) & 0xFFFFFFFF
            y_i, y_q = rotate(word, weight)
            target = bin_of(prb, 2 * beat + element, fill["n_rb"])
            slot.bins_i[target] = signed16(int(slot.bins_i[target]) + y_i)
            slot.bins_q[target] = signed16(int(slot.bins_q[target]) + y_q)

    # ------------------------------------------------------------------------
    # Tap beats
    # ------------------------------------------------------------------------

    def beat(self, t, tuser, data, last):
        if self.in_core_reset(t):
            raise ValueError(f"beat at {t} while the core is in reset")
        if tuser >> 23 & 1:
            self.weight_beat(t, tuser, data)
        else:
            self.data_beat(t, tuser, data, last)

    def weight_beat(self, t, tuser, data):
        chain = tuser >> 20 & 7
        symbol = tuser >> 15 & 31
        pair = tuser >> 4 & 0x1FF
        half = tuser & 15
        if symbol > 27 or pair > 136 or half > 1:
            return
        self.check("CONTROL", t, what="weight beat")
        if self.arm_state == "off" or chain != self.chain:
            return
        bank = 1 if symbol >= 14 else 0
        if half == 0:
            self.half0 = (bank, pair, data)
            return
        if self.half0 is None or self.half0[:2] != (bank, pair):
            return
        low = self.half0[2]
        words = [low & 0xFFFFFFFF, low >> 32, data & 0xFFFFFFFF, data >> 32]
        self.weights[bank][pair] = words
        self.half0 = None

    def data_beat(self, t, tuser, data, last):
        symbol = tuser >> 15 & 31
        layer = tuser >> 13 & 3
        prb = tuser >> 4 & 0x1FF
        beat = tuser & 15
        fill = self.current
        continuing = fill is not None and fill["symbol"] == symbol
        n_rb = fill["n_rb"] if continuing else self.n_rb
        if not continuing:
            self.check("N_RB", t, what="data beat validity")
        if symbol > 27 or beat > 5 or prb >= n_rb:
            return

        if self.arm_state == "arming":
            self.check("CONTROL", t, what="arming beat")
            slot_half = symbol >= 14
            if self.arming_slot is None:
                self.arming_slot = slot_half
                return
            if slot_half == self.arming_slot:
                return
            self.arming_slot = slot_half
            self.boundaries += 1
            if self.boundaries < 2:
                return
            self.arm_state = "armed"
            self.start_symbol(t, symbol)
            self.add_beat(t, layer, prb, beat, data)
            if last:
                self.end_fill(t)
            return

        if self.arm_state == "off":
            if fill is None:
                return
            if not continuing:
                raise Ambiguous(f"new symbol {symbol} at {t} while a fill runs on after a disarm")
            if last:
                self.check("CONTROL", t, what="fill end after disarm")
            self.add_beat(t, layer, prb, beat, data)
            if last:
                self.end_fill(t)
            return

        if fill is not None and not continuing:
            self.check("CONTROL", t, what="symbol change")
            if fill["slot"] is None:
                raise Ambiguous(f"symbol {symbol} at {t} starts while a dropped symbol is open")
            fill["slot"].kind = "free"
            self.count(FRAME_DROPS, 1, t)
            self.current = None
            fill = None
        if fill is None:
            self.check("CONTROL", t, what="symbol start")
            self.start_symbol(t, symbol)
        if last:
            self.check("CONTROL", t, what="fill end")
        self.add_beat(t, layer, prb, beat, data)
        if last:
            self.end_fill(t)

    # ------------------------------------------------------------------------
    # Trigger
    # ------------------------------------------------------------------------

    def trigger(self, t, symbol, offset, in_window=False, free=False):
        if self.in_core_reset(t):
            raise ValueError(f"trigger at {t} while the core is in reset")
        self.check("CONTROL", t, what="trigger")
        self.check("CAPTURE_LENGTH", t, what="trigger")
        capture = self.capture
        if capture is not None and abs(t - capture.end) <= PIPELINE:
            raise Ambiguous(f"trigger at {t} close to the end of a capture at {capture.end}")
        accepted = self.arm_state == "armed" and capture is None
        accepted = accepted and symbol < 28 and self.capture_length != 0
        accepted = accepted and offset < symbol_length(symbol)
        if accepted:
            slot = self.find_held(symbol)
            state = slot.held(t) if slot is not None else "no"
            maybe_refused = False
            if state == "maybe":
                if not in_window and not free:
                    raise Ambiguous(f"symbol {symbol} may not be held at trigger {t}")
                maybe_refused = not in_window
                state = "yes"
            if state == "no" and in_window:
                raise Ambiguous(f"symbol {symbol} not held at trigger {t} inside the window")
            accepted = state == "yes"
        if not accepted:
            self.count(TRIGGER_REFUSALS, 2, t)
            result = Capture(t, symbol, offset, 1, in_window)
            result.active = False
            result.count_min = result.count_max = 0
            self.captures.append(result)
            return result
        capture = Capture(t, symbol, offset, self.capture_length, in_window, free)
        if maybe_refused:
            capture.may_stop = 0
            self.slack[TRIGGER_REFUSALS] += 1
            self.errors_unsure |= 4
        self.start_segment(capture, t, slot)
        self.capture = capture
        self.captures.append(capture)
        return capture

    def stop_playout(self, lo, hi):
        capture = self.capture
        if capture is None:
            return
        self.advance(lo)
        capture = self.capture
        if capture is None:
            return
        first = capture.samples_before(lo)
        last = capture.samples_before(hi + PIPELINE + 1)
        if capture.may_stop is not None:
            first = min(first, capture.may_stop)
        if capture.boundary is not None:
            reach = capture.boundary
            if capture.read_time(reach) <= hi + PIPELINE:
                raise Ambiguous(f"playout stop ({lo}, {hi}) close to a symbol change")
            last = min(last, reach)
        self.finish_segment_partial(capture, last)
        capture.count_min, capture.count_max = first, last
        capture.active = False
        self.capture = None

    # ------------------------------------------------------------------------
    # Arming, disarm and resets
    # ------------------------------------------------------------------------

    def disarm(self, lo, hi):
        self.stop_playout(lo, hi)
        for slot in self.slots:
            if slot.kind == "xform":
                slot.discard = True
        if self.current is not None:
            self.current["discard"] = True
        self.arm_state = "off"
        self.half0 = None

    def core_reset(self, assert_time, release_time):
        lo, hi = assert_time, assert_time + RESET_ACT
        self.advance(lo)
        for slot in self.slots:
            if slot.kind == "xform" and lo - PIPELINE <= slot.done_hi and slot.done_lo <= hi + PIPELINE:
                raise Ambiguous(f"transform ends ({slot.done_lo}, {slot.done_hi}) close to the core reset at {lo}")
        self.stop_playout(lo, hi)
        self.core_idle()
        self.window("ERRORS", lo, hi)
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.slack = {address: 0 for address in COUNTER_ADDRESSES}
        self.errors = 0
        self.errors_unsure = 0
        self.symbols = 0
        self.core_reset_span = (lo, release_time + CORE_RELEASE)

    def ctrl_reset(self, assert_time, release_time):
        lo, hi = assert_time, assert_time + CTRL_ACT
        self.advance(lo)
        was_armed = self.arm
        self.registers_to_defaults()
        for name in ("CONTROL", "N_RB", "SHIFT_MASK", "CAPTURE_LENGTH", "TWIDDLE_INDEX", "CHAIN"):
            self.window(name, lo, hi + 2 * CTRL_ACT)
        for symbol in range(28):
            self.window(f"PHASE{symbol}", lo, hi + 2 * CTRL_ACT)
        if was_armed:
            self.disarm(lo, hi + 2 * CTRL_ACT)
        self.ctrl_reset_span = (lo, release_time + CTRL_RELEASE)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write(self, lo, hi, address, data, strobe):
        if self.ctrl_reset_span and self.ctrl_reset_span[0] <= hi and lo < self.ctrl_reset_span[1]:
            raise ValueError(f"write at {lo} during a control reset")
        if strobe != 0xF or address % 4:
            return SLVERR
        if address in CORE_SIDE:
            span = self.core_reset_span
            if span is not None and span[0] - 2 * CTRL_ACT <= hi and lo <= span[1] + 2 * CTRL_ACT:
                if not (span[0] + RESET_ACT + CTRL_ACT <= lo and hi <= span[1] - CTRL_ACT):
                    raise Ambiguous(f"core-side write at {lo} close to a core reset edge")
                return SLVERR
        if address == CONTROL:
            arm = data & 1
            chain = data >> 4 & 7
            if self.arm and chain != self.chain:
                return SLVERR
            self.window("CONTROL", lo, hi)
            if chain != self.chain:
                self.window("CHAIN", lo, hi)
            self.chain = chain
            if arm and not self.arm:
                self.arm = 1
                self.arm_state = "arming"
                self.arming_slot = None
                self.boundaries = 0
            elif self.arm and not arm:
                self.arm = 0
                self.disarm(lo, hi)
            return OKAY
        if address == ERRORS:
            self.window("ERRORS", lo, hi)
            for bit, counter in enumerate(COUNTER_ADDRESSES):
                if data >> bit & 1:
                    self.errors &= ~(1 << bit)
                    self.errors_unsure &= ~(1 << bit)
                    self.counters[counter] = 0
                    self.slack[counter] = 0
            return OKAY
        if address == N_RB:
            value = data & 0x1FF
            if value == 0 or value > 273:
                return SLVERR
            self.window("N_RB", lo, hi)
            self.n_rb = value
            return OKAY
        if address == SHIFT_MASK:
            self.window("SHIFT_MASK", lo, hi)
            self.shift_mask = data & 0xFFF
            return OKAY
        if address == CAPTURE_LENGTH:
            self.window("CAPTURE_LENGTH", lo, hi)
            self.capture_length = data & 0xFFFFF
            return OKAY
        if address == TWIDDLE_INDEX:
            self.twiddle_index = data & 0x3FF
            return OKAY
        if address == TWIDDLE_DATA:
            self.check("CONTROL", lo, what="twiddle write")
            busy = self.busy_state(lo) | self.busy_state(hi)
            if "maybe" in busy or len(busy) > 1:
                raise Ambiguous(f"twiddle write at {lo} while BUSY may change")
            if self.arm or "yes" in busy:
                return SLVERR
            index = self.twiddle_index
            self.staging[index & 3] = data
            if index & 3 == 3:
                self.twiddle[index - 3:index + 1] = list(self.staging)
            self.twiddle_index = (index + 1) & 0x3FF
            return OKAY
        if PHASE <= address < PHASE + 4 * 28 and address % 4 == 0:
            symbol = (address - PHASE) // 4
            self.window(f"PHASE{symbol}", lo, hi)
            self.phase[symbol] = data
            return OKAY
        if address in (ID, STATUS) + COUNTER_ADDRESSES + (SYMBOLS,):
            return OKAY
        return SLVERR

    def busy_state(self, t):
        states = {slot.busy(t) for slot in self.slots}
        if self.current is not None and self.current["slot"] is not None:
            states.add("yes")
        if "yes" in states:
            return {"yes"}
        if "maybe" in states:
            return {"maybe"}
        return {"no"}

    def status(self, t):
        """STATUS value and the mask of its bits that are decided at t."""
        value = 0
        unsure = 0
        if self.arm_state == "armed":
            value |= 1
        if self.arm_state == "arming":
            value |= 2
        capture = self.capture
        if capture is not None and capture.active:
            if t < capture.trigger + PIPELINE or t > capture.end - PIPELINE:
                unsure |= 4
            value |= 4
        busy = self.busy_state(t)
        if "maybe" in busy:
            unsure |= 8
        elif "yes" in busy:
            value |= 8
        # ARMED and ARMING read zero while the core is in reset
        span = self.core_reset_span
        if span is not None and span[0] - CTRL_ACT <= t <= span[1] + 2 * CTRL_ACT:
            if span[0] + RESET_ACT + CTRL_ACT <= t <= span[1] - 2:
                value = value & ~3 | 16
            else:
                unsure |= 19
        for name, bits in (("CONTROL", 3), ("ERRORS", 0)):
            for lo, hi in self.windows.get(name, []):
                if lo <= t <= hi + PIPELINE:
                    unsure |= bits
        return value & ~unsure, unsure

    def read(self, t, address):
        """(value, mask of decided bits, response) at time t."""
        if address % 4:
            return 0, 0xFFFFFFFF, SLVERR
        if address in CORE_SIDE:
            span = self.core_reset_span
            if span is not None and span[0] <= t <= span[1] + 2 * CTRL_ACT:
                if span[0] + RESET_ACT + CTRL_ACT <= t <= span[1] - CTRL_ACT:
                    return 0, 0xFFFFFFFF, SLVERR
                raise Ambiguous(f"core-side read at {t} close to a core reset edge")
        if address == ID:
            return BLOCK_ID, 0xFFFFFFFF, OKAY
        if address == CONTROL:
            return self.arm | self.chain << 4, 0xFFFFFFFF, OKAY
        if address == STATUS:
            value, unsure = self.status(t)
            return value, 0xFFFFFFFF & ~unsure, OKAY
        if address == ERRORS:
            return self.errors & ~self.errors_unsure, 0xFFFFFFFF & ~self.errors_unsure, OKAY
        if address == N_RB:
            return self.n_rb, 0xFFFFFFFF, OKAY
        if address == SHIFT_MASK:
            return self.shift_mask, 0xFFFFFFFF, OKAY
        if address == CAPTURE_LENGTH:
            return self.capture_length, 0xFFFFFFFF, OKAY
        if address == TWIDDLE_INDEX:
            return self.twiddle_index, 0xFFFFFFFF, OKAY
        if address in COUNTER_ADDRESSES:
            value = self.counters[address]
            return value, 0xFFFFFFFF, OKAY, min(65535, value + self.slack[address])
        if address == SYMBOLS:
            return self.symbols_done(t), 0xFFFFFFFF, OKAY
        if PHASE <= address < PHASE + 4 * 28 and address % 4 == 0:
            return self.phase[(address - PHASE) // 4], 0xFFFFFFFF, OKAY
        if address == TWIDDLE_DATA:
            return 0, 0xFFFFFFFF, OKAY
        return 0, 0xFFFFFFFF, SLVERR

    def symbols_done(self, t):
        """Transforms finished by t; raises when a transform may end near t."""
        unfinished = 0
        for slot in self.slots:
            if slot.kind == "xform":
                if slot.done_lo <= t < slot.done_hi:
                    raise Ambiguous(f"SYMBOLS read at {t} while a transform may end")
                if t < slot.done_lo:
                    unfinished += 1
        return (self.symbols - unfinished) & 0xFFFF

    def settled(self, t):
        for slot in self.slots:
            if slot.kind == "xform" and t < slot.done_hi:
                raise ValueError(f"run ends at {t} before a transform is sure to end ({slot.done_hi})")
