#!/usr/bin/env python3
# ============================================================================
# generate.py    Writes the bench command lists and model expectations
# ============================================================================

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenario as sc                                    # noqa: E402
from scenario import Scenario, GENERATED                 # noqa: E402
import block as model                                    # noqa: E402
from arithmetic import bin_of, cadence_offset, period, symbol_length   # noqa: E402
from stimulus import (FLAG_DESCENDING, FLAG_INTERLEAVE, FLAG_NO_TLAST,   # noqa: E402
                      FLAG_TIMED, MODE_GAPS, MODE_SPAN, data_word, hashed_word, tuser_data,
                      tuser_weight)

FOLDER = os.path.dirname(os.path.abspath(__file__))
BUTTERFLIES = 2
FULL = 0xF
ARM = 1

# Beats of a full-load symbol and one symbol period of them
FULL_BEATS = 4 * 273 * 6
SPAN = 36000


# ----------------------------------------------------------------------------
# Twiddle tables
# ----------------------------------------------------------------------------

def q15(value):
    return max(-32768, min(32767, round(value * 32768)))


def exact_table():
    table = []
    for entry in range(1024):
        angle = 2 * math.pi * entry / 4096
        table.append((q15(math.sin(angle)) & 0xFFFF) << 16 | (q15(math.cos(angle)) & 0xFFFF))
    return table


def random_table():
    """Arbitrary words, with full-scale negative sines to reach sat(-sin)."""
    table = [hashed_word(0x7A11E, entry) for entry in range(1024)]
    for entry in range(5, 1024, 37):
        table[entry] = (table[entry] & 0xFFFF) | 0x8000 << 16
    return table


TABLES = {0: exact_table(), 1: random_table()}


def write_tables(folder):
    for table_id, table in TABLES.items():
        with open(os.path.join(folder, f"twiddle_{table_id}.hex"), "w") as out:
            out.write(GENERATED + "\n")
            for word in table:
                out.write(f"{word:08x}\n")


# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

def phase_word(symbol):
    angle = 2 * math.pi * (symbol * 0.137 + 0.05)
    return (q15(0.9 * math.sin(angle)) & 0xFFFF) << 16 | (q15(0.9 * math.cos(angle)) & 0xFFFF)


def setup(s, chain, phases=range(28), table=0):
    """Twiddles, phases and chain; returns the cycle after the writes."""
    s.load_twiddles(table, TABLES[table])
    for symbol in phases:
        s.write(model.PHASE + 4 * symbol, phase_word(symbol))
    s.write(model.CONTROL, chain << 4)
    return s.axi_time


def arm_sequence(s, start, chain, first_symbol, weight_seeds, weight_symbols=(0,)):
    """ARM, weight records, then the two slot boundaries before first_symbol.

    Returns the cycle of the boundary beat, which the first delivery uses."""
    s.write(model.CONTROL, chain << 4 | ARM, at=start)
    time_now = s.axi_time + 8
    for seed, symbol in zip(weight_seeds, weight_symbols):
        time_now = s.weights(time_now, chain, symbol, seed) + 4
        # Records of another chain around them must be ignored
        time_now = s.weights(time_now, (chain + 3) % 8, symbol, seed ^ 0xFFFF, pair_count=20) + 4
    # The first boundary flips the slot and the second comes with first_symbol
    first_slot = first_symbol >= 14
    same = 27 if first_slot else 13
    other = 13 if first_slot else 14
    s.beat(time_now, tuser_data(same, 0, 0, 0), 0)
    s.beat(time_now + 2, tuser_data(other, 0, 0, 0), 0)
    return time_now + 4


def full_symbol(s, air_previous, symbol, seed, start_delay=500, span=SPAN, flags=FLAG_INTERLEAVE, layers=FULL,
                prb_count=273, scale=0):
    return s.deliver(air_previous + start_delay, symbol, layers, 0, prb_count, seed,
                     span=span, flags=flags, scale=scale)


def ring_word(prb, beat, n_rb=273):
    return bin_of(prb, 2 * beat, n_rb) // 8


def ring_bank(word):
    return bin(word).count("1") & 1


def staggered(s, start, symbol, first_prbs, count, seed, scale=0):
    """Layers take turns PRB by PRB, each from its own first PRB, one beat a cycle.

    Layer l delivers PRBs first_prbs[l] to first_prbs[l] + count - 1. Returns
    the cycle after the last beat."""
    order = [(layer, first + index, beat) for index in range(count)
             for layer, first in enumerate(first_prbs) for beat in range(6)]
    for number, (layer, prb, beat) in enumerate(order):
        data = data_word(seed, layer, prb, beat, 1, scale) << 32 | data_word(seed, layer, prb, beat, 0, scale)
        s.beat(start + number, tuser_data(symbol, layer, prb, beat), data, tlast=number == len(order) - 1)
    return start + len(order)


def flood(s, start, symbol, bank, count, seed):
    """Single beats on distinct ring words of one bank, ending with tap_tlast.

    The symbol breaks the beat order, so its sum is undefined and it is never
    captured. Returns the cycle after its last beat."""
    words = set()
    beats = []
    for prb in range(0, 273, 3):
        word = ring_word(prb, 0)
        if ring_bank(word) == bank and word not in words and word + 1 not in words and word - 1 not in words:
            words.add(word)
            beats.append(prb)
        if len(beats) == count:
            break
    for number, prb in enumerate(beats):
        s.beat(start + number, tuser_data(symbol, 0, prb, 0), hashed_word(seed, number) << 32 | hashed_word(seed, number + 99),
               tlast=number == count - 1)
    return start + count


def last_entry(s, start, symbols, prb, seed, blockers=40):
    """Broken symbol, single-beat symbol, one whole PRB, then beats with no slot.

    The broken symbol leaves seven dirty entries of bank 0, and the first
    beats of the next two symbols hold off their write-backs for two more
    cycles, so the second word of the PRB takes the last entry. PRB prb must
    start on lane 3 of a bank-0 word, followed by a bank-1 and a bank-0 word.
    The single beats after it find all three slots taken, and their first-beat
    reads keep that entry from writing back while the rest of the symbol
    drains. Returns the cycle of the PRB's tap_tlast beat."""
    flooded, single, whole = symbols
    time_now = flood(s, start, flooded, 0, 10, seed)
    s.beat(time_now, tuser_data(single, 0, 3, 0), hashed_word(seed, 50) << 32 | hashed_word(seed, 51), tlast=True)
    for beat in range(6):
        data = data_word(seed, 0, prb, beat, 1, 0) << 32 | data_word(seed, 0, prb, beat, 0, 0)
        s.beat(time_now + 1 + beat, tuser_data(whole, 0, prb, beat), data, tlast=beat == 5)
    last = time_now + 6

    # PRB 0 starts in word 307 of bank 1
    for index in range(blockers):
        s.beat(last + 1 + index, tuser_data(20, 0, 0, 0), hashed_word(seed, 60 + index), tlast=True)
    return last


def final_reads(s, addresses=None, at=None):
    addresses = addresses or [model.ERRORS, model.SLOT_DROPS, model.FRAME_DROPS,
                              model.TRIGGER_REFUSALS, model.UNDERRUNS, model.SYMBOLS, model.STATUS]
    for index, address in enumerate(addresses):
        s.read(address, at=at if index == 0 else None)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def full_load():
    s = Scenario("full_load", BUTTERFLIES)
    chain = 5
    setup(s, chain)
    s.poll(True)
    boundary = arm_sequence(s, s.axi_time, chain, 0, [0x5EED0])

    # Symbol 0 starts on the boundary beat, the others early in their windows
    air = boundary
    airs = {}
    for symbol in range(5):
        start = boundary if symbol == 0 else air + 500
        s.deliver(start, symbol, FULL, 0, 273, 0x1000 + symbol, span=SPAN,
                  flags=FLAG_INTERLEAVE | FLAG_TIMED)
        air += period((symbol - 1) % 28)
        airs[symbol] = air

    s.window_trigger(airs[0], 0, 0, 20000)
    s.window_trigger(airs[1], 1, 2000, 20000)
    s.window_trigger(airs[3], 3, 200, 14100)
    s.mark(0, airs[2])
    s.mark(1, airs[2] + period(2))
    s.poll(False, at=airs[4] + 28000 // BUTTERFLIES + 2500)
    final_reads(s)
    s.end(s.axi_time)
    return s


def registers():
    s = Scenario("registers", BUTTERFLIES)
    # The first write after reset sends its data before its address
    s.write(model.PHASE + 4 * 9, 0x2468ACE0, order=2)

    # Reset values
    for address in (model.ID, model.CONTROL, model.ERRORS, model.N_RB, model.SHIFT_MASK,
                    model.CAPTURE_LENGTH, model.TWIDDLE_INDEX, model.SLOT_DROPS, model.FRAME_DROPS,
                    model.TRIGGER_REFUSALS, model.UNDERRUNS, model.SYMBOLS, model.STATUS):
        s.read(address)
    for symbol in range(28):
        s.read(model.PHASE + 4 * symbol)

    # Read and write every writable register
    s.write(model.CONTROL, 0xFFFFFF70)
    s.read(model.CONTROL)
    s.write(model.N_RB, 1)
    s.read(model.N_RB)
    s.write(model.N_RB, 273, order=1)
    s.read(model.N_RB)
    s.write(model.N_RB, 0)
    s.write(model.N_RB, 274)
    s.write(model.N_RB, 0x1FF, order=2)
    s.read(model.N_RB)
    s.write(model.N_RB, 137, strobe=0x7, slow=True)
    s.read(model.N_RB)
    s.read(0x0FC, slow=True)
    s.write(model.SHIFT_MASK, 0xFFFFF5A3, slow=True)
    s.read(model.SHIFT_MASK, slow=True)
    s.write(model.CAPTURE_LENGTH, 0xFFFFFFFF)
    s.read(model.CAPTURE_LENGTH)
    s.write(model.CAPTURE_LENGTH, 0)
    s.read(model.CAPTURE_LENGTH)
    s.write(model.TWIDDLE_INDEX, 0xFFFFFC05)
    s.read(model.TWIDDLE_INDEX)
    for symbol in (0, 13, 27):
        s.write(model.PHASE + 4 * symbol, 0x12345678 + symbol)
        s.read(model.PHASE + 4 * symbol)
    s.write(model.PHASE + 4, 0xDEADBEEF, strobe=0xE)
    s.read(model.PHASE + 4)

    # Address and data in every order, each write to another register than the last
    for index, (address, data) in enumerate([(model.PHASE + 8, 0x0F0F0F0F), (model.CAPTURE_LENGTH, 1234),
                                             (model.PHASE + 12, 0x70707070), (model.SHIFT_MASK, 0x0A5),
                                             (model.PHASE + 16, 0x11223344), (model.N_RB, 99),
                                             (model.TWIDDLE_INDEX, 77), (model.PHASE + 20, 0x55667788)]):
        s.write(address, data, order=(index % 3), slow=index == 4)
    for address in (model.PHASE + 8, model.CAPTURE_LENGTH, model.PHASE + 12, model.SHIFT_MASK,
                    model.PHASE + 16, model.N_RB, model.TWIDDLE_INDEX, model.PHASE + 20):
        s.read(address)

    # Addresses that are not listed
    for address in (0x038, 0x0FC, 0x170, 0x200, 0xFFC):
        s.read(address)
        s.write(address, 0xFFFFFFFF)

    # Addresses that are not a multiple of four; CONTROL would arm
    for address, data in ((model.CONTROL + 1, 0xFFFFFFFF), (model.N_RB + 2, 5), (model.SHIFT_MASK + 3, 0x123),
                          (model.PHASE + 4 * 27 + 2, 0x0BADF00D), (model.TWIDDLE_INDEX + 1, 3)):
        s.write(address, data)
        s.read(address)
    for address in (model.ID + 1, model.STATUS + 2, model.SYMBOLS + 3, model.TWIDDLE_DATA + 1):
        s.read(address)
    for address in (model.CONTROL, model.N_RB, model.SHIFT_MASK, model.PHASE + 4 * 27, model.TWIDDLE_INDEX):
        s.read(address)

    # Read-only registers ignore writes; TWIDDLE_DATA reads zero and keeps the index
    for address in (model.ID, model.STATUS, model.SLOT_DROPS, model.FRAME_DROPS, model.TRIGGER_REFUSALS,
                    model.UNDERRUNS, model.SYMBOLS):
        s.write(address, 0xFFFFFFFF)
        s.read(address)
    s.read(model.TWIDDLE_DATA)
    s.read(model.TWIDDLE_INDEX)

    # Twiddle index runs modulo 1024 and the table writes while idle
    s.write(model.TWIDDLE_INDEX, 1020)
    for entry in range(8):
        s.write(model.TWIDDLE_DATA, TABLES[0][(1020 + entry) % 1024])
    s.read(model.TWIDDLE_INDEX)

    # CHAIN may not change while ARM is set; clearing ARM alone is accepted
    s.write(model.CONTROL, 3 << 4 | ARM)
    s.read(model.CONTROL)
    s.write(model.CONTROL, 4 << 4 | ARM)
    s.read(model.CONTROL)
    s.write(model.TWIDDLE_INDEX, 8)
    s.write(model.TWIDDLE_DATA, 0x11112222)
    s.read(model.TWIDDLE_INDEX)
    s.read(model.STATUS)
    s.write(model.CONTROL, 3 << 4)
    s.read(model.CONTROL)
    s.write(model.CONTROL, 6 << 4)
    s.read(model.CONTROL)

    # Refusals saturate at 65,535 and ERRORS clears bit and counter together
    start = s.axi_time + 10
    s.trigger_hold(start, 65600, symbol=3, offset=5)
    s.read(model.TRIGGER_REFUSALS, at=start + 65600 + 40)
    s.write(model.TRIGGER_REFUSALS, 0)
    s.read(model.TRIGGER_REFUSALS)
    s.read(model.ERRORS)
    s.write(model.ERRORS, 0x0B)
    s.read(model.ERRORS)
    s.read(model.TRIGGER_REFUSALS)
    s.write(model.ERRORS, 0x04)
    s.read(model.ERRORS)
    s.read(model.TRIGGER_REFUSALS)
    s.end(s.axi_time)
    return s


def idle():
    s = Scenario("idle", BUTTERFLIES)
    chain = 1
    s.write(model.CONTROL, chain << 4)
    air = s.axi_time + 100
    airs = {}
    for symbol in range(2):
        s.weights(air + 1, chain, 0, 0x7700 + symbol)
        s.deliver(air + 600, symbol, FULL, 0, 273, 0x2000 + symbol, span=SPAN, flags=FLAG_INTERLEAVE)
        air += period((symbol - 1) % 28)
        airs[symbol] = air
    s.trigger(airs[0] + 20000, 0, 0)
    s.trigger(airs[1] + 100, 1, 100)
    s.mark(0, airs[0])
    s.mark(1, airs[0] + period(0))
    final_reads(s, at=airs[1] + 200)
    s.end(s.axi_time)
    return s


def partial_load():
    s = Scenario("partial_load", BUTTERFLIES)
    chain = 6
    setup(s, chain)
    s.write(model.SHIFT_MASK, 0xF3F)
    boundary = arm_sequence(s, s.axi_time, chain, 0, [0x5EED1])
    air = boundary
    airs = {}
    for symbol in range(4):
        start = boundary if symbol == 0 else air + 500
        s.deliver(start, symbol, 1 << 2, 102, 69, 0x3000 + symbol, span=SPAN)
        air += period((symbol - 1) % 28)
        airs[symbol] = air
    s.window_trigger(airs[0], 0, 0, 20000)
    s.window_trigger(airs[1], 1, 2000, 20000)
    s.mark(0, airs[2])
    s.mark(1, airs[2] + period(2))
    final_reads(s, at=airs[3] + 14200)
    s.end(s.axi_time)
    return s


def core_reset():
    s = Scenario("core_reset", BUTTERFLIES)
    chain = 3
    setup(s, chain)
    s.write(model.CAPTURE_LENGTH, 2000)
    boundary = arm_sequence(s, s.axi_time, chain, 3, [0x5EED2])

    # A short reset inside the first fill; the first fill after it takes the
    # same slot and words, so nothing of the interrupted fill may survive
    _, part = s.deliver(boundary, 3, 0b0011, 50, 60, 0x4003, last=200)
    first_after = s.core_reset(part + 5, part + 45)
    _, rest = s.deliver(first_after, 3, 0b0011, 50, 60, 0x4003, first=200)
    s.beat(rest + 3, tuser_data(14, 0, 0, 0), 0)
    _, last4 = s.deliver(rest + 5, 4, 0b0011, 50, 60, 0x4004)
    _, last5 = s.deliver(last4 + 15000, 5, 0b0011, 50, 60, 0x4005)
    s.trigger(last4 + 100, 20, 0)
    s.trigger(last4 + 14200, 4, 10)

    # Core reset with a capture, a transform and a fill all running
    start6 = last5 + 2000
    s.deliver(start6, 6, 0b0011, 50, 60, 0x4006, last=300)
    assert_time = start6 + 310
    release = assert_time + 360
    first_after = s.core_reset(assert_time, release)
    s.read(model.STATUS, at=assert_time + 20)
    for address in model.COUNTER_ADDRESSES + (model.SYMBOLS,):
        s.read(address)
    s.write(model.ERRORS, 0xF)
    s.write(model.TWIDDLE_DATA, 0x12345678)
    s.read(model.CONTROL)
    s.read(model.ERRORS)
    s.write(model.SYMBOLS, 0)
    s.read(model.TWIDDLE_DATA)
    s.read(model.STATUS)

    # The rest of the symbol comes in the first cycle after the reset and is ignored
    _, rest = s.deliver(first_after, 6, 0b0011, 50, 60, 0x4006, first=300)
    s.read(model.ERRORS, at=first_after + 40)
    s.read(model.TRIGGER_REFUSALS)
    s.read(model.SYMBOLS, mode=sc.READ_STORE, slot=0)

    # Arming restarts: a record is taken at once, data waits for two boundaries
    time_now = s.weights(rest + 10, chain, 0, 0x5EED9, pair_first=30, pair_count=1, stride=3)
    s.beat(time_now + 5, tuser_data(14, 0, 0, 0), 0)
    _, last0 = s.deliver(time_now + 10, 0, 0b0011, 50, 60, 0x4010)
    s.trigger(last0 + 100, 5, 0)
    s.trigger(last0 + 14200, 0, 100)
    _, last1 = s.deliver(last0 + 15000, 1, 0b0011, 50, 60, 0x4011)
    s.read(model.SYMBOLS, at=last1 + 14200, mode=sc.READ_RELATIVE, slot=0)
    final_reads(s)
    s.end(s.axi_time)
    return s


def ctrl_reset():
    s = Scenario("ctrl_reset", BUTTERFLIES)
    chain = 4
    setup(s, chain)
    s.write(model.N_RB, 272)
    s.write(model.SHIFT_MASK, 0xEFF)
    s.write(model.CAPTURE_LENGTH, 2000)
    boundary = arm_sequence(s, s.axi_time, chain, 4, [0x5EED3])
    _, last4 = s.deliver(boundary, 4, 0b0101, 50, 60, 0x5004)
    _, last5 = s.deliver(last4 + 15000, 5, 0b0101, 50, 60, 0x5005)
    s.trigger(last4 + 100, 20, 0)
    s.trigger(last4 + 14200, 4, 10)

    # Control reset with a capture, a transform and a fill running
    start6 = last5 + 2000
    _, last6 = s.deliver(start6, 6, 0b0101, 50, 60, 0x5006)
    first_after = s.ctrl_reset(start6 + 300, start6 + 500)
    for address in (model.ID, model.CONTROL, model.N_RB, model.SHIFT_MASK, model.CAPTURE_LENGTH,
                    model.TWIDDLE_INDEX, model.PHASE + 16, model.PHASE):
        s.read(address, at=first_after if address == model.ID else None)
    s.write(model.PHASE + 4 * 9, 0x13579BDF, order=2)
    s.read(model.PHASE + 4 * 9)

    # ERRORS and the counters are kept, as are the weights and twiddles
    s.read(model.ERRORS, at=last5 + 14100)
    s.read(model.TRIGGER_REFUSALS)
    s.read(model.SYMBOLS)
    s.write(model.ERRORS, 0xF)
    s.read(model.SYMBOLS, mode=sc.READ_STORE, slot=0)
    s.write(model.CONTROL, chain << 4)
    s.write(model.CAPTURE_LENGTH, 600)
    s.write(model.CONTROL, chain << 4 | ARM)
    time_now = s.axi_time + 10
    s.beat(time_now, tuser_data(13, 0, 0, 0), 0)
    s.beat(time_now + 2, tuser_data(14, 0, 0, 0), 0)
    _, last0 = s.deliver(time_now + 4, 0, 0b0101, 50, 60, 0x5010)
    s.trigger(last0 + 100, 5, 0)
    s.trigger(last0 + 14200, 0, 0)
    s.read(model.SYMBOLS, at=last0 + 14300, mode=sc.READ_RELATIVE, slot=0)
    final_reads(s)
    s.end(s.axi_time)
    return s


def ingress_review():
    s = Scenario("ingress_review", BUTTERFLIES)
    chain = 2
    setup(s, chain)
    s.write(model.CAPTURE_LENGTH, 500)
    boundary = arm_sequence(s, s.axi_time, chain, 3, [0x5EED4])

    # Last beats in word 0 and in word 204, each followed at once by the next symbol
    _, last3 = s.deliver(boundary, 3, 0b0001, 0, 137, 0x6003)
    _, last4 = s.deliver(last3 + 1, 4, 0b0010, 200, 73, 0x6004)
    _, last5 = s.deliver(last4 + 1, 5, 0b1000, 100, 30, 0x6005)
    check = last3 + 42200
    for index, symbol in enumerate((3, 4, 5)):
        s.trigger(check + 5000 * index, symbol, 37 * index)

    # tvalid toggling, then a record after a gap, then beats after gaps of 1 to 4
    start6 = check + 15500
    _, last6 = s.deliver(start6, 6, 0b0110, 0, 40, 0x6006, span=2 * 480)
    time_now = s.weights(last6 + 5, chain, 0, 0x5EEDA, pair_first=10, pair_count=1, stride=3)
    _, last7 = s.deliver(time_now + 4, 7, 0b1001, 10, 30, 0x6007, mode=MODE_GAPS)
    check = last6 + 28200
    s.trigger(check, 6, 0)
    s.trigger(check + 5000, 7, 4000)

    # A lost tap_tlast: the symbol is dropped and the next one is whole
    start8 = check + 10000
    _, last8 = s.deliver(start8, 8, 0b0100, 30, 20, 0x6008, flags=FLAG_NO_TLAST)
    _, last9 = s.deliver(last8 + 5, 9, 0b0100, 30, 20, 0x6009)
    s.trigger(last9 + 14200, 9, 1)
    s.trigger(last9 + 19000, 8, 1)

    # Six-beat symbols back to back, so that their drains overlap
    time_now = last9 + 24000
    for symbol in (10, 11, 12):
        _, time_now = s.deliver(time_now, symbol, 1 << (symbol % 4), 2 * symbol, 1, 0x6000 + symbol)
        time_now += 1
    check = time_now + 3 * 14040
    for index, symbol in enumerate((10, 11, 12)):
        s.trigger(check + 5000 * index, symbol, 5 + index)

    # Layers staggered by two PRBs keep up to seven buffer entries open, and
    # words come back from the ring to be added to
    transform = 28000 // BUTTERFLIES
    end13 = staggered(s, check + 15000, 13, [0, 2, 4, 6], 24, 0x6013)
    s.trigger(end13 + transform + 200, 13, 1000)

    # A broken symbol leaves seven dirty entries of one bank, and the symbol
    # that starts at once takes two entries more; once for each bank
    time_now = end13 + 100
    for flooded, whole in ((0, 1), (2, 4)):
        bank = whole // 4
        first = next(prb for prb in range(100, 200) if ring_bank(ring_word(prb, 0)) == bank)
        time_now = flood(s, time_now, flooded, bank, 10, 0x6100 + whole)
        _, last = s.deliver(time_now, whole, 0b0001, first, 10, 0x6100 + whole)
        check = last + 3 * transform + 600
        s.trigger(check, whole, 77)
        time_now = check + 5000

    # The last entry taken twice, so that the second time it still holds the
    # first symbol's word when it loads its own
    for symbols, prb, seed in (((6, 7, 8), 139, 0x6200), ((9, 10, 11), 147, 0x6210)):
        last = last_entry(s, time_now, symbols, prb, seed)
        check = last + 3 * transform + 600
        s.trigger(check, symbols[2], 11)
        time_now = check + 5000
    final_reads(s)
    s.end(s.axi_time)
    return s


def disarm_review():
    s = Scenario("disarm_review", BUTTERFLIES)
    chain = 7
    setup(s, chain)
    s.write(model.CAPTURE_LENGTH, 500)
    boundary = arm_sequence(s, s.axi_time, chain, 0, [0x5EED5, 0x5EED6], weight_symbols=(0, 14))
    _, last0 = s.deliver(boundary, 0, FULL, 0, 273, 0x7000, flags=FLAG_INTERLEAVE)
    s.trigger(last0 + 14100, 0, 0)

    # Disarm at beat 3,000 with a half 0 held
    start1 = last0 + 19000
    _, part = s.deliver(start1, 1, FULL, 0, 273, 0x7001, flags=FLAG_INTERLEAVE, last=2999)
    s.beat(part + 1, tuser_weight(chain, 14, 5, 0), 0x0123456789ABCDEF)
    disarm = s.write(model.CONTROL, chain << 4, at=part + 4)
    _, last1 = s.deliver(part + 2, 1, FULL, 0, 273, 0x7001, flags=FLAG_INTERLEAVE, first=2999)
    s.read(model.STATUS, at=disarm + 200)
    s.write(model.TWIDDLE_INDEX, 100)
    s.write(model.TWIDDLE_DATA, 0x55555555)
    s.read(model.TWIDDLE_INDEX)
    s.trigger(disarm + 1000, 0, 0)

    # Re-arm; the half 1 that matches the discarded half 0 is ignored
    s.write(model.TWIDDLE_INDEX, 0, at=last1 + 200)
    rearm = s.write(model.CONTROL, chain << 4 | ARM)
    s.read(model.STATUS)
    time_now = s.axi_time + 10
    s.beat(time_now, tuser_weight(chain, 15, 5, 1), 0x7FFF7FFF7FFF7FFF)
    s.beat(time_now + 3, tuser_data(27, 0, 0, 0), 0)
    s.beat(time_now + 5, tuser_data(13, 0, 0, 0), 0)
    _, last15 = s.deliver(time_now + 7, 15, FULL, 0, 273, 0x7015, flags=FLAG_INTERLEAVE)
    s.trigger(last15 + 100, 0, 0)
    s.trigger(last15 + 200, 1, 0)
    s.trigger(last15 + 14100, 15, 300)

    # Short symbols with gaps between them, none dropped
    time_now = last15 + 19000
    for symbol in (16, 17, 18, 19):
        _, last = s.deliver(time_now, symbol, 0b0010, 40, 20, 0x7100 + symbol, span=600)
        time_now = last + 15000
        if symbol in (17, 19):
            s.trigger(last + 14100, symbol, 50)

    # A half 0 held through an idle disarm is gone after re-arming. The
    # disarm also ends the capture of symbol 19 with samples in flight.
    start = time_now
    s.beat(start, tuser_weight(chain, 2, 40, 0), 0x7FFF00007FFF0000)
    s.write(model.CONTROL, chain << 4, at=start + 100)
    s.write(model.CONTROL, chain << 4 | ARM, at=start + 300)
    time_now = s.axi_time + 200
    s.beat(time_now, tuser_weight(chain, 2, 40, 1), 0x7FFF00007FFF0000)
    s.beat(time_now + 200, tuser_data(13, 0, 0, 0), 0)
    s.beat(time_now + 202, tuser_data(14, 0, 0, 0), 0)
    _, last2 = s.deliver(time_now + 204, 2, 0b0101, 76, 10, 0x7102)
    s.trigger(last2 + 14100, 2, 9)

    # Three short symbols back to back into slots 1, 2 and 0, then one into
    # slot 1. While slot 0 is played, the next symbol must take slot 2 alone,
    # whose symbol is older than that of slot 1.
    transform = 28000 // BUTTERFLIES
    time_now = last2 + 14100 + 5000
    for symbol in (20, 21, 22):
        _, time_now = s.deliver(time_now, symbol, 0b0010, 3 * symbol, 1, 0x7200 + symbol)
        time_now += 1
    _, last23 = s.deliver(time_now + 3 * transform + 600, 23, 0b0001, 100, 4, 0x7223)
    s.write(model.CAPTURE_LENGTH, 1000, at=last23 + transform + 100)
    capture = last23 + transform + 600
    s.trigger(capture, 22, 40)
    _, last24 = s.deliver(capture + 2000, 24, 0b1000, 30, 4, 0x7224)
    check = max(last24 + transform + 300, capture + 9500)
    s.trigger(check, 23, 3)
    s.trigger(check + 9000, 21, 0)
    s.trigger(check + 9100, 24, 4000)
    final_reads(s)
    s.end(s.axi_time)
    return s


def window_run(name, chain, parts, first_seed, captures, opening=()):
    """Full-load symbols on the air-time grid with early or late deliveries.

    parts holds (symbols, late) in grid order, and the symbols between two
    parts pass without a delivery. Early symbols start one cycle after the
    opening of their delivery window, and those in opening exactly at it.
    captures holds (symbol, offset, delay, length) in time order, each on the
    first grid time of its symbol that puts the trigger after the capture
    before it."""
    s = Scenario(name, BUTTERFLIES)
    setup(s, chain)
    first = parts[0][0][0]
    boundary = arm_sequence(s, s.axi_time, chain, first, [first_seed, first_seed + 1],
                            weight_symbols=(0, 14))
    air = boundary - 1
    grid = []
    passing = (first - 1) % 28
    for part, (symbols, late) in enumerate(parts):
        for symbol in symbols:
            while passing != (symbol - 1) % 28:
                air += period(passing)
                passing = (passing + 1) % 28
            previous_air = air
            air += period(passing)
            passing = symbol
            grid.append((symbol, air))
            if symbol in late:
                start = air - FULL_BEATS + 1
            elif symbol in opening:
                start = previous_air
            else:
                start = previous_air + 1
            if len(grid) == 1 and (symbol in late or symbol in opening):
                raise ValueError("the first symbol starts on its boundary beat")
            s.deliver(start, symbol, FULL, 0, 273, first_seed + 0x100 * (part + 1) + symbol,
                      flags=FLAG_INTERLEAVE)
    last_end = 0
    for symbol, offset, delay, length in captures:
        steps = math.ceil(offset * 53125 / 6144)
        entry_air = next(grid_air for grid_symbol, grid_air in grid
                         if grid_symbol == symbol and grid_air + delay + steps > last_end)
        s.write(model.CAPTURE_LENGTH, length, at=max(last_end + 20, entry_air + delay + steps - 400))
        entry = s.window_trigger(entry_air, symbol, offset, delay)
        last_end = entry["time"] + 9 + cadence_offset(length)
    s.read(model.SLOT_DROPS, at=last_end + 100)
    final_reads(s)
    s.end(max(s.axi_time, grid[-1][1] + 14200))
    return s


def chain_length(first, count):
    """Samples of count whole symbols from symbol first."""
    return sum(symbol_length((first + index) % 28) for index in range(count))


def window_edges():
    low = 28000 // BUTTERFLIES + 32
    high = 37906
    # The last sample of symbol 14 at the late bound T + 8.6466*o = 75,812,
    # just before A(16), with symbol 17 delivered early
    last14 = symbol_length(14) - 1
    late14 = math.floor(75812 - last14 * 53125 / 6144)
    return window_run(
        "window_edges", 0,
        [([11, 12, 13, 14, 15, 16, 17], {12, 15, 16}),
         ([27, 0, 1, 2, 3, 4, 5, 6], {1, 3, 6})], 0x8000,
        [(11, 0, low, symbol_length(11) + 300),
         (12, 288, high, symbol_length(12) - 288 + symbol_length(13) + 300),
         (14, last14, late14, 300),
         (15, symbol_length(15) - 1, low - 1, 300),
         (27, symbol_length(27) - 1, high, 300),
         (1, 0, 20000, 4000),
         (3, 0, high + 1, symbol_length(3) + 200),
         (5, 2000, low, symbol_length(5) - 2000 + 300)])


# Trigger delays of the window_late captures by first symbol
LATE_DELAYS = {13: 37906, 27: 37906}


def window_late():
    # Five symbols from 13 at the late end of T, all delivered early. The
    # playout reaches 15 at A(16), in the cycle of the first beat of 17,
    # which opens its window there and must take the slot of 14. Then five
    # from 27, across the long symbol 0, with symbol 3 at A(2).
    return window_run(
        "window_late", 1,
        [([13, 14, 15, 16, 17, 18, 19], set()),
         ([27, 0, 1, 2, 3, 4, 5], set())], 0x9000,
        [(13, 0, LATE_DELAYS[13], chain_length(13, 5) + 300),
         (27, 0, LATE_DELAYS[27], chain_length(27, 5) + 300)],
        opening={17, 3})


def stream_rules():
    s = Scenario("stream_rules", BUTTERFLIES)
    chain = 0
    setup(s, chain)
    s.write(model.CAPTURE_LENGTH, 400)
    boundary = arm_sequence(s, s.axi_time, chain, 2, [0x5EEDB])
    _, last2 = s.deliver(boundary, 2, 0b0001, 0, 20, 0xA002)
    s.read(model.STATUS, at=boundary + 40)

    # Weight records: replaced half 0, unmatched half 1, bank mismatch, bad fields
    time_now = last2 + 10
    for tuser, data in [(tuser_weight(chain, 2, 3, 0), 0x1111222233334444),
                        (tuser_weight(chain, 2, 4, 0), 0x5555666677778888),
                        (tuser_weight(chain, 2, 3, 1), 0x7FFF7FFF7FFF7FFF),
                        (tuser_weight(chain, 2, 4, 1), 0x99990000AAAA1234),
                        (tuser_weight(chain, 2, 7, 0), 0x7FFF0000),
                        (tuser_weight(chain, 20, 7, 1), 0x7FFF0000),
                        (tuser_weight(chain, 2, 8, 0), 0x4000C000C0004000),
                        (tuser_weight(chain, 28, 9, 0), 0x7FFF),
                        (tuser_weight(chain, 2, 137, 0), 0x7FFF),
                        (tuser_weight(chain, 2, 8, 2), 0x7FFF),
                        (tuser_weight(chain, 2, 8, 1), 0x2000E000E0002000),
                        (tuser_weight(chain, 5, 6, 0), 0x0AAA0555F5550AAA)]:
        s.beat(time_now, tuser, data)
        time_now += 3

    # Data beats between the halves of a record, and beats that are ignored
    _, part = s.deliver(last2 + 15000, 3, 0b0001, 0, 20, 0xA003, last=40)
    s.beat(part + 2, tuser_weight(chain, 9, 6, 1), 0x12340FED7FFF8001)
    for offset, tuser in enumerate([tuser_data(28, 0, 5, 0), tuser_data(3, 0, 5, 6),
                                    tuser_data(3, 0, 300, 0), tuser_data(30, 0, 1, 1)]):
        s.beat(part + 4 + offset, tuser, 0x7FFF7FFF7FFF7FFF, tlast=offset == 3)
    _, last3 = s.deliver(part + 10, 3, 0b0001, 0, 20, 0xA003, first=40)

    # N_RB sampled at each fill start
    s.write(model.N_RB, 100, at=last3 + 100)
    _, part = s.deliver(last3 + 15000, 4, 0b0010, 60, 40, 0xA004, last=120)
    s.write(model.N_RB, 50, at=part + 4)
    _, last4 = s.deliver(part + 40, 4, 0b0010, 60, 40, 0xA004, first=120)
    check = last4 + 14200
    for index, symbol in enumerate((2, 3, 4)):
        s.trigger(check + 4000 * index, symbol, 100 * index)

    # Shift mask sampled at each transform start
    s.write(model.SHIFT_MASK, 0x000, at=check + 12000)
    _, part = s.deliver(check + 13000, 5, 0b0100, 0, 50, 0xA005, last=100)
    s.beat(part + 2, tuser_data(5, 2, 50, 0), 0x7FFF7FFF7FFF7FFF)
    _, last5 = s.deliver(part + 4, 5, 0b0100, 0, 50, 0xA005, first=100)
    s.write(model.SHIFT_MASK, 0x5A5, at=last5 + 200)
    s.write(model.N_RB, 40)

    # Layer order does not change the sums; the first PRB is close to N_RB
    _, last6 = s.deliver(last5 + 15000, 6, FULL, 20, 10, 0xA006, flags=FLAG_DESCENDING | FLAG_INTERLEAVE)
    _, last7 = s.deliver(last6 + 15000, 7, FULL, 20, 10, 0xA006)
    s.write(model.N_RB, 273, at=last7 + 100)
    check = last7 + 14200
    s.trigger(check, 5, 7)

    # PHASE writes during the playout apply from the next symbol started
    capture = check + 5000
    s.trigger(capture, 6, symbol_length(6) - 84)
    s.write(model.PHASE + 4 * 6, 0x40004000, at=capture + 100)
    s.write(model.PHASE + 4 * 7, 0xC0004000, at=capture + 160)
    s.trigger(capture + 5000, 7, 9)

    # Four short symbols at once: the fourth finds no slot
    time_now = capture + 10000
    lasts = {}
    for symbol in (8, 9, 10, 11):
        _, lasts[symbol] = s.deliver(time_now, symbol, 0b0001, 200, 5, 0xA000 + symbol)
        time_now = lasts[symbol] + 1
    check = lasts[8] + 3 * 14032 + 200
    s.read(model.SLOT_DROPS, at=check - 100)
    s.trigger(check, 10, symbol_length(10) - 50)
    s.trigger(check + 1000, 28, 0)
    s.trigger(check + 1010, 9, symbol_length(9))
    s.trigger(check + 1020, 11, 0)
    s.write(model.CAPTURE_LENGTH, 0, at=check + 1040)
    s.trigger(check + 1100, 9, 0)
    s.write(model.CAPTURE_LENGTH, 400, at=check + 1140)
    s.trigger(check + 1200, 9, 0)
    s.trigger(check + 1300, 8, 0)
    s.read(model.ERRORS, at=check + 5000)

    # A busy symbol refuses twiddle writes; the second table is loaded after it
    start = check + 6000
    _, part = s.deliver(start, 12, 0b0001, 0, 40, 0xA012, last=100, span=400)
    s.write(model.CONTROL, chain << 4, at=part + 2)
    s.write(model.TWIDDLE_INDEX, 4)
    s.write(model.TWIDDLE_DATA, 0x33334444)
    s.read(model.TWIDDLE_INDEX)
    _, last12 = s.deliver(s.axi_time + 10, 12, 0b0001, 0, 40, 0xA012, first=100)
    s.read(model.STATUS, at=last12 + 100)
    s.load_twiddles(1, TABLES[1])
    s.write(model.SHIFT_MASK, 0x3C3)
    boundary = arm_sequence(s, s.axi_time, chain, 20, [0x5EEDC], weight_symbols=(14,))
    _, last20 = s.deliver(boundary, 20, FULL, 0, 50, 0xA020, flags=FLAG_INTERLEAVE)
    s.trigger(last20 + 14200, 20, 1)

    # Halves of several chains interleave; every record of chain 0 is written
    def record_word(pair, half, record_chain):
        seed = 0xC4A10 + record_chain
        return hashed_word(seed, 2 * pair + half) << 32 | hashed_word(seed, 2 * pair + half + 64)

    orders = [[(chain, 0, 0), (3, 0, 0), (chain, 0, 1)],
              [(chain, 1, 0), (3, 1, 0), (3, 1, 1), (chain, 1, 1)],
              [(chain, 2, 0), (5, 3, 0), (6, 3, 1), (chain, 2, 1)],
              [(3, 3, 0), (chain, 3, 0), (3, 3, 1), (chain, 3, 1)],
              [(chain, 4, 0), (chain, 9, 1), (7, 4, 0), (7, 4, 1), (chain, 4, 1)]]
    time_now = last20 + 14200 + 3600
    for order in orders:
        for beat_chain, pair, half in order:
            s.beat(time_now, tuser_weight(beat_chain, 21, pair, half), record_word(pair, half, beat_chain))
            time_now += 2
    _, last21 = s.deliver(time_now + 3, 21, FULL, 0, 10, 0xA021, flags=FLAG_INTERLEAVE)
    s.trigger(last21 + 28000 // BUTTERFLIES + 200, 21, 5)

    # Weight beats while disarmed are ignored, and so is a half 0 taken then
    disarm = s.write(model.CONTROL, chain << 4, at=last21 + 28000 // BUTTERFLIES + 4000)
    time_now = disarm + 100
    for pair, half in ((1, 0), (1, 1), (2, 0)):
        s.beat(time_now, tuser_weight(chain, 21, pair, half), 0x7FFF00007FFF0000 + half)
        time_now += 3
    s.write(model.CONTROL, chain << 4 | ARM, at=time_now + 10)
    time_now = s.axi_time + 10
    s.beat(time_now, tuser_weight(chain, 21, 2, 1), 0x80007FFF80007FFF)
    s.beat(time_now + 5, tuser_data(27, 0, 0, 0), 0)
    s.beat(time_now + 7, tuser_data(13, 0, 0, 0), 0)
    _, last22 = s.deliver(time_now + 9, 22, FULL, 0, 10, 0xA022, flags=FLAG_INTERLEAVE)
    check = last22 + 28000 // BUTTERFLIES + 200
    s.trigger(check, 22, 300)

    # Idle cycles between the last two beats of a symbol, which share a word.
    # That word takes the fourth buffer entry while the symbol's first word
    # and both words of the symbol before are still held, and the drain must
    # wait for the second beat. PRBs start on lane 0 at this N_RB.
    s.write(model.N_RB, 100, at=check + 3600)
    time_now = s.axi_time + 40
    for beat in range(6):
        s.beat(time_now + beat, tuser_data(23, 1, 20, beat),
               data_word(0xA023, 1, 20, beat, 1, 0) << 32 | data_word(0xA023, 1, 20, beat, 0, 0),
               tlast=beat == 5)
    for beat, offset in enumerate((6, 7, 8, 9, 10, 13)):
        s.beat(time_now + offset, tuser_data(24, 2, 30, beat),
               data_word(0xA024, 2, 30, beat, 1, 0) << 32 | data_word(0xA024, 2, 30, beat, 0, 0),
               tlast=beat == 5)
    check = time_now + 13 + 2 * (28000 // BUTTERFLIES) + 400
    s.trigger(check, 24, 40)
    final_reads(s, at=check + 3600)
    s.end(s.axi_time)
    return s


def mixed_traffic():
    """Seeded random episodes: registers, deliveries with record updates, captures."""
    s = Scenario("mixed_traffic", BUTTERFLIES)
    chain = 5
    draw = random.Random(0x4A11)
    setup(s, chain)
    boundary = arm_sequence(s, s.axi_time, chain, 7, [0xB000, 0xB001], weight_symbols=(0, 14))
    symbol = 7
    time_now = boundary
    n_rb = 273
    for episode in range(8):
        # Registers while nothing runs
        if episode:
            n_rb = draw.choice([273, 273, 200, 137, 64])
            s.write(model.N_RB, n_rb, at=time_now)
            s.write(model.SHIFT_MASK, draw.choice([0xFFF, 0xFFF, 0xEFE, 0x7FF, 0xFF0]))
            for _ in range(2):
                s.write(model.PHASE + 4 * draw.randrange(28), hashed_word(0xC0DE, draw.randrange(1 << 16)))
            time_now = s.axi_time + 10

        # One to three symbols, a record update inside one of them
        delivered = []
        for _ in range(draw.randint(1, 3)):
            layers = draw.randint(1, 15)
            count = draw.randint(1, min(60, n_rb))
            first_prb = draw.randrange(n_rb - count + 1)
            flags = draw.choice([0, FLAG_INTERLEAVE, FLAG_INTERLEAVE | FLAG_DESCENDING, FLAG_DESCENDING])
            beats = bin(layers).count("1") * count * 6
            mode = draw.choice([MODE_SPAN, MODE_SPAN, MODE_GAPS])
            span = beats * draw.randint(1, 4)
            seed = 0xB100 + 16 * episode + len(delivered)
            scale = draw.randint(0, 3)
            split = draw.randrange(1, beats) if beats > 1 and draw.random() < 0.5 else None
            if split is None:
                _, last = s.deliver(time_now, symbol, layers, first_prb, count, seed, span=span,
                                    flags=flags, scale=scale, mode=mode)
            else:
                _, part = s.deliver(time_now, symbol, layers, first_prb, count, seed, flags=flags,
                                    scale=scale, last=split)
                pair = (first_prb + draw.randrange(count)) // 2
                record_end = s.weights(part + 1 + draw.randint(0, 3), chain, symbol, seed ^ 0x55,
                                       pair_first=pair, pair_count=1, stride=draw.randint(1, 3))
                _, last = s.deliver(record_end + draw.randint(0, 3), symbol, layers, first_prb, count,
                                    seed, flags=flags, scale=scale, first=split)
            delivered.append(symbol)
            symbol = (symbol + 1) % 28
            time_now = last + draw.choice([1, 2, 15000])

        # Captures once every transform is over
        time_now = last + len(delivered) * (28000 // BUTTERFLIES + 40) + 100
        for _ in range(draw.randint(1, 2)):
            target = draw.choice(delivered + [delivered[0] - 1])
            target %= 28
            length = draw.randint(1, 3000)
            if draw.random() < 0.5:
                offset = draw.randrange(symbol_length(target))
            else:
                offset = symbol_length(target) - draw.randint(1, 400)
            s.write(model.CAPTURE_LENGTH, length, at=time_now)
            s.trigger(s.axi_time + 20, target, offset)
            time_now = s.axi_time + 40 + cadence_offset(length)
    final_reads(s, at=time_now)
    s.end(s.axi_time)
    return s


RUNS = [full_load, idle, partial_load, core_reset, ctrl_reset, ingress_review, disarm_review,
        window_edges, window_late, registers, stream_rules,
        mixed_traffic]



def main():
    global BUTTERFLIES
    parser = argparse.ArgumentParser(description="Write the bench command lists and expectations.")
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    parser.add_argument("--butterflies", type=int, default=2, help="BUTTERFLIES of the design")
    parser.add_argument("--out", default=FOLDER, help="folder for the files")
    parser.add_argument("--late-delay", action="append", default=[], metavar="SYMBOL=CYCLES",
                        help="trigger delay of the window_late capture from SYMBOL (13 or 27)")
    arguments = parser.parse_args()
    BUTTERFLIES = arguments.butterflies
    for setting in arguments.late_delay:
        symbol, _, cycles = setting.partition("=")
        if not (symbol.isdigit() and int(symbol) in LATE_DELAYS and cycles.isdigit()):
            parser.error(f"--late-delay {setting}: expected 13=CYCLES or 27=CYCLES")
        LATE_DELAYS[int(symbol)] = int(cycles)
    os.makedirs(arguments.out, exist_ok=True)
    write_tables(arguments.out)
    for build in RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        began = time.time()
        s = build()
        commands, triggers = s.write_files(arguments.out)
        print(f"{s.name:<16} {commands:>6} commands {triggers:>4} triggers "
              f"{s.end_time:>8} cycles {time.time() - began:6.1f} s")


if __name__ == "__main__":
    main()
