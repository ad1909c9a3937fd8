#!/usr/bin/env python3
# ============================================================================
# ring_cases.py    Ring and playout bench cases and output check
# ============================================================================
"""Writes the symbol contents and phases that the bench loads, and checks
the bench's log of triggers and reference samples against the playout rules
of the interface specification (section 4.3), computed here independently."""

import argparse
import math
import random
import sys
from pathlib import Path

SAMPLES = 4096
SYMBOLS = 28
WORDS = 512
LATENCY = 9
STEP = 6144
MODULUS = 53125

# Word mask that the fill adds and the stand-in transform removes
MASK = 0x5A5A_3C3C

# Values that reach the rounding and saturation corners
CORNERS = [0x8000_8000, 0x7FFF_7FFF, 0x8000_7FFF, 0x7FFF_8000, 0x0000_0000,
           0x0001_FFFF, 0xFFFF_0001, 0x4000_C000]
PHASE_CORNERS = [0x0000_7FFF, 0x8000_8000, 0x7FFF_0000, 0x8000_0000,
                 0x0000_8000, 0x5A82_5A82]


def prefix(symbol):
    return 352 if symbol in (0, 14) else 288


def bitrev12(value):
    return int(f"{value:012b}"[::-1], 2)


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def rhe(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even"""
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value):
    return max(-32768, min(32767, value))


def rotate(sample, phase):
    ui, uq = signed16(sample & 0xFFFF), signed16(sample >> 16)
    ci, cq = signed16(phase & 0xFFFF), signed16(phase >> 16)
    out_i = sat(rhe(ui * ci - uq * cq, 15))
    out_q = sat(rhe(ui * cq + uq * ci, 15))
    return ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)


def word_written(symbol, word):
    # Symbol 5 leaves one word in 64 unwritten, to exercise the word maps
    return not (symbol == 5 and word % 64 == 63)


def make_cases(seed):
    rng = random.Random(seed)
    content = []
    for symbol in range(SYMBOLS):
        values = [rng.getrandbits(32) for _ in range(SAMPLES)]
        for index in range(0, SAMPLES, 97):
            values[index] = CORNERS[(index // 97 + symbol) % len(CORNERS)]
        content.append(values)
    phases = [rng.getrandbits(32) for _ in range(SYMBOLS)]
    for symbol in range(0, SYMBOLS, 5):
        phases[symbol] = PHASE_CORNERS[(symbol // 5) % len(PHASE_CORNERS)]
    return content, phases


def write_cases(folder, seed):
    content, phases = make_cases(seed)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "content.hex", "w") as out:
        for symbol in range(SYMBOLS):
            for value in content[symbol]:
                out.write(f"{value:08x}\n")
    with open(folder / "written.hex", "w") as out:
        for symbol in range(SYMBOLS):
            for word in range(WORDS):
                out.write(f"{int(word_written(symbol, word))}\n")
    with open(folder / "phase.hex", "w") as out:
        for value in phases:
            out.write(f"{value:08x}\n")
    with open(folder / "mask.hex", "w") as out:
        out.write(f"{MASK:08x}\n")


def expected_capture(content, phases, symbol, offset, count):
    """(cycle after the trigger, value) of each sample of a capture"""
    samples = []
    position = offset
    for j in range(count):
        if position == SAMPLES + prefix(symbol):
            symbol = (symbol + 1) % SYMBOLS
            position = 0
        time = (position - prefix(symbol)) % SAMPLES
        index = bitrev12(time)
        stored = content[symbol][index] if word_written(symbol, index // 8) else 0
        samples.append((LATENCY + -(-j * MODULUS // STEP), rotate(stored, phases[symbol])))
        position += 1
    return samples


def check(folder, seed, log_path):
    content, phases = make_cases(seed)
    triggers = []
    outputs = []
    underruns = []
    done = False
    for line in open(log_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "T":
            cycle, symbol, offset, length, count, ends = (int(w) for w in words[1:7])
            triggers.append((cycle, symbol, offset, length, count, ends))
        elif words[0] == "O":
            outputs.append((int(words[1]), int(words[2]), int(words[3], 16)))
        elif words[0] == "U":
            underruns.append(int(words[1]))
        elif words[0] == "END":
            done = True
        elif words[0] == "TIMEOUT":
            print("the bench stopped at its watchdog")
            return 1
        else:
            print(f"unparsed log line: {line.strip()}")
            return 1
    if not done:
        print("log has no END line: the bench did not finish")
        return 1
    if not triggers:
        print("log holds no accepted trigger")
        return 1

    errors = 0
    expected = []
    expected_underruns = []
    for cycle, symbol, offset, length, count, ends in triggers:
        for number, (delay, value) in enumerate(expected_capture(content, phases, symbol, offset, count)):
            expected.append((cycle + delay, int(number == 0), value))
        # ends: 0 length reached, 1 underrun, 2 disarm
        if ends == 1:
            expected_underruns.append(cycle + 2 + -(-count * MODULUS // STEP))
        if ends == 0 and count != length:
            print(f"trigger at {cycle}: count {count} differs from length {length}")
            errors += 1

    for position in range(max(len(expected), len(outputs))):
        want = expected[position] if position < len(expected) else None
        got = outputs[position] if position < len(outputs) else None
        if want != got:
            errors += 1
            if errors <= 20:
                print(f"sample {position}: expected {fmt(want)}, got {fmt(got)}")
    if expected_underruns != underruns:
        errors += 1
        print(f"underruns at {underruns}, expected at {expected_underruns}")

    cadence_gaps = sorted({b[0] - a[0] for a, b in zip(expected, expected[1:]) if b[1] == 0})
    print(f"triggers {len(triggers)}, samples {len(outputs)} of {len(expected)} expected, "
          f"underruns {len(underruns)}, sample gaps {cadence_gaps[:2]}, mismatches {errors}")
    return 1 if errors else 0


def fmt(entry):
    if entry is None:
        return "nothing"
    return f"cycle {entry[0]} start {entry[1]} data {entry[2]:08x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cases", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", type=Path)
    args = parser.parse_args()
    if args.mode == "cases":
        write_cases(args.folder, args.seed)
        return 0
    return check(args.folder, args.seed, args.log)


if __name__ == "__main__":
    sys.exit(main())
