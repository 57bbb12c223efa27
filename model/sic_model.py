# ============================================================================
# sic_model.py  Bit-exact chip-period model of the canceller
# ============================================================================

from collections import deque, namedtuple

PN_CHIPS      = 32768
PN_WORDS      = 2 * PN_CHIPS
FORWARD_CHIPS = 16384
STAGES        = 4
STAGE_DELAY   = 192
DESPREAD_LAG  = 64
SPREAD_LAG    = 128
WINDOW_WORDS  = 2048
DESIGN_ID     = 0x53494302
FACTORS       = (16, 32, 64, 64)

TYPE_ESTIMATE = 0
TYPE_DELAY    = 1
TYPE_SETTINGS = 2
TYPE_COMMIT   = 3

OKAY   = 0
SLVERR = 2

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

SHORT_I_TAPS  = (0, 5, 7, 8, 9, 13)
SHORT_Q_TAPS  = (0, 3, 4, 5, 6, 10, 11, 12)
SHORT_I_START = 0x5C95
SHORT_Q_START = 0x5D79
LONG_TAPS     = (0, 1, 2, 3, 5, 6, 7, 10, 16, 17, 18, 19, 21, 22, 25, 26, 27,
                 31, 33, 35)
LONG_START    = 1
LONG_STEPS    = 1 << 20


def short_pn(taps, start):
    """One PN period from the window of chip 0 (bit j is chip j)."""
    sequence = [(start >> j) & 1 for j in range(15)]
    while len(sequence) < PN_CHIPS - 1:
        j = len(sequence) - 15
        bit = 0
        for tap in taps:
            bit ^= sequence[j + tap]
        sequence.append(bit)

    # Zero inserted after the run of 14
    sequence.append(0)
    return sequence


SHORT_I = short_pn(SHORT_I_TAPS, SHORT_I_START)
SHORT_Q = short_pn(SHORT_Q_TAPS, SHORT_Q_START)

LONG_FEEDBACK   = sum(1 << tap for tap in LONG_TAPS)
LONG_POLYNOMIAL = 1 << 42 | LONG_FEEDBACK
LONG_STATES     = [LONG_START]


def parity(value):
    return value.bit_count() & 1


def long_multiply(left, right):
    """Product modulo the long-code polynomial, over GF(2)."""
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if left >> 42:
            left ^= LONG_POLYNOMIAL
    return product


def long_jump(chip):
    """S(chip) without stepping, since l(n) is the constant term of x^n mod p(x)."""
    power = 1
    base = 2
    exponent = chip
    while exponent:
        if exponent & 1:
            power = long_multiply(power, base)
        base = long_multiply(base, base)
        exponent >>= 1

    state = 0
    for j in range(42):
        state |= (power & 1) << j
        power = long_multiply(power, 2)
    return state


def long_state(chip):
    """Window S(c) of the long code at chip c counted from the sync."""
    if chip < 0:
        raise ValueError("no long code before the sync (chip %d)" % chip)
    if chip >= len(LONG_STATES) + LONG_STEPS:
        return long_jump(chip)
    state = LONG_STATES[-1]
    while len(LONG_STATES) <= chip:
        state = (state >> 1) | parity(state & LONG_FEEDBACK) << 41
        LONG_STATES.append(state)
    return LONG_STATES[chip]


def chip_signs(chip, mask):
    k = chip % PN_CHIPS
    long_bit = parity(long_state(chip) & mask)
    return SHORT_I[k] ^ long_bit, SHORT_Q[k] ^ long_bit


def walsh(index, factor, chip):
    return parity((index % factor) & (chip % factor))


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------

Settings = namedtuple("Settings", "mask walsh factor pilot_gain data_gain enable")
ChipSet  = namedtuple("ChipSet", "estimate delay settings")

ZERO_WORD     = (0,) * 8
USER_DISABLED = Settings(0, 0, 16, 0, 0, 0)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def unpack_word(data):
    lanes = []
    for lane in range(8):
        byte = (data >> (8 * lane)) & 0xFF
        lanes.append(byte - 256 if byte & 0x80 else byte)
    return tuple(lanes)


def pack_word(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= (value & 0xFF) << (8 * lane)
    return data


def unpack_settings(data):
    return Settings(mask=data & ((1 << 42) - 1),
                    walsh=(data >> 42) & 0x3F,
                    factor=FACTORS[(data >> 48) & 3],
                    pilot_gain=(data >> 50) & 0xF,
                    data_gain=(data >> 54) & 0xF,
                    enable=(data >> 58) & 1)


def pack_settings(mask, walsh_index, factor, pilot_gain, data_gain, enable):
    return ((mask & ((1 << 42) - 1))
            | (walsh_index & 0x3F) << 42
            | FACTORS.index(factor) << 48
            | (pilot_gain & 0xF) << 50
            | (data_gain & 0xF) << 54
            | (enable & 1) << 58)


def spine_tag(stage, kind, index):
    return (stage & 3) << 7 | (kind & 3) << 5 | (index & 0x1F)


def symbol_word(stage, user, soft, hard):
    return (soft & 0xFFFF) | hard << 16 | user << 17 | stage << 20


def word_power(data):
    return sum(value * value for value in unpack_word(data))


def log_power(power):
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    if exponent >= 8:
        fraction = (power >> (exponent - 8)) & 0xFF
    else:
        fraction = (power << (8 - exponent)) & 0xFF
    return 256 * exponent + fraction


# ----------------------------------------------------------------------------
# Banks and commits
# ----------------------------------------------------------------------------

class Banks:
    """Two banks per entry, and the set in force at each chip."""

    KINDS = ("estimate", "delay", "settings")

    def __init__(self, fingers, users):
        reset_value = {"estimate": ZERO_WORD, "delay": 0, "settings": USER_DISABLED}
        sizes = {"estimate": fingers, "delay": fingers, "settings": users}
        self.values = {}
        self.select = {}
        self.written = {}
        for kind in self.KINDS:
            self.values[kind] = [[reset_value[kind], reset_value[kind]] for _ in range(sizes[kind])]
            self.select[kind] = [0] * sizes[kind]
            self.written[kind] = [False] * sizes[kind]

        # Sets in force by first chip. Lookups by chip stand in for the design's
        # three selects per entry, which agree with them because the stage gets
        # no word until its count passes C + 256.
        self.log = [(None, self.chip_set())]

    def chip_set(self):
        tables = []
        for kind in self.KINDS:
            entries = self.values[kind]
            tables.append(tuple(entries[i][self.select[kind][i]] for i in range(len(entries))))
        return ChipSet(*tables)

    def write(self, kind, index, value):
        bank = 1 - self.select[kind][index]
        self.values[kind][index][bank] = value
        self.written[kind][index] = True

    def commit(self, chip):
        for kind in self.KINDS:
            for index, written in enumerate(self.written[kind]):
                if written:
                    self.select[kind][index] ^= 1
                    self.written[kind][index] = False
        self.log.append((chip, self.chip_set()))

    def set_at(self, chip):
        for first, chip_set in reversed(self.log):
            if first is None or chip >= first:
                return chip_set
        raise AssertionError("set log has no entry before chip %d" % chip)

    def spans(self, low, high):
        """Sets in force over chips low..high, as (first, last, set)."""
        result = []
        for position, (first, chip_set) in enumerate(self.log):
            start = low if first is None else max(low, first)
            if position + 1 < len(self.log):
                end = min(high, self.log[position + 1][0] - 1)
            else:
                end = high
            if start <= end:
                result.append((start, end, chip_set))
        return result


# ----------------------------------------------------------------------------
# Regeneration
# ----------------------------------------------------------------------------

PULSE = {-1: 1, 0: 2, 1: 1}


def regenerate(position, fingers, spans, history):
    """RI and RQ of the four antennas at one half-chip position."""
    real = [0, 0, 0, 0]
    imag = [0, 0, 0, 0]
    for first, last, chip_set in spans:
        for finger in range(fingers):
            user = finger // 4
            delay = chip_set.delay[finger]
            low = max(first, (position - delay) // 2)
            high = min(last, (position - delay + 1) // 2)
            for chip in range(low, high + 1):
                a_bit, b_bit, s_bit, enable = history[chip][user]
                if not enable:
                    continue
                settings = chip_set.settings[user]
                sign_a = 1 - 2 * a_bit
                sign_b = 1 - 2 * b_bit
                sign_s = 1 - 2 * s_bit
                xr = settings.pilot_gain * sign_a - settings.data_gain * sign_s * sign_b
                xi = settings.pilot_gain * sign_b + settings.data_gain * sign_s * sign_a
                tap = PULSE[position - 2 * chip - delay]
                h = chip_set.estimate[finger]
                for antenna in range(4):
                    h_i = h[2 * antenna]
                    h_q = h[2 * antenna + 1]
                    real[antenna] += tap * (h_i * xr - h_q * xi)
                    imag[antenna] += tap * (h_i * xi + h_q * xr)
    return real, imag


def regeneration_window(position):
    """Chips that can reach a position for any delay of 0 to 127."""
    return max(0, (position - 128) // 2), (position + 1) // 2


# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

class Stage:
    """One sic_stage partition, one call per chip period."""

    def __init__(self, stage_id, users=8, datapath=True):
        self.stage_id = stage_id
        self.users = users
        self.fingers = 4 * users
        self.datapath = datapath
        self.banks = Banks(self.fingers, users)

        # Counts and chips are not wrapped; codes and C take them modulo 32,768
        self.count = None
        self.release = None
        self.samples = []
        self.history = []
        self.decisions = [dict() for _ in range(users)]
        self.accumulators = [0] * users
        self.outbox = []

    def period(self, words, spine):
        if self.count is None and words is not None and words[0][0]:
            self.count = 0

        self.north_port(spine)
        if self.count is None:
            return None, []

        count = self.count
        symbols = self.outbox
        self.outbox = []

        out_words = None
        if count >= STAGE_DELAY:
            out_words = self.cancel(count - STAGE_DELAY)
        if self.datapath and count >= DESPREAD_LAG:
            self.despread(count - DESPREAD_LAG)
        if self.datapath and count >= SPREAD_LAG:
            self.spread(count - SPREAD_LAG)

        # Input buffer, zeros where the upstream sent nothing
        if self.datapath:
            for half in range(2):
                data = 0 if words is None else words[half][1]
                self.samples.append(unpack_word(data))

        self.count += 1
        return out_words, symbols

    # North port

    def north_port(self, spine):
        if spine is None:
            return
        tag, data = spine
        if ((tag >> 7) & 3) != self.stage_id:
            return

        # A word before the count passes C + 256 would overwrite a bank in use.
        # A commit for a chip before -255 is in force at once before the sync.
        if self.release is not None:
            if (self.count is None and self.release <= 0) or \
               (self.count is not None and self.count >= self.release):
                self.release = None
            else:
                raise ValueError("stage %d: spine word 0x%03x while a commit is pending"
                                 % (self.stage_id, tag))

        kind = (tag >> 5) & 3
        index = tag & 0x1F
        if kind == TYPE_ESTIMATE:
            if index < self.fingers:
                self.banks.write("estimate", index, unpack_word(data))
        elif kind == TYPE_DELAY:
            if index < self.fingers:
                self.banks.write("delay", index, data & 0x7F)
        elif kind == TYPE_SETTINGS:
            if (index & 7) < self.users:
                self.banks.write("settings", index & 7, unpack_settings(data))
        else:
            chip = self.commit_chip(data & 0x7FFF)
            self.banks.commit(chip)
            self.release = chip + 256

    def commit_chip(self, chip):
        """Chip C as a count from this stage's first sync."""

        # Before the first sync, C is a signed 15-bit chip of the coming count
        if self.count is None:
            return chip - PN_CHIPS if chip >= PN_CHIPS // 2 else chip
        despread = self.count - DESPREAD_LAG
        return despread + (chip - despread) % PN_CHIPS

    # Despreading and decisions

    def despread(self, chip):
        chip_set = self.banks.set_at(chip)
        for user in range(self.users):
            settings = chip_set.settings[user]
            a_bit, b_bit = chip_signs(chip, settings.mask)
            sign_a = 1 - 2 * a_bit
            sign_b = 1 - 2 * b_bit
            sign_w = 1 - 2 * walsh(settings.walsh, settings.factor, chip)

            # Lanes hold I and Q of each antenna in turn
            for finger in range(4 * user, 4 * user + 4):
                x = self.samples[2 * chip + chip_set.delay[finger]]
                h = chip_set.estimate[finger]
                zr = (x[0] * h[0] + x[1] * h[1] + x[2] * h[2] + x[3] * h[3]
                      + x[4] * h[4] + x[5] * h[5] + x[6] * h[6] + x[7] * h[7])
                zi = (x[1] * h[0] - x[0] * h[1] + x[3] * h[2] - x[2] * h[3]
                      + x[5] * h[4] - x[4] * h[5] + x[7] * h[6] - x[6] * h[7])
                self.accumulators[user] += (zi * sign_a - zr * sign_b) * sign_w

            factor = settings.factor
            if chip % factor == factor - 1:
                total = self.accumulators[user]
                hard = 1 if total < 0 else 0

                # Decision per 16-chip block, for spreading
                for block in range((chip - factor + 1) // 16, chip // 16 + 1):
                    self.decisions[user][block] = hard
                if settings.enable:
                    soft = saturate(total >> 6, 16)
                    self.outbox.append(symbol_word(self.stage_id, user, soft, hard))
                self.accumulators[user] = 0

    # Spreading into the history

    def spread(self, chip):
        chip_set = self.banks.set_at(chip)
        bits = []
        for user in range(self.users):
            settings = chip_set.settings[user]
            a_bit, b_bit = chip_signs(chip, settings.mask)
            hard = self.decisions[user].get(chip // 16, 0)
            s_bit = walsh(settings.walsh, settings.factor, chip) ^ hard
            bits.append((a_bit, b_bit, s_bit, settings.enable))
        self.history.append(tuple(bits))

    # Regeneration and cancellation

    def cancel(self, chip):
        out_words = []
        for position in (2 * chip, 2 * chip + 1):
            sync = 1 if position % PN_WORDS == 0 else 0
            if not self.datapath:
                out_words.append((sync, 0))
                continue

            low, high = regeneration_window(position)
            real, imag = regenerate(position, self.fingers, self.banks.spans(low, high),
                                    self.history)
            x = self.samples[position]
            lanes = []
            for antenna in range(4):
                lanes.append(saturate(x[2 * antenna] - (real[antenna] >> 7), 8))
                lanes.append(saturate(x[2 * antenna + 1] - (imag[antenna] >> 7), 8))
            out_words.append((sync, pack_word(lanes)))
        return out_words


# ----------------------------------------------------------------------------
# Rise-over-thermal meter
# ----------------------------------------------------------------------------

class Meter:
    """Power over back-to-back windows of 2,048 words from the sync word."""

    def __init__(self):
        self.running = False
        self.words = 0
        self.total = 0
        self.power = 0
        self.rot = 0
        self.ended = False
        self.unread = False
        self.windows = 0

    def take(self, words, noise):
        for sync, data in words:
            if not self.running:
                if not sync:
                    continue
                self.running = True
            self.total += word_power(data)
            self.words += 1
            if self.words == WINDOW_WORDS:
                self.power = self.total
                self.rot = (log_power(self.total) - noise) & 0xFFFF
                self.ended = True
                self.unread = True
                self.windows += 1
                self.words = 0
                self.total = 0


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID_ADDRESS          = 0x000
STATUS_ADDRESS      = 0x004
CFG_DATA_LO_ADDRESS = 0x008
CFG_DATA_HI_ADDRESS = 0x00C
CFG_PUSH_ADDRESS    = 0x010
NOISE_PRE_ADDRESS   = 0x014
NOISE_POST_ADDRESS  = 0x018
POWER_PRE_ADDRESS   = 0x01C
ROT_PRE_ADDRESS     = 0x020
POWER_POST_ADDRESS  = 0x024
ROT_POST_ADDRESS    = 0x028
CHIP_ADDRESS        = 0x02C
PENDING_ADDRESS     = 0x030

READ_ONLY = (ID_ADDRESS, POWER_PRE_ADDRESS, ROT_PRE_ADDRESS, POWER_POST_ADDRESS,
             ROT_POST_ADDRESS, CHIP_ADDRESS, PENDING_ADDRESS)

PLL_LOCK      = 1 << 0
SMP_OVERFLOW  = 1 << 1
SMP_UNDERFLOW = 1 << 2
RES_OVERFLOW  = 1 << 3
SYM_OVERFLOW  = 1 << 4
COMMIT_LATE   = 1 << 5
SYNC_ERROR    = 1 << 6
RUNNING       = 1 << 8
STICKY_BITS   = 0x7E

NOISE_MASK = 0x1FFF

ROT_ENDED = 1 << 31
ROT_NEW   = 1 << 30

# Domains that each reset port clears (interface specification, section 2.3)
RESET_DOMAINS = {
    "rst_pll_n":  ("core", "axi"),
    "rst_core_n": ("core",),
    "rst_axi_n":  ("axi",),
    "rst_mdmn_n": ("core",),
    "rst_mdms_n": (),
}


def merge_bytes(old, value, strobe):
    result = old
    for lane in range(4):
        if strobe >> lane & 1:
            byte_mask = 0xFF << (8 * lane)
            result = (result & ~byte_mask) | (value & byte_mask)
    return result


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class Top:
    """The core from the sample FIFO to the residual and symbol FIFOs."""

    def __init__(self, users=8, datapath=True):
        self.users = users
        self.datapath = datapath
        self.stages = [Stage(k, users, datapath) for k in range(STAGES)]
        self.count = None
        self.estimates = deque()
        self.config_word = None
        self.config_low = 0
        self.config_high = 0
        self.last_tag = 0
        self.noise = [0, 0]
        self.sticky = 0
        self.hold_until = [None] * STAGES
        self.last_source = None
        self.meters = (Meter(), Meter())
        self.forwarded = []
        self.east = [None] * STAGES

    # Resets

    def reset(self, *ports):
        """Resets asserted together act as the union of their domains."""
        domains = set()
        for port in ports:
            if port not in RESET_DOMAINS:
                raise ValueError("no reset port %s" % port)
            domains.update(RESET_DOMAINS[port])
        if "core" in domains:
            self.reset_core()
        if "axi" in domains:
            self.reset_axi()

    def reset_core(self):
        self.stages = [Stage(k, self.users, self.datapath) for k in range(STAGES)]
        self.count = None
        self.estimates.clear()
        self.hold_until = [None] * STAGES
        self.last_source = None
        self.meters = (Meter(), Meter())
        self.east = [None] * STAGES

    def reset_axi(self):
        self.config_low = 0
        self.config_high = 0
        self.last_tag = 0
        self.noise = [0, 0]
        self.sticky = 0

        # A ROT latched before the reset counts as not yet read
        for meter in self.meters:
            meter.unread = meter.ended

    # Sample path and chain

    def period(self, words):
        if self.count is None:
            if words is None or not words[0][0]:
                return None, []
            self.count = 0

        if words is None:
            self.sticky |= SMP_UNDERFLOW
            words = [(0, 0), (0, 0)]
        else:
            checked = []
            for half, (sync, data) in enumerate(words):
                if sync and (2 * self.count + half) % PN_WORDS != 0:
                    self.sticky |= SYNC_ERROR
                    sync = 0
                checked.append((sync, data))
            words = checked

        spine = self.north_spine()
        symbols = []
        chain = words
        for stage_id, stage in enumerate(self.stages):
            chain, stage_symbols = stage.period(chain, spine)
            self.east[stage_id] = chain
            symbols.extend(stage_symbols)

        self.meters[0].take(words, self.noise[0])
        if chain is not None:
            self.meters[1].take(chain, self.noise[1])

        self.count += 1
        return chain, symbols

    # North spine

    def estimate(self, tag, data):
        self.estimates.append((tag & 0x1FF, data & ((1 << 64) - 1)))

    def may_go(self, tag):
        hold = self.hold_until[(tag >> 7) & 3]
        return hold is None or self.count >= hold

    def north_spine(self):
        ready = []
        if self.estimates and self.may_go(self.estimates[0][0]):
            ready.append("estimate")
        if self.config_word is not None and self.may_go(self.config_word[0]):
            ready.append("config")
        if not ready:
            return None

        source = ready[0]
        if len(ready) == 2 and self.last_source == "estimate":
            source = "config"
        self.last_source = source

        if source == "estimate":
            tag, data = self.estimates.popleft()
        else:
            tag, data = self.config_word
            self.config_word = None

        if (tag >> 5) & 3 == TYPE_COMMIT:
            data = self.forward_commit(tag, data)
        self.forwarded.append((self.count, tag, data))
        return tag, data

    def forward_commit(self, tag, data):
        stage = (tag >> 7) & 3
        despread = self.count - STAGE_DELAY * stage - DESPREAD_LAG
        ahead = ((data & 0x7FFF) - despread) % PN_CHIPS

        # Late commit: next multiple of 64 at least 2 chips ahead
        if ahead < 2 or ahead >= FORWARD_CHIPS:
            chip = -(-(despread + 2) // 64) * 64
            ahead = chip - despread
            data = (data & ~0x7FFF) | (chip % PN_CHIPS)
            self.sticky |= COMMIT_LATE

        self.hold_until[stage] = STAGE_DELAY * stage + despread + ahead + 257
        return data

    def pending(self):
        bits = 0
        for stage, hold in enumerate(self.hold_until):
            if hold is not None and (self.count is None or self.count < hold):
                bits |= 1 << stage
        return bits

    # AXI register file

    def write(self, address, value, strobe=0xF):
        value &= 0xFFFFFFFF
        if address == STATUS_ADDRESS:
            self.sticky &= ~(value & STICKY_BITS)
        elif address == CFG_DATA_LO_ADDRESS:
            self.config_low = merge_bytes(self.config_low, value, strobe)
        elif address == CFG_DATA_HI_ADDRESS:
            self.config_high = merge_bytes(self.config_high, value, strobe)
        elif address == CFG_PUSH_ADDRESS:
            if self.config_word is not None:
                return SLVERR
            self.last_tag = value & 0x1FF
            self.config_word = (self.last_tag, self.config_high << 32 | self.config_low)
        elif address == NOISE_PRE_ADDRESS:
            self.noise[0] = merge_bytes(self.noise[0], value, strobe) & NOISE_MASK
        elif address == NOISE_POST_ADDRESS:
            self.noise[1] = merge_bytes(self.noise[1], value, strobe) & NOISE_MASK
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        running = self.count is not None
        if address == ID_ADDRESS:
            value = DESIGN_ID
        elif address == STATUS_ADDRESS:
            value = PLL_LOCK | self.sticky | (RUNNING if running else 0)
        elif address == CFG_DATA_LO_ADDRESS:
            value = self.config_low
        elif address == CFG_DATA_HI_ADDRESS:
            value = self.config_high
        elif address == CFG_PUSH_ADDRESS:
            value = (self.config_word is not None) << 31 | self.last_tag
        elif address == NOISE_PRE_ADDRESS:
            value = self.noise[0]
        elif address == NOISE_POST_ADDRESS:
            value = self.noise[1]
        elif address in (POWER_PRE_ADDRESS, POWER_POST_ADDRESS):
            value = self.meters[address == POWER_POST_ADDRESS].power
        elif address in (ROT_PRE_ADDRESS, ROT_POST_ADDRESS):
            meter = self.meters[address == ROT_POST_ADDRESS]
            value = meter.rot
            if meter.ended:
                value |= ROT_ENDED | (ROT_NEW if meter.unread else 0)
            meter.unread = False
        elif address == CHIP_ADDRESS:
            value = running << 31 | ((self.count or 0) % PN_CHIPS)
        elif address == PENDING_ADDRESS:
            value = self.pending()
        else:
            return 0, SLVERR
        return value & 0xFFFFFFFF, OKAY
