#!/usr/bin/env python3
# ============================================================================
# ifft_model.py    Reference transform and cases for the IFFT bench
# ============================================================================

import argparse
import math
import random
from pathlib import Path

SAMPLES = 4096
WORDS = 512
STAGES = 12


# ----------------------------------------------------------------------------
# Number rules
# ----------------------------------------------------------------------------

def rhe(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def twiddle(table, exponent):
    cos, sin = table[exponent % 1024]
    if exponent < 1024:
        return cos, sin
    return sat(-sin), cos


def transform(bins, table, shift_mask):
    s = list(bins)
    for stage in range(1, STAGES + 1):
        distance = 1 << (12 - stage)
        shift = (shift_mask >> (stage - 1)) & 1
        for i in range(SAMPLES):
            if i % (2 * distance) >= distance:
                continue
            a_i, a_q = s[i]
            b_i, b_q = s[i + distance]
            exponent = (i % distance) << (stage - 1)
            s[i] = (sat(rhe(a_i + b_i, shift)), sat(rhe(a_q + b_q, shift)))
            d_i = a_i - b_i
            d_q = a_q - b_q
            if exponent == 0:
                lower = (sat(rhe(d_i, shift)), sat(rhe(d_q, shift)))
            elif exponent == 1024:
                lower = (sat(rhe(-d_q, shift)), sat(rhe(d_i, shift)))
            else:
                w_re, w_im = twiddle(table, exponent)
                p_re = d_i * w_re - d_q * w_im
                p_im = d_i * w_im + d_q * w_re
                lower = (sat(rhe(p_re, 15 + shift)), sat(rhe(p_im, 15 + shift)))
            s[i + distance] = lower
    return s


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------

def pack_word(samples):
    value = 0
    for lane, (i, q) in enumerate(samples):
        value |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * lane)
    return value


def bank_images(words):
    banks = [[0] * 256, [0] * 256]
    for word, value in enumerate(words):
        banks[bin(word).count("1") & 1][word & 0xFF] = value
    return banks


def real_table():
    return [(round(32767 * math.cos(2 * math.pi * e / 4096)),
             round(32767 * math.sin(2 * math.pi * e / 4096))) for e in range(1024)]


def random_table(rng):
    corners = [-32768, -32767, 32767, 0, 1, -1]
    table = []
    for _ in range(1024):
        pick = lambda: rng.choice(corners) if rng.random() < 0.1 else rng.randint(-32768, 32767)
        table.append((pick(), pick()))
    return table


def table_image(table):
    lines = []
    for word in range(256):
        value = 0
        for lane in range(4):
            cos, sin = table[4 * word + lane]
            value |= ((sin & 0xFFFF) << 16 | (cos & 0xFFFF)) << (32 * lane)
        lines.append(value)
    return lines


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_sample(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def make_case(kind, rng):
    bins = [(0, 0)] * SAMPLES
    written = [False] * WORDS
    table = 0
    shift = rng.randint(0, 0xFFF)
    reset_cycle = 0
    if kind in ("random", "random_table", "no_scaling", "reset"):
        bins = [random_sample(rng) for _ in range(SAMPLES)]
        written = [True] * WORDS
        if kind == "random_table":
            table = 1
        if kind == "no_scaling":
            shift = 0
        if kind == "reset":
            reset_cycle = rng.randint(100, 5000)
    elif kind == "full_scale":
        bins = [(32767, 32767)] * SAMPLES
        written = [True] * WORDS
        shift = 0
    elif kind == "full_scale_signs":
        bins = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(SAMPLES)]
        written = [True] * WORDS
    elif kind == "all_zero":
        pass
    elif kind == "dc_bin":
        bins[0] = (32767, 0)
        written[0] = True
        shift = 0xFFF
    elif kind == "single_bin":
        position = rng.randrange(SAMPLES)
        bins[position] = random_sample(rng)
        written[position // 8] = True
    elif kind == "sparse":
        for word in rng.sample(range(WORDS), 51):
            written[word] = True
            for lane in range(8):
                bins[8 * word + lane] = random_sample(rng)
    elif kind == "half_pairs":
        for word in range(256):
            chosen = word + 256 * rng.randint(0, 1)
            written[chosen] = rng.random() < 0.7
            if written[chosen]:
                for lane in range(8):
                    bins[8 * chosen + lane] = random_sample(rng)
    elif kind == "ofdm":
        n_rb = 273
        level = 5793
        for p in range(n_rb):
            for r in range(12):
                position = (12 * p + r - 6 * n_rb) % SAMPLES
                bins[position] = (rng.choice((-level, level)), rng.choice((-level, level)))
                written[position // 8] = True
        shift = 0xFFF
    else:
        raise ValueError(kind)
    return bins, written, table, shift, reset_cycle


KINDS = ["random", "random_table", "full_scale", "full_scale_signs", "all_zero",
         "dc_bin", "single_bin", "sparse", "half_pairs", "ofdm", "no_scaling", "reset"]


# ----------------------------------------------------------------------------
# Twiddle-table reads
# ----------------------------------------------------------------------------

def table_reads(butterflies):
    # A block takes its lanes in ascending order and reads the table once for
    # each change of table word, passing over exact twiddles. Stage 1 counts
    # by single groups. Elsewhere a block holds two groups of one twiddle set
    # at one or two butterflies and four at three or four, or all groups of
    # the set when it has fewer (stage 2).
    groups = 2 if butterflies <= 2 else 4
    reads = 0
    for stage in range(1, 10):
        distance = 1 << (12 - stage)
        set_count = distance // 8
        groups_per_set = 256 // set_count
        blocks_per_set = max(1, groups_per_set // groups) if stage > 1 else 1
        for twiddle_set in range(set_count):
            previous = None
            for lane in range(8):
                exponent = (8 * twiddle_set + lane) << (stage - 1)
                if exponent % 1024:
                    word = (exponent % 1024) // 4
                    if word != previous:
                        reads += blocks_per_set
                    previous = word
    # Stage 10 needs entry 512 alone, stages 11 and 12 only exact twiddles
    return reads + 1


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description="Write IFFT bench cases")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeat", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    tables = [real_table(), random_table(rng)]
    for number, table in enumerate(tables):
        write_hex(args.out / f"twiddle_{number}.hex", table_image(table), 32)

    params = []
    kinds = KINDS * args.repeat
    for number, kind in enumerate(kinds):
        bins, written, table, shift, reset_cycle = make_case(kind, rng)
        words = []
        for word in range(WORDS):
            if written[word]:
                words.append(pack_word(bins[8 * word:8 * word + 8]))
            else:
                words.append(rng.getrandbits(256))
        banks = bank_images(words)
        result = transform(bins, tables[table], shift)
        expect = bank_images([pack_word(result[8 * w:8 * w + 8]) for w in range(WORDS)])
        for bank in range(2):
            write_hex(args.out / f"case{number}_bank{bank}.hex", banks[bank], 64)
            write_hex(args.out / f"case{number}_expect{bank}.hex", expect[bank], 64)
        write_hex(args.out / f"case{number}_map.hex", [int(w) for w in written], 1)
        params.append(reset_cycle << 16 | table << 12 | shift)
    write_hex(args.out / "params.hex", params, 8)
    write_hex(args.out / "table_reads.hex", [table_reads(b) for b in range(1, 5)], 8)
    (args.out / "cases.txt").write_text("".join(f"{n} {k}\n" for n, k in enumerate(kinds)))
    print(f"{len(kinds)} cases in {args.out}")


if __name__ == "__main__":
    main()
