#!/usr/bin/env python3
# ============================================================================
# run_cases.py    Ingress unit cases: stimulus and bit-exact check
# ============================================================================

"""Writes the stimulus of each ingress case for the unit bench, and checks
the bench's ring dump against the reference model.

  run_cases.py generate DIR [CASE..]   DIR/CASE.stim for each case
  run_cases.py check DIR [CASE..]      compares DIR/CASE.dump, exits 1 on a miss
  run_cases.py list"""

import random
import sys
from pathlib import Path

from ingress_model import IngressModel, bins_to_words, data_user, weight_user

CHAIN = 5
OTHER_CHAIN = 2

# Cycles from fill_end to drain_done, 12 from the tap_tlast beat at the port
DRAIN_LIMIT = 7

# ----------------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------------


class Stream:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.reset = True
        self.arm = False
        self.chain = CHAIN
        self.n_rb = 273
        self.idle_phase = False
        self.undefined = set()

    def cycle(self, valid=False, last=False, user=0, data=0):
        flags = (int(self.reset) << 1) | int(self.idle_phase)
        control = (int(self.arm) << 3) | self.chain
        beat = (int(valid) << 1) | int(last)
        self.lines.append((flags, control, self.n_rb, beat, user, data))

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def send(self, beats, gaps=None):
        for number, (user, data, last) in enumerate(beats):
            if gaps is not None:
                self.idle(gaps(number))
            self.cycle(True, last, user, data)

    def sample(self):
        pick = self.random.random()
        if pick < 0.02:
            return self.random.choice([0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000])
        return self.random.getrandbits(32)

    def weight(self):
        pick = self.random.random()
        if pick < 0.05:
            return self.random.choice([0x80008000, 0x7FFF7FFF, 0x00007FFF, 0x80000000])
        return self.random.getrandbits(32)

    def record(self, chain, symbol, pair):
        low = self.weight() | (self.weight() << 32)
        high = self.weight() | (self.weight() << 32)
        return [(weight_user(chain, symbol, pair, 0), low, False),
                (weight_user(chain, symbol, pair, 1), high, False)]

    def symbol(self, symbol, layers, prbs, order="prb", last=True):
        if order == "prb":
            pairs = [(layer, prb) for prb in prbs for layer in layers]
        else:
            pairs = [(layer, prb) for layer in layers for prb in prbs]
        beats = []
        for layer, prb in pairs:
            for index in range(6):
                beats.append((data_user(symbol, layer, prb, index),
                              self.sample() | (self.sample() << 32), False))
        if last:
            user, data, _ = beats[-1]
            beats[-1] = (user, data, True)
        return beats

    def interleave(self, beats, records, every):
        """Puts weight beats between PRBs of a symbol, record halves apart."""
        out = []
        pending = list(records)
        for number, beat in enumerate(beats):
            out.append(beat)
            if pending and number % 6 == 5 and (number // 6) % every == 0:
                out.append(pending.pop(0))
        return out + pending

    def write(self, path):
        with open(path, "w") as handle:
            for flags, control, n_rb, beat, user, data in self.lines:
                handle.write("%x %x %03x %x %06x %016x\n" % (flags, control, n_rb, beat, user, data))


def preamble(stream, n_rb=273, arming=True):
    stream.reset = True
    stream.idle(4)
    stream.reset = False
    stream.n_rb = n_rb
    stream.idle(4)
    stream.arm = True
    stream.idle(3)
    beats = []
    for pair in range(137):
        for symbol in (3, 17):
            if pair % 2:
                beats += stream.record(CHAIN, symbol, pair)
                beats += stream.record(OTHER_CHAIN, symbol, pair)
            else:
                beats += stream.record(OTHER_CHAIN, symbol, pair)
                beats += stream.record(CHAIN, symbol, pair)
    stream.send(beats)
    if arming:
        arm_slots(stream)


def arm_slots(stream):
    """Two slot boundaries: the beat after these starts the first symbol,
    which must lie in symbols 0 to 13."""
    stream.send([(data_user(12, 0, 0, 0), 0x12345678, True)])
    stream.idle(2)
    stream.send([(data_user(14, 0, 0, 0), 0x9ABCDEF0, True)])
    stream.idle(2)


def arm_slots_high(stream):
    """Two slot boundaries before a first symbol in symbols 14 to 27."""
    stream.send([(data_user(20, 0, 0, 0), 0x0F0F0F0F, True)])
    stream.idle(2)
    stream.send([(data_user(2, 0, 0, 0), 0x70707070, True)])
    stream.idle(2)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

ALL_LAYERS = [0, 1, 2, 3]


def case_full_prb_major(stream):
    preamble(stream)
    prbs = range(273)
    records = []
    for pair in range(0, 137, 9):
        records += stream.record(CHAIN, 20, pair)
    stream.send(stream.interleave(stream.symbol(0, ALL_LAYERS, prbs), records, 7))
    stream.send(stream.symbol(1, ALL_LAYERS, prbs))
    stream.send(stream.symbol(15, ALL_LAYERS, prbs))
    stream.idle(60)


def case_full_layer_major(stream):
    preamble(stream)
    prbs = range(273)
    stream.send(stream.symbol(2, ALL_LAYERS, prbs, order="layer"))
    stream.send(stream.symbol(16, [3, 1, 0, 2], prbs, order="layer"))
    stream.idle(60)


def case_partial(stream):
    preamble(stream)
    for symbol in (4, 5, 6):
        beats = stream.symbol(symbol, [1], range(100, 169))
        stream.send(beats[:200])
        if symbol == 5:
            stream.n_rb = 200
        stream.send(beats[200:])
        stream.idle(200)
    stream.idle(60)


def case_toggle(stream):
    preamble(stream, n_rb=106)
    beats = stream.symbol(7, [0, 2], range(106))
    stream.send(beats, gaps=lambda number: 1)
    beats = stream.symbol(8, [3, 1], range(106), order="layer")
    stream.send(beats, gaps=lambda number: 1)
    stream.idle(60)


def case_gaps(stream):
    preamble(stream, n_rb=51)
    beats = stream.symbol(9, ALL_LAYERS, range(51))
    stream.send(beats, gaps=lambda number: 1 + number % 4)
    beats = stream.symbol(10, [2], range(51))
    stream.send(beats, gaps=lambda number: stream.random.randint(1, 4))
    stream.idle(60)


def case_weight_gap(stream):
    preamble(stream)
    beats = stream.symbol(11, [1, 2], range(20))
    stream.send(beats[:60])
    low, high = stream.record(CHAIN, 11, 5)
    stream.idle(3)
    stream.send([low])
    stream.idle(2)
    stream.send(beats[60:66])
    stream.idle(4)
    stream.send([high])
    stream.idle(1)
    stream.send(beats[66:120])
    # Unmatched half 1, and a half 0 of another chain replacing the held one
    low, high = stream.record(CHAIN, 11, 8)
    other_low, _ = stream.record(OTHER_CHAIN, 11, 8)
    stream.send([high])
    stream.idle(2)
    stream.send([low])
    stream.idle(1)
    stream.send([other_low])
    stream.idle(3)
    stream.send([high])
    # A second half 1 finds no half 0 held
    low, high = stream.record(CHAIN, 11, 9)
    _, again = stream.record(CHAIN, 11, 9)
    stream.send([low, high, again])
    stream.send(beats[120:])
    stream.idle(60)


def case_scatter(stream):
    """Layers take turns at every PRB, each in its own quarter of the band,
    so that nearly every visit opens two or three new words."""
    for n_rb, symbols in ((273, (12, 13)), (51, (18, 19))):
        if n_rb == 273:
            preamble(stream, n_rb=n_rb)
        else:
            stream.arm = False
            stream.idle(20)
            stream.n_rb = n_rb
            stream.arm = True
            stream.idle(3)
            arm_slots_high(stream)
        quarter = n_rb // 4
        for symbol in symbols:
            beats = []
            for step in range(quarter):
                for layer in range(4):
                    beats += stream.symbol(symbol, [layer], [layer * quarter + step], last=False)
            user, data, _ = beats[-1]
            beats[-1] = (user, data, True)
            stream.send(beats)
    stream.idle(60)


def case_rule_break(stream):
    """Beats in random order fill symbol 3 with an undefined sum. The
    symbol right after it must come out exact."""
    preamble(stream)
    beats = stream.symbol(3, ALL_LAYERS, range(273))
    stream.random.shuffle(beats)
    beats = [(user, data, False) for user, data, _ in beats[:1500]]
    user, data, _ = beats[-1]
    beats[-1] = (user, data, True)
    stream.undefined.add(3)
    stream.send(beats)
    stream.send(stream.symbol(4, ALL_LAYERS, range(273)))
    stream.idle(60)
    # Once more, with a single-beat symbol between the two
    stream.undefined.add(5)
    stream.send([(data_user(5, layer, prb, index), data, last)
                 for (user, data, last) in beats
                 for layer, prb, index in [((user >> 13) & 3, (user >> 4) & 511, user & 15)]])
    stream.send([(data_user(6, 2, 100, 3), 0x00010001, True)])
    stream.send(stream.symbol(7, ALL_LAYERS, range(273)))
    stream.idle(60)
    # Every beat a new word of bank 0, so that write-backs wait on reads
    stream.undefined.add(8)
    chosen = {}
    for prb in range(273):
        for index in range(6):
            word = ((12 * prb + 2 * index - 6 * 273) % 4096) >> 3
            if bin(word).count("1") % 2 == 0:
                chosen.setdefault(word, (prb, index))
    crowded = [(data_user(8, layer, prb, index), stream.sample() | (stream.sample() << 32), False)
               for layer in ALL_LAYERS for prb, index in chosen.values()]
    stream.random.shuffle(crowded)
    user, data, _ = crowded[-1]
    crowded[-1] = (user, data, True)
    stream.send(crowded)
    stream.send(stream.symbol(9, ALL_LAYERS, range(273)))
    stream.idle(60)


def case_end_word0(stream):
    preamble(stream)
    first = stream.symbol(0, [0], range(273), last=False) + stream.symbol(0, [1], range(137))
    stream.send(first)
    stream.send(stream.symbol(1, ALL_LAYERS, range(273)))
    stream.send(stream.symbol(2, [2], range(10)))
    stream.idle(60)


def case_lost_tlast(stream):
    preamble(stream)
    stream.send(stream.symbol(5, [0, 1], range(40), last=False))
    stream.send(stream.symbol(6, [0, 1], range(40)))
    stream.idle(5)
    stream.send(stream.symbol(7, [2], range(60, 80), last=False))
    stream.idle(7)
    stream.send(stream.symbol(8, [2], range(60, 80)))
    stream.idle(60)


def case_disarm(stream):
    preamble(stream)
    beats = stream.symbol(3, ALL_LAYERS, range(273))
    stream.send(beats[:3000])
    stream.arm = False
    stream.send(beats[3000:])
    stream.idle_phase = True
    stream.send(stream.symbol(4, ALL_LAYERS, range(100)))
    stream.idle_phase = False
    stream.idle(40)
    stream.arm = True
    stream.idle(3)
    for pair in range(0, 137, 13):
        stream.send(stream.record(CHAIN, 6, pair))
    arm_slots(stream)
    stream.send(stream.symbol(6, ALL_LAYERS, range(273)))
    stream.idle(60)


def case_core_reset(stream):
    preamble(stream)
    beats = stream.symbol(5, [0, 1], range(120))
    stream.send(beats[:400])
    stream.reset = True
    stream.send(beats[400:406])
    stream.reset = False
    # The record's half 0 comes in the first cycle after the reset
    stream.send(stream.record(CHAIN, 9, 7))
    stream.send(beats[406:])
    for pair in range(0, 137, 11):
        stream.send(stream.record(CHAIN, 9, pair))
    stream.send([(data_user(16, 0, 0, 0), 0x11112222, True)])
    stream.send(stream.symbol(9, ALL_LAYERS, range(273)))
    stream.idle(60)


CASES = {
    "full_prb_major": case_full_prb_major,
    "full_layer_major": case_full_layer_major,
    "partial": case_partial,
    "toggle": case_toggle,
    "gaps": case_gaps,
    "weight_gap": case_weight_gap,
    "scatter": case_scatter,
    "rule_break": case_rule_break,
    "end_word0": case_end_word0,
    "lost_tlast": case_lost_tlast,
    "disarm": case_disarm,
    "core_reset": case_core_reset,
}

# ----------------------------------------------------------------------------
# Generate and check
# ----------------------------------------------------------------------------


def build(name):
    stream = Stream(seed=sum(map(ord, name)))
    CASES[name](stream)
    return stream


def expected(stream):
    model = IngressModel()
    for flags, control, n_rb, beat, user, data in stream.lines:
        model.step(bool(flags & 2), bool(control & 8), control & 7, n_rb,
                   bool(beat & 2), bool(beat & 1), user, data)
    return model.events


def read_dump(path):
    events = []
    summary = None
    lines = path.read_text().split("\n")
    number = 0
    while number < len(lines):
        words = lines[number].split()
        number += 1
        if not words:
            continue
        if words[0] == "SYMBOL":
            contents = [int(text, 16) for text in lines[number:number + 512]]
            number += 512
            events.append(("symbol", int(words[1]), contents))
        elif words[0] == "DROP":
            events.append(("drop", int(words[1])))
        elif words[0] == "END":
            summary = [int(word) for word in words[1:]]
        else:
            raise ValueError("%s: line %d not understood: %s" % (path, number, lines[number - 1]))
    if summary is None:
        raise ValueError("%s: no END line, the bench did not finish" % path)
    return events, summary


def check(folder, name):
    stream = build(name)
    want = expected(stream)
    got, summary = read_dump(Path(folder) / (name + ".dump"))
    cycles, failures, lost, enabled, idle, idle_enabled, frame_drops, peak, drain = summary
    misses = []
    if failures:
        misses.append("%d bench failures" % failures)
    if drain > DRAIN_LIMIT and not stream.undefined:
        misses.append("a slot took %d cycles from fill_end to drain_done, over %d" % (drain, DRAIN_LIMIT))
    if lost and not stream.undefined:
        misses.append("%d beats lost for want of a buffer entry" % lost)
    if cycles != len(stream.lines):
        misses.append("bench ran %d cycles of %d" % (cycles, len(stream.lines)))
    want_drops = sum(1 for event in want if event[0] == "drop")
    if frame_drops != want_drops:
        misses.append("%d frame drops, expected %d" % (frame_drops, want_drops))
    if len(got) != len(want):
        misses.append("%d ring events, expected %d" % (len(got), len(want)))
    for number, (have, need) in enumerate(zip(got, want)):
        if have[:2] != need[:2]:
            misses.append("event %d: %s %d, expected %s %d" % (number, have[0], have[1], need[0], need[1]))
            continue
        if need[0] == "symbol" and need[1] not in stream.undefined:
            words = bins_to_words(need[2])
            wrong = [word for word in range(512) if words[word] != have[2][word]]
            if wrong:
                misses.append("symbol %d (event %d): %d words differ, first word %d"
                              % (need[1], number, len(wrong), wrong[0]))
    symbols = sum(1 for event in want if event[0] == "symbol")
    status = "FAIL" if misses else "pass"
    print("%-16s %s  cycles %6d  symbols %d  drops %d  lost %4d  entries %d  drain %2d"
          "  ingress clock on %5.1f%%  idle %d/%d"
          % (name, status, cycles, symbols, want_drops, lost, peak, drain,
             100.0 * enabled / max(cycles, 1), idle_enabled, idle))
    for miss in misses:
        print("    " + miss)
    return not misses


USAGE = """usage:
  run_cases.py generate DIR [CASE..]   writes DIR/CASE.stimulus
  run_cases.py check DIR [CASE..]      compares DIR/CASE.dump, exits 1 on a miss
  run_cases.py list"""


def main(arguments):
    if not arguments or arguments[0] not in ("generate", "check", "list"):
        print(USAGE)
        return 2
    if arguments[0] == "list":
        print("\n".join(CASES))
        return 0
    folder = Path(arguments[1])
    names = arguments[2:] or list(CASES)
    for name in names:
        if name not in CASES:
            print("no case %s" % name)
            return 2
    if arguments[0] == "generate":
        folder.mkdir(parents=True, exist_ok=True)
        for name in names:
            build(name).write(folder / (name + ".stimulus"))
        return 0
    passed = 0
    for name in names:
        try:
            passed += check(folder, name)
        except (OSError, ValueError) as error:
            print("%-18s FAIL  %s" % (name, error))
    print("%d of %d cases pass" % (passed, len(names)))
    return 0 if passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
