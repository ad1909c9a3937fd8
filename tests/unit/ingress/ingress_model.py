# ============================================================================
# ingress_model.py    Reference of tap framing, arming, weighting and fill
# ============================================================================

MASK16 = 0xFFFF
PAIRS = 137

# ----------------------------------------------------------------------------
# Number rules
# ----------------------------------------------------------------------------


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(-32768, min(32767, value))


def weigh(sample, weight):
    """Weighted RE {Q, I} of a {Q, I} sample and a {Q, I} weight."""
    xi, xq = signed16(sample), signed16(sample >> 16)
    wi, wq = signed16(weight), signed16(weight >> 16)
    yi = saturate(round_half_even(xi * wi - xq * wq, 15))
    yq = saturate(round_half_even(xi * wq + xq * wi, 15))
    return ((yq & MASK16) << 16) | (yi & MASK16)


def add_sample(old, new):
    """Layer sum, modulo 2^16 on each of I and Q."""
    low = (old + new) & MASK16
    high = ((old >> 16) + (new >> 16)) & MASK16
    return (high << 16) | low


# ----------------------------------------------------------------------------
# Beat descriptor
# ----------------------------------------------------------------------------


def data_user(symbol, layer, prb, beat):
    return (symbol << 15) | (layer << 13) | (prb << 4) | beat


def weight_user(chain, symbol, pair, half):
    return (1 << 23) | (chain << 20) | (symbol << 15) | (pair << 4) | half


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------


class Fill:
    def __init__(self, symbol, n_rb):
        self.symbol = symbol
        self.n_rb = n_rb
        self.bins = [0] * 4096


class IngressModel:
    """Registers named as in the design; step() is one clock cycle."""

    def __init__(self):
        self.banks = [[None] * PAIRS for _ in range(2)]
        self.events = []
        self.clear()

    def clear(self):
        self.arming = False
        self.armed = False
        self.slot_seen = False
        self.slot_last = 0
        self.boundary_seen = False
        self.fill = None
        self.held = None
        self.input_run = False
        self.in_beat = None

    # One cycle: the decode stage works on the beat that the input stage
    # took at the end of the previous cycle, with this cycle's state.
    def step(self, reset, arm, chain, n_rb, valid, last, user, data):
        ready = not reset
        if reset:
            self.clear()
            self.input_run = True
            return ready

        arming, armed = self.arming, self.armed
        slot_seen, boundary_seen, slot_last = self.slot_seen, self.boundary_seen, self.slot_last
        fill_open = self.fill is not None

        data_ok, high = False, False
        if self.in_beat is not None:
            data_ok, high = self.decode(self.in_beat, arm, chain, n_rb)

        boundary = arming and data_ok and slot_seen and high != slot_last
        if not arm:
            self.arming, self.armed = False, False
        elif not arming and not armed:
            self.arming = True
        elif arm and boundary and boundary_seen:
            self.arming, self.armed = False, True
        if not arming:
            self.slot_seen, self.boundary_seen = False, False
        elif data_ok:
            self.slot_seen = True
            if boundary:
                self.boundary_seen = True
        if data_ok:
            self.slot_last = high

        keep = arm or fill_open
        take = valid and ready and self.input_run and keep
        self.in_beat = (user, data, last) if take else None
        self.input_run = keep
        return ready

    def decode(self, beat, arm, chain, n_rb):
        user, data, last = beat
        kind = (user >> 23) & 1
        beat_chain = (user >> 20) & 7
        symbol = (user >> 15) & 31
        layer = (user >> 13) & 3
        prb = (user >> 4) & 511
        index = user & 15
        high = symbol >= 14
        record_accept = arm and (self.armed or self.arming)

        if not kind:
            in_open = self.fill is not None and symbol == self.fill.symbol
            limit = self.fill.n_rb if in_open else n_rb
            data_ok = symbol <= 27 and prb < limit and index <= 5
            if not data_ok:
                self.finish_records(record_accept)
                return False, high
            arming_done = (arm and self.arming and self.slot_seen and self.boundary_seen
                           and high != self.slot_last)
            may_open = arm and (self.armed or arming_done)
            if not in_open and self.fill is not None:
                self.events.append(("drop", self.fill.symbol))
                self.fill = None
            if not in_open and may_open:
                self.fill = Fill(symbol, n_rb)
            if self.fill is not None:
                self.accumulate(symbol, layer, prb, index, data, high)
                if last:
                    self.events.append(("symbol", self.fill.symbol, self.fill.bins))
                    self.fill = None
            self.finish_records(record_accept)
            return True, high

        weight_ok = symbol <= 27 and prb <= 136 and index <= 1
        if weight_ok and index == 0 and record_accept:
            self.held = (beat_chain, high, prb, data)
        elif weight_ok and index == 1 and self.held is not None:
            held_chain, held_high, held_pair, low = self.held
            if (beat_chain, high, prb) == (held_chain, held_high, held_pair):
                if beat_chain == chain and record_accept:
                    self.banks[int(high)][prb] = (data << 64) | low
                self.held = None
        self.finish_records(record_accept)
        return False, high

    def finish_records(self, record_accept):
        if not record_accept:
            self.held = None

    def accumulate(self, symbol, layer, prb, index, data, high):
        word = self.banks[int(high)][prb >> 1]
        if word is None:
            raise ValueError("weight of bank %d, PRB pair %d used before it was written"
                             % (int(high), prb >> 1))
        weight = (word >> (32 * layer)) & 0xFFFFFFFF
        first = (12 * prb + 2 * index - 6 * self.fill.n_rb) % 4096
        for re in range(2):
            sample = (data >> (32 * re)) & 0xFFFFFFFF
            position = (first + re) % 4096
            self.fill.bins[position] = add_sample(self.fill.bins[position], weigh(sample, weight))


def bins_to_words(bins):
    words = []
    for word in range(512):
        value = 0
        for lane in range(8):
            value |= bins[8 * word + lane] << (32 * lane)
        words.append(value)
    return words
