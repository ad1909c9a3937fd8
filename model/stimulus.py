# ============================================================================
# stimulus.py    Beat contents and timing shared with the testbench
# ============================================================================

# The testbench computes the same words in its tap source, so any change
# here must be made there too.

MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9

# Delivery modes
MODE_SPAN = 0
MODE_GAPS = 1

# Delivery flags
FLAG_NO_TLAST = 1
FLAG_INTERLEAVE = 2
FLAG_TIMED = 4
FLAG_DESCENDING = 8


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def hashed_word(seed, index):
    return mix32((seed + index * GOLDEN) & MASK32)


def scaled(word, scale):
    """Shift each 16-bit half of a {Q, I} word right arithmetically."""
    result = 0
    for half in (0, 16):
        part = (word >> half) & 0xFFFF
        if part & 0x8000:
            part -= 0x10000
        part >>= scale
        result |= (part & 0xFFFF) << half
    return result


def data_word(seed, layer, prb, beat, element, scale):
    index = (((layer * 512 + prb) * 8 + beat) * 2 + element)
    return scaled(hashed_word(seed, index), scale)


def weight_word(seed, pair, layer, scale):
    return scaled(hashed_word(seed, pair * 4 + layer), scale)


def tuser_data(symbol, layer, prb, beat):
    return (symbol << 15) | (layer << 13) | (prb << 4) | beat


def tuser_weight(chain, symbol, pair, half):
    return (1 << 23) | (chain << 20) | (symbol << 15) | (pair << 4) | half


def delivery_order(layer_mask, prb_first, prb_count, flags):
    """Beat sequence of a delivery as (layer, prb, beat) tuples."""
    layers = [layer for layer in range(4) if layer_mask >> layer & 1]
    if flags & FLAG_DESCENDING:
        layers.reverse()
    order = []
    if flags & FLAG_INTERLEAVE:
        for prb in range(prb_first, prb_first + prb_count):
            for layer in layers:
                for beat in range(6):
                    order.append((layer, prb, beat))
    else:
        for layer in layers:
            for prb in range(prb_first, prb_first + prb_count):
                for beat in range(6):
                    order.append((layer, prb, beat))
    return order


def beat_time(start, index, first, last, span, mode):
    step = index - first
    if mode == MODE_GAPS:
        group, rest = divmod(step, 4)
        return start + step + 10 * group + rest * (rest + 1) // 2
    return start + (step * span) // (last - first)
