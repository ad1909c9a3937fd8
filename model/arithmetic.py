# ============================================================================
# arithmetic.py    Bit-exact number rules, weighting, transform, playout
# ============================================================================

import numpy as np

SAMPLES = 4096
STAGES = 12
CADENCE_STEP = 6144
CADENCE_MODULUS = 53125


# ----------------------------------------------------------------------------
# Number rules
# ----------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value):
    return max(-32768, min(32767, value))


def rhe_array(values, shift):
    if shift == 0:
        return values.copy()
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat_array(values):
    return np.clip(values, -32768, 32767)


def split(word):
    return signed16(word), signed16(word >> 16)


def pack(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def cadence_offset(sample):
    return -((-sample * CADENCE_MODULUS) // CADENCE_STEP)


def bitrev12(index):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((index >> bit) & 1)
    return result


BITREV = np.array([bitrev12(n) for n in range(SAMPLES)], dtype=np.int64)


# ----------------------------------------------------------------------------
# Weighting and phase rotation
# ----------------------------------------------------------------------------

def rotate(x_word, w_word):
    xi, xq = split(x_word)
    wi, wq = split(w_word)
    yi = sat(rhe(xi * wi - xq * wq, 15))
    yq = sat(rhe(xi * wq + xq * wi, 15))
    return yi, yq


def bin_of(prb, element, n_rb):
    return (12 * prb + element - 6 * n_rb) % SAMPLES


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def twiddle_arrays(table):
    """W(e) for e = 0 to 2047 as cos and sin arrays; e = 0 and 1024 unused."""
    cos = np.zeros(2048, dtype=np.int64)
    sin = np.zeros(2048, dtype=np.int64)
    for entry in range(1, 1024):
        word = table[entry]
        if word is None:
            continue
        c, s = split(word)
        cos[entry], sin[entry] = c, s
        cos[entry + 1024], sin[entry + 1024] = sat(-s), c
    return cos, sin


def transform(bins_i, bins_q, table, shift_mask):
    """Inverse FFT of section 3.2; returns time samples n = 0 to 4095."""
    missing = [e for e in range(1, 1024) if table[e] is None]
    if missing:
        raise ValueError(f"twiddle entries {missing[:4]} never written")
    cos, sin = twiddle_arrays(table)
    s_i = np.array(bins_i, dtype=np.int64)
    s_q = np.array(bins_q, dtype=np.int64)
    index = np.arange(SAMPLES, dtype=np.int64)

    for stage in range(1, STAGES + 1):
        distance = 1 << (STAGES - stage)
        upper = index[(index % (2 * distance)) < distance]
        lower = upper + distance
        exponent = (upper % distance) << (stage - 1)
        shift = (shift_mask >> (stage - 1)) & 1

        a_i, a_q = s_i[upper], s_q[upper]
        b_i, b_q = s_i[lower], s_q[lower]
        d_i, d_q = a_i - b_i, a_q - b_q

        s_i[upper] = sat_array(rhe_array(a_i + b_i, shift))
        s_q[upper] = sat_array(rhe_array(a_q + b_q, shift))

        w_c, w_s = cos[exponent], sin[exponent]
        p_i = sat_array(rhe_array(d_i * w_c - d_q * w_s, 15 + shift))
        p_q = sat_array(rhe_array(d_i * w_s + d_q * w_c, 15 + shift))

        exact_one = exponent == 0
        exact_j = exponent == 1024
        p_i = np.where(exact_one, sat_array(rhe_array(d_i, shift)), p_i)
        p_q = np.where(exact_one, sat_array(rhe_array(d_q, shift)), p_q)
        p_i = np.where(exact_j, sat_array(rhe_array(-d_q, shift)), p_i)
        p_q = np.where(exact_j, sat_array(rhe_array(d_i, shift)), p_q)
        s_i[lower], s_q[lower] = p_i, p_q

    return s_i[BITREV], s_q[BITREV]


def prefix_length(symbol):
    return 352 if symbol in (0, 14) else 288


def symbol_length(symbol):
    return SAMPLES + prefix_length(symbol)


def period(symbol):
    return 38460 if symbol in (0, 14) else 37907


def time_sample(symbol, position):
    prefix = prefix_length(symbol)
    if position < prefix:
        return SAMPLES - prefix + position
    return position - prefix
