# ============================================================================
# link.py  Reverse-link transmitter and despreader for unit cases
# ============================================================================

import math
from collections import namedtuple

import numpy as np

PN_CHIPS     = 32768
FACTOR_CODES = {16: 0, 32: 1, 64: 2}

# Exponents of P_I(x) and P_Q(x) between x^15 and 1
SHORT_I_EXPONENTS = (13, 9, 8, 7, 5)
SHORT_Q_EXPONENTS = (12, 11, 10, 6, 5, 4, 3)

# Chips 0 to 14 of the standard sequences, bit j at chip j
SHORT_I_WINDOW = 0x5C95
SHORT_Q_WINDOW = 0x5D79

LONG_TAPS = (0, 1, 2, 3, 5, 6, 7, 10, 16, 17, 18, 19, 21, 22, 25, 26, 27, 31, 33, 35)

PULSE  = ((-1, 1), (0, 2), (1, 1))
PARITY = np.array([bin(value).count("1") & 1 for value in range(64)], dtype=np.int64)

User = namedtuple("User", "mask walsh factor pilot_gain data_gain enable delays estimates")


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

def short_pn(exponents):
    """One period of a zero-offset short PN sequence, chip 0 first."""
    lags = [15 - exponent for exponent in exponents]
    bits = [1] + [0] * 14
    while len(bits) < 32767:
        n = len(bits)
        bit = bits[n - 15]
        for lag in lags:
            bit ^= bits[n - lag]
        bits.append(bit)

    # The m-sequence holds one run of 14 zeros. A zero is inserted after it,
    # and chip 0 is the one that follows the 15 zeros.
    text = "".join(map(str, bits + bits[:14]))
    run = text.index("0" * 14)
    sequence = [bits[(run + 14 + k) % 32767] for k in range(32767)] + [0]
    return np.array(sequence, dtype=np.int64)


def window(sequence, chip):
    return sum(int(sequence[(chip + j) % PN_CHIPS]) << j for j in range(15))


def long_sequence(length):
    """l(0) = 1, l(1..41) = 0 and the recurrence, never restarted."""
    bits = [1] + [0] * 41
    while len(bits) < length:
        j = len(bits) - 42
        bit = 0
        for tap in LONG_TAPS:
            bit ^= bits[j + tap]
        bits.append(bit)
    return np.array(bits, dtype=np.int64)


class StandardCodes:
    """cdma2000 short PN and long code, from chip 0 at the sync."""

    def __init__(self, chips):
        self.short_i = short_pn(SHORT_I_EXPONENTS)
        self.short_q = short_pn(SHORT_Q_EXPONENTS)
        if window(self.short_i, 0) != SHORT_I_WINDOW or window(self.short_q, 0) != SHORT_Q_WINDOW:
            raise ValueError("short PN windows at chip 0 are 0x%04X and 0x%04X, not 0x%04X and 0x%04X"
                             % (window(self.short_i, 0), window(self.short_q, 0),
                                SHORT_I_WINDOW, SHORT_Q_WINDOW))
        self.long = long_sequence(chips + 42)

    def signs(self, mask, first, last):
        """a and b of chips first..last-1: L(c) is the parity of S(c) and M."""
        chip = np.arange(first, last)
        long_bit = np.zeros(last - first, dtype=np.int64)
        for j in range(42):
            if mask >> j & 1:
                long_bit ^= self.long[first + j:last + j]
        return self.short_i[chip % PN_CHIPS] ^ long_bit, self.short_q[chip % PN_CHIPS] ^ long_bit


class ModelCodes:
    """Chip signs of the reference model, for cases that test other rules."""

    def __init__(self, model):
        self.model = model

    def signs(self, mask, first, last):
        pairs = [self.model.chip_signs(chip, mask) for chip in range(first, last)]
        signs = np.array(pairs, dtype=np.int64).reshape(-1, 2)
        return signs[:, 0], signs[:, 1]


# ----------------------------------------------------------------------------
# Spine words
# ----------------------------------------------------------------------------

def tag(stage, kind, index):
    return (stage & 3) << 7 | (kind & 3) << 5 | (index & 0x1F)


def pack_lanes(lanes):
    return sum((int(value) & 0xFF) << (8 * lane) for lane, value in enumerate(lanes))


def pack_settings(user):
    return ((user.mask & ((1 << 42) - 1))
            | (user.walsh & 0x3F) << 42
            | FACTOR_CODES[user.factor] << 48
            | (user.pilot_gain & 0xF) << 50
            | (user.data_gain & 0xF) << 54
            | (user.enable & 1) << 58)


def user_words(stage, index, user):
    """Estimates, delays and settings of one user, as (tag, data)."""
    words = []
    for finger in range(4):
        words.append((tag(stage, 0, 4 * index + finger), pack_lanes(user.estimates[finger])))
        words.append((tag(stage, 1, 4 * index + finger), user.delays[finger]))
    words.append((tag(stage, 2, index), pack_settings(user)))
    return words


def commit_word(stage, chip):
    return tag(stage, 3, 0), chip & 0x7FFF


# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

class Link:
    """Users of one stage through their fingers, and their data bits.

    Each entry of spans is (first chip, users), in chip order, and its set
    holds up to the first chip of the next entry.
    """

    def __init__(self, codes, spans, chips, rng, shift=7, noise=2):
        self.codes = codes
        self.spans = spans
        self.chips = chips
        for first, _ in spans[1:]:
            if first % 64:
                raise ValueError("set change at chip %d, not a multiple of 64" % first)

        # Bits of each user and set, one per symbol
        self.bits = {}
        for index, (first, users) in enumerate(spans):
            last = self.span_end(index)
            for number, user in enumerate(users):
                count = -(-(last - first) // user.factor)
                self.bits[index, number] = np.array([rng.getrandbits(1) for _ in range(count)],
                                                    dtype=np.int64)

        received = np.zeros((2 * chips, 8), dtype=np.int64)
        for index, (first, users) in enumerate(self.spans):
            last = self.span_end(index)
            for number, user in enumerate(users):
                xr, xi = self.transmit(index, number, first, last)
                for delay, estimate in zip(user.delays, user.estimates):
                    self.add_path(received, first, delay, estimate, xr, xi)

        noise = [rng.randrange(2 * noise + 1) - noise for _ in range(received.size)]
        level = (received >> shift) + np.array(noise, dtype=np.int64).reshape(received.shape)
        self.words = np.clip(level, -128, 127)
        self.clipped = int(np.count_nonzero(level != self.words))

    def span_end(self, index):
        return self.spans[index + 1][0] if index + 1 < len(self.spans) else self.chips

    def chip_bits(self, index, number, first, last):
        user = self.spans[index][1][number]
        a_bit, b_bit = self.codes.signs(user.mask, first, last)
        chip = np.arange(first, last)
        offset = chip - self.spans[index][0]
        walsh = PARITY[(user.walsh % user.factor) & (chip % user.factor)]
        hard = self.bits[index, number][offset // user.factor]
        return a_bit, b_bit, walsh, hard

    def transmit(self, index, number, first, last):
        """Pilot and data chips by section 6.4 of the interface specification."""
        user = self.spans[index][1][number]
        a_bit, b_bit, walsh, hard = self.chip_bits(index, number, first, last)
        sign_a = 1 - 2 * a_bit
        sign_b = 1 - 2 * b_bit
        sign_s = 1 - 2 * (walsh ^ hard)
        xr = user.pilot_gain * sign_a - user.data_gain * sign_s * sign_b
        xi = user.pilot_gain * sign_b + user.data_gain * sign_s * sign_a
        return xr, xi

    def add_path(self, received, first, delay, estimate, xr, xi):
        for offset, weight in PULSE:
            position = 2 * (first + np.arange(len(xr))) + delay + offset
            inside = (position >= 0) & (position < len(received))
            for antenna in range(4):
                h_i = int(estimate[2 * antenna])
                h_q = int(estimate[2 * antenna + 1])
                received[position[inside], 2 * antenna] += weight * (h_i * xr - h_q * xi)[inside]
                received[position[inside], 2 * antenna + 1] += weight * (h_i * xi + h_q * xr)[inside]

    def word(self, position):
        return pack_lanes(self.words[position])

    # Despreading and decisions, sections 6.2 and 6.3

    def decisions(self, last_chip):
        """Symbols that end by last_chip, as (last chip, user, hard, sum, bit sent)."""
        symbols = []
        for index, (first, users) in enumerate(self.spans):
            last = min(self.span_end(index), last_chip + 1)
            for number, user in enumerate(users):
                count = (last - first) // user.factor
                if count <= 0:
                    continue
                end = first + count * user.factor
                a_bit, b_bit, walsh, _ = self.chip_bits(index, number, first, end)
                chip = np.arange(first, end)
                if 2 * (end - 1) + max(user.delays) >= len(self.words):
                    raise ValueError("chip %d of user %d lies past the last word" % (end - 1, number))
                total = np.zeros(end - first, dtype=np.int64)
                for delay, estimate in zip(user.delays, user.estimates):
                    x = self.words[2 * chip + delay]
                    h = np.array(estimate, dtype=np.int64)
                    zr = (x[:, 0::2] * h[0::2] + x[:, 1::2] * h[1::2]).sum(axis=1)
                    zi = (x[:, 1::2] * h[0::2] - x[:, 0::2] * h[1::2]).sum(axis=1)
                    total += (zi * (1 - 2 * a_bit) - zr * (1 - 2 * b_bit)) * (1 - 2 * walsh)
                sums = total.reshape(count, user.factor).sum(axis=1)
                for symbol, value in enumerate(sums):
                    symbols.append((first + (symbol + 1) * user.factor - 1, number, int(value < 0),
                                    int(value), int(self.bits[index, number][symbol])))
        return sorted(symbols)

    def check(self, last_chip):
        """Every decision of an ideal despreader equals the transmitted bit."""
        symbols = self.decisions(last_chip)
        wrong = [entry for entry in symbols if entry[2] != entry[4]]
        if wrong:
            chip, user, hard, total, bit = wrong[0]
            raise ValueError("%d of %d symbols are not decodable: user %d at chip %d sent %d, sum %d"
                             % (len(wrong), len(symbols), user, chip, bit, total))
        margins = {}
        for chip, user, hard, total, bit in symbols:
            margins.setdefault(user, []).append(abs(total))
        worst = min(min(values) / (sum(values) / len(values)) for values in margins.values())
        return [(chip, user, hard, max(-32768, min(32767, total >> 6)))
                for chip, user, hard, total, _ in symbols], worst


# ----------------------------------------------------------------------------
# Users
# ----------------------------------------------------------------------------

def random_user(rng, factor, amplitude=24, delays=None):
    """Random codes and gains, paths of falling level, stronger at short symbols."""
    delays = rng.sample(range(128), 4) if delays is None else delays
    level = amplitude * (64 / factor) ** 0.25
    estimates = []
    for profile in (1.0, 0.8, 0.6, 0.5):
        lanes = []
        for _ in range(4):
            angle = rng.uniform(0.0, 2 * math.pi)
            lanes += [round(level * profile * math.cos(angle)), round(level * profile * math.sin(angle))]
        estimates.append(lanes)
    return User(mask=rng.getrandbits(42), walsh=rng.randrange(64), factor=factor,
                pilot_gain=rng.randint(1, 3), data_gain=rng.randint(10, 15), enable=1,
                delays=list(delays), estimates=estimates)
