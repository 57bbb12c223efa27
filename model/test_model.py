# ============================================================================
# test_model.py  Self-test of the reference model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import sic_model as model


def configure(stage, users, rng, factor=16, delays=None, estimate=None):
    for user in users:
        for finger in range(4 * user, 4 * user + 4):
            lanes = [rng.randint(-20, 20) for _ in range(8)] if estimate is None else estimate
            delay = rng.randrange(128) if delays is None else delays[finger]
            stage.period(None, (model.spine_tag(stage.stage_id, model.TYPE_ESTIMATE, finger),
                                model.pack_word(lanes)))
            stage.period(None, (model.spine_tag(stage.stage_id, model.TYPE_DELAY, finger),
                                delay))
        settings = model.pack_settings(rng.getrandbits(42), rng.randrange(64), factor, 2, 9, 1)
        stage.period(None, (model.spine_tag(stage.stage_id, model.TYPE_SETTINGS, user), settings))
    stage.period(None, (model.spine_tag(stage.stage_id, model.TYPE_COMMIT, 0), 0))


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

# Polynomials as the cdma2000 physical layer gives them, by exponent
P_I    = (15, 13, 9, 8, 7, 5, 0)
P_Q    = (15, 12, 11, 10, 6, 5, 4, 3, 0)
P_LONG = (42, 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6, 5, 3, 2, 1, 0)


def standard_short_pn(polynomial):
    """Zero-offset sequence, with s(n) the XOR of s(n - 15 + k) over the terms x^k below x^15."""
    lags = [15 - exponent for exponent in polynomial if exponent < 15]
    sequence = [0] * 14 + [1]
    while len(sequence) < 2 * 32767 + 15:
        n = len(sequence)
        bit = 0
        for lag in lags:
            bit ^= sequence[n - lag]
        sequence.append(bit)

    # One period, from the 1 after the only run of 14 zeros
    period = sequence[15:15 + 32767]
    doubled = period + period
    runs = [n for n in range(32767) if not any(doubled[n:n + 14])]
    assert len(runs) == 1
    first = (runs[0] + 14) % 32767
    return period[first:] + period[:first] + [0]


def test_short_pn():
    for name, sequence, polynomial in (("I", model.SHORT_I, P_I), ("Q", model.SHORT_Q, P_Q)):
        assert len(sequence) == model.PN_CHIPS, name
        assert sequence == standard_short_pn(polynomial), name
        assert sequence[32753:32768] == [0] * 15, name
        assert sequence[0] == 1, name
        assert sum(sequence) == 16384, name


def gf2_multiply(left, right):
    """Product of two 42 x 42 matrices over GF(2), rows as integers."""
    product = []
    for row in left:
        total = 0
        column = 0
        while row:
            if row & 1:
                total ^= right[column]
            row >>= 1
            column += 1
        product.append(total)
    return product


def gf2_apply(matrix, vector):
    return sum((bin(row & vector).count("1") & 1) << i for i, row in enumerate(matrix))


class StandardLongCode:
    """Modular long-code generator of the standard's polynomial, jumped by matrix powers."""

    def __init__(self, state):
        self.state = state
        self.feedback = sum(1 << exponent for exponent in P_LONG if exponent < 42)

        # One step multiplies the state by x modulo the polynomial
        self.step_matrix = []
        for i in range(42):
            row = 1 << (i - 1) if i else 0
            if self.feedback >> i & 1:
                row |= 1 << 41
            self.step_matrix.append(row)

    def jump(self, chips):
        power = [1 << i for i in range(42)]
        square = self.step_matrix
        while chips:
            if chips & 1:
                power = gf2_multiply(square, power)
            square = gf2_multiply(square, square)
            chips >>= 1
        self.state = gf2_apply(power, self.state)

    def step(self):
        carry = self.state >> 41 & 1
        self.state = (self.state << 1) & ((1 << 42) - 1)
        if carry:
            self.state ^= self.feedback

    def chips(self, mask, count):
        output = []
        for _ in range(count):
            output.append(bin(self.state & mask).count("1") & 1)
            self.step()
        return output


def design_windows():
    """S(0..41) from the specification's l, with l(0) = 1 and l(1..41) = 0."""
    taps = [exponent for exponent in P_LONG if exponent < 42]
    sequence = [1] + [0] * 41
    while len(sequence) < 84:
        j = len(sequence) - 42
        sequence.append(sum(sequence[j + tap] for tap in taps) & 1)
    return [sum(sequence[j + i] << i for i in range(42)) for j in range(42)]


def mask_from_standard(chips):
    """M(u) with parity(S(j) and M(u)) = y(T + j), by back-substitution."""
    windows = design_windows()
    mask = chips[0]
    for j in range(1, 42):
        # S(j) has its lowest set bit at 42 - j
        bit = 42 - j
        assert windows[j] & ((1 << (bit + 1)) - 1) == 1 << bit
        rest = bin(windows[j] & mask).count("1") & 1
        mask |= (chips[j] ^ rest) << bit
    return mask


def test_long_code():
    assert model.long_state(0) == 1
    assert model.long_state(1) == 1 << 41
    assert model.long_state(2) == 1 << 40

    # The long code runs on across the PN period and beyond the stepped range
    assert model.long_state(model.PN_CHIPS) != model.long_state(0)
    for chip in (0, 41, 42, 32767, 32768, 40001, 70000):
        assert model.long_jump(chip) == model.long_state(chip), chip


def test_long_code_mask():
    rng = random.Random(42)
    standard_i = standard_short_pn(P_I)
    standard_q = standard_short_pn(P_Q)
    origin = rng.getrandbits(42) | 1
    standard_mask = rng.getrandbits(42) | 1 << 41
    sync_time = rng.randrange(1 << 27) * model.PN_CHIPS

    generator = StandardLongCode(origin)
    generator.jump(sync_time)
    at_sync = generator.state
    mask = mask_from_standard(generator.chips(standard_mask, 42))

    # Chips from the sync, around the first PN periods and far beyond
    for first, count in ((0, 1500), (model.PN_CHIPS - 700, 1500), (3 * 10 ** 11, 300)):
        generator = StandardLongCode(at_sync)
        generator.jump(first)
        expected = generator.chips(standard_mask, count)
        for offset in range(count):
            chip = first + offset
            k = chip % model.PN_CHIPS
            signs = (standard_i[k] ^ expected[offset], standard_q[k] ^ expected[offset])
            assert model.chip_signs(chip, mask) == signs, chip


def test_walsh():
    assert all(model.walsh(0, 64, chip) == 0 for chip in range(64))
    assert [model.walsh(1, 16, chip) for chip in range(4)] == [0, 1, 0, 1]
    assert model.walsh(21, 16, 5) == model.walsh(5, 16, 5) == 0
    assert model.walsh(3, 32, 35) == model.walsh(3, 32, 3) == 0
    assert model.walsh(3, 32, 1) == 1


def test_log_power():
    assert model.log_power(0) == 0
    assert model.log_power(1) == 0
    assert model.log_power(3) == 256 + 128
    assert model.log_power(0x1FF) == 256 * 8 + 0xFF
    assert model.log_power(1 << 20) == 256 * 20


# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

def test_zero_input():
    stage = model.Stage(1)
    configure(stage, range(8), random.Random(3))
    symbols = []
    for count in range(400):
        _, sent = stage.period([(count == 0, 0), (0, 0)], None)
        symbols.extend(sent)
    assert len(symbols) == 8 * ((400 - 64 - 1) // 16)
    assert all((word & 0x1FFFF) == 0 for word in symbols)
    assert all((word >> 20) == 1 for word in symbols)


def test_regeneration_across_delay_jump():
    rng = random.Random(8)
    stage = model.Stage(0)
    jump = {0: 0, 1: 127, 2: 0, 3: 127}
    configure(stage, range(1), rng, delays={finger: 127 - jump[finger] for finger in range(4)})

    # Jump at chip 320, after the first commit has cleared
    samples = [rng.getrandbits(64) for _ in range(2 * 620)]
    output = []
    for count in range(620):
        spine = None
        if 257 <= count < 261:
            spine = (model.spine_tag(0, model.TYPE_DELAY, count - 257), jump[count - 257])
        elif count == 261:
            spine = (model.spine_tag(0, model.TYPE_COMMIT, 0), 320)
        out_words, _ = stage.period([(count == 0, samples[2 * count]),
                                     (0, samples[2 * count + 1])], spine)
        if out_words is not None:
            output.extend(data for _, data in out_words)

    # Every chip and finger by the formula, with the set in force at each chip
    for position in range(2 * 300, 2 * (620 - 192)):
        real = [0] * 4
        imag = [0] * 4
        for chip in range(position // 2 + 2):
            chip_set = stage.banks.set_at(chip)
            settings = chip_set.settings[0]
            a_bit, b_bit, s_bit, enable = stage.history[chip][0]
            sign_a, sign_b, sign_s = (-1) ** a_bit, (-1) ** b_bit, (-1) ** s_bit
            xr = enable * (settings.pilot_gain * sign_a - settings.data_gain * sign_s * sign_b)
            xi = enable * (settings.pilot_gain * sign_b + settings.data_gain * sign_s * sign_a)
            for finger in range(4):
                offset = position - 2 * chip - chip_set.delay[finger]
                if abs(offset) > 1:
                    continue
                tap = 2 if offset == 0 else 1
                h = chip_set.estimate[finger]
                for antenna in range(4):
                    real[antenna] += tap * (h[2 * antenna] * xr - h[2 * antenna + 1] * xi)
                    imag[antenna] += tap * (h[2 * antenna] * xi + h[2 * antenna + 1] * xr)
        x = model.unpack_word(samples[position])
        expected = []
        for antenna in range(4):
            expected.append(model.saturate(x[2 * antenna] - (real[antenna] >> 7), 8))
            expected.append(model.saturate(x[2 * antenna + 1] - (imag[antenna] >> 7), 8))
        assert model.unpack_word(output[position]) == tuple(expected), position


def test_despreading_formula():
    rng = random.Random(9)
    stage = model.Stage(2)
    configure(stage, range(1), rng)
    chip_set = stage.banks.set_at(0)
    settings = chip_set.settings[0]

    # Near full-scale samples so that some symbols saturate
    samples = [model.pack_word([rng.choice((-128, 127, rng.randint(-128, 127)))
                                for _ in range(8)]) for _ in range(2 * 400)]
    symbols = []
    for count in range(400):
        _, sent = stage.period([(count == 0, samples[2 * count]),
                                (0, samples[2 * count + 1])], None)
        symbols.extend(sent)

    expected = []
    total = 0
    for chip in range(400 - 64 - 1):
        a_bit, b_bit = model.chip_signs(chip, settings.mask)
        sign_w = (-1) ** model.walsh(settings.walsh, 16, chip)
        for finger in range(4):
            x = model.unpack_word(samples[2 * chip + chip_set.delay[finger]])
            h = chip_set.estimate[finger]
            zr = sum(x[2 * a] * h[2 * a] + x[2 * a + 1] * h[2 * a + 1] for a in range(4))
            zi = sum(x[2 * a + 1] * h[2 * a] - x[2 * a] * h[2 * a + 1] for a in range(4))
            total += (zi * (-1) ** a_bit - zr * (-1) ** b_bit) * sign_w
        if chip % 16 == 15:
            soft = max(-32768, min(32767, total // 64))
            expected.append((soft & 0xFFFF) | (total < 0) << 16 | 2 << 20)
            total = 0
    assert symbols == expected


def test_soft_saturation():
    stage = model.Stage(0)
    configure(stage, range(1), random.Random(10), delays=[0] * 4, estimate=[100, 0] * 4)
    settings = stage.banks.set_at(0).settings[0]

    # Samples that push y to its largest value, alternating sign per symbol
    symbols = []
    for count in range(200):
        words = []
        for half in range(2):
            a_bit, b_bit = model.chip_signs(count, settings.mask)
            sign = (-1) ** (model.walsh(settings.walsh, 16, count) ^ (count // 16 % 2))
            x_i = -127 * (-1) ** b_bit * sign
            x_q = 127 * (-1) ** a_bit * sign
            words.append((count == 0 and half == 0, model.pack_word([x_i, x_q] * 4)))
        symbols.extend(stage.period(words, None)[1])
    assert [word & 0x1FFFF for word in symbols[:4]] == [0x07FFF, 0x18000, 0x07FFF, 0x18000]


def test_commit_two_chips_ahead():
    for ahead, moved in ((1, True), (2, False)):
        top = model.Top(datapath=False)
        for count in range(100):
            if count == 70:
                top.estimate(model.spine_tag(0, model.TYPE_COMMIT, 0), 70 - 64 + ahead)
            top.period([(count == 0, 0), (0, 0)])
        chip = top.forwarded[0][2] & 0x7FFF
        assert chip == (64 if moved else 6 + ahead)
        assert bool(top.read(model.STATUS_ADDRESS)[0] & model.COMMIT_LATE) == moved


def test_partial_update():
    banks = model.Banks(8, 2)
    for finger in range(8):
        banks.write("estimate", finger, (finger,) * 8)
        banks.write("delay", finger, finger + 10)
    banks.write("settings", 1, model.USER_DISABLED._replace(enable=1))
    banks.commit(0)
    full = banks.set_at(0)

    for finger in range(8):
        banks.write("estimate", finger, (finger + 1,) * 8)
    banks.commit(256)
    estimates_only = banks.set_at(256)
    assert estimates_only.delay == full.delay
    assert estimates_only.settings == full.settings
    assert estimates_only.estimate == tuple((finger + 1,) * 8 for finger in range(8))

    banks.write("delay", 5, 99)
    banks.commit(512)
    one_finger = banks.set_at(512)
    assert one_finger.estimate == estimates_only.estimate
    assert one_finger.delay == full.delay[:5] + (99,) + full.delay[6:]
    assert banks.set_at(255) == full and banks.set_at(511) == estimates_only


def test_spine_during_pending():
    stage = model.Stage(0, datapath=False)
    configure(stage, range(1), random.Random(4))
    try:
        stage.period(None, (model.spine_tag(0, model.TYPE_DELAY, 0), 5))
    except ValueError:
        return
    raise AssertionError("word during a pending commit was taken")


def test_cancel_one_user():
    rng = random.Random(5)
    chips = 600
    stage = model.Stage(0)
    configure(stage, range(1), rng)
    logs = [stage.banks.log] + [model.Banks(32, 8).log] * 3
    samples, groups, _ = gen_cases.transmit(logs, chips, seed=6)

    output = []
    for count in range(chips):
        out_words, _ = stage.period([(count == 0, samples[2 * count]),
                                     (0, samples[2 * count + 1])], None)
        if out_words is not None:
            output.extend(model.unpack_word(data) for _, data in out_words)

    # Leftover of the group in the residual, from the first chip of traffic
    leftover = []
    for position, lanes in enumerate(output):
        sample = model.unpack_word(samples[position])
        leftover.append([lanes[lane] - sample[lane] + groups[0][position][lane]
                         for lane in range(8)])
    group_power = gen_cases.lane_power(groups[0][:len(output)])
    assert group_power > 10
    assert gen_cases.lane_power(leftover) < 0.01 * group_power
    assert gen_cases.lane_power(output) < 1.5 * gen_cases.NOISE_SIGMA ** 2


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def test_sync_delay():
    top = model.Top()
    rng = random.Random(7)
    residual = []
    for count in range(800):
        words = [(count == 0, rng.getrandbits(64)), (0, rng.getrandbits(64))]
        out_words, _ = top.period(words)
        if out_words is None:
            assert count < 768
        else:
            residual.extend(out_words)
    assert len(residual) == 2 * (800 - 768)
    assert residual[0][0] == 1
    assert all(sync == 0 for sync, _ in residual[1:])


def test_meter_window():
    top = model.Top(datapath=False)
    top.write(model.NOISE_PRE_ADDRESS, 0x1400)
    word = model.pack_word([3, -4, 0, 0, 0, 0, 0, 1])
    for count in range(1024):
        assert top.read(model.ROT_PRE_ADDRESS) == (0, model.OKAY)
        top.period([(count == 0, word), (0, word)])
    power = 2048 * 26
    assert top.read(model.POWER_PRE_ADDRESS) == (power, model.OKAY)
    rot = (model.log_power(power) - 0x1400) & 0xFFFF
    assert top.read(model.ROT_PRE_ADDRESS) == (0xC0000000 | rot, model.OKAY)
    assert rot & 0x8000


# ----------------------------------------------------------------------------
# Metal revision 02
# ----------------------------------------------------------------------------

FLAGS = model.ROT_ENDED | model.ROT_NEW


def run_periods(top, periods, scale=1):
    """Words whose power grows with scale, sync on the first period."""
    word = model.pack_word([3 * scale, -4 * scale, 0, 1, 0, 0, 0, scale])
    for _ in range(periods):
        top.period([(top.count is None, word), (0, word)])


def rot_read(top, address):
    value, resp = top.read(address)
    assert resp == model.OKAY
    return value


def test_design_id():
    assert model.DESIGN_ID == 0x53494302
    assert model.Top().read(model.ID_ADDRESS) == (0x53494302, model.OKAY)
    assert model.DESIGN_ID & 0xFF == 0x02


def test_new_flag_window():
    top = model.Top(datapath=False)
    run_periods(top, 1023)
    assert rot_read(top, model.ROT_PRE_ADDRESS) == 0
    run_periods(top, 1)
    first = rot_read(top, model.ROT_PRE_ADDRESS)
    assert first & FLAGS == FLAGS
    again = rot_read(top, model.ROT_PRE_ADDRESS)
    assert again == first & ~model.ROT_NEW

    # The next window's ROT reads new once more
    run_periods(top, 1024, scale=2)
    second = rot_read(top, model.ROT_PRE_ADDRESS)
    assert second & FLAGS == FLAGS and second & 0xFFFF != first & 0xFFFF
    assert rot_read(top, model.ROT_PRE_ADDRESS) == second & ~model.ROT_NEW


def test_new_flag_other_accesses():
    top = model.Top(datapath=False)
    run_periods(top, 1024)

    # Other registers, a refused read and writes leave the flag set
    for address in (model.ID_ADDRESS, model.POWER_PRE_ADDRESS, model.ROT_POST_ADDRESS,
                    model.POWER_POST_ADDRESS, model.STATUS_ADDRESS, model.ROT_PRE_ADDRESS + 2):
        top.read(address)
    assert top.read(model.ROT_PRE_ADDRESS + 1) == (0, model.SLVERR)
    top.write(model.NOISE_PRE_ADDRESS, 0x100)
    top.write(model.ROT_PRE_ADDRESS, 0xFFFFFFFF)
    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == FLAGS

    # Each register has a flag of its own
    run_periods(top, 768)
    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == model.ROT_ENDED
    assert rot_read(top, model.ROT_POST_ADDRESS) & FLAGS == FLAGS
    assert rot_read(top, model.ROT_POST_ADDRESS) & FLAGS == model.ROT_ENDED


def test_new_flag_never_without_window():
    top = model.Top(datapath=False)
    for _ in range(1023):
        run_periods(top, 1)
        for address in (model.ROT_PRE_ADDRESS, model.ROT_POST_ADDRESS):
            assert rot_read(top, address) == 0
    top.reset("rst_axi_n")
    assert rot_read(top, model.ROT_PRE_ADDRESS) == 0


def test_new_flag_core_resets():
    for ports in (("rst_core_n",), ("rst_mdmn_n",), ("rst_pll_n",), ("rst_core_n", "rst_mdms_n")):
        top = model.Top(datapath=False)
        run_periods(top, 1024)
        read = rot_read(top, model.ROT_PRE_ADDRESS)
        assert read & FLAGS == FLAGS
        top.reset(*ports)
        for address in (model.ROT_PRE_ADDRESS, model.ROT_POST_ADDRESS):
            assert rot_read(top, address) == 0, ports

        # The first window after the reset reads new, although the last
        # ROT before it had been read
        run_periods(top, 1024)
        assert rot_read(top, model.ROT_PRE_ADDRESS) == read, ports


def test_new_flag_axi_reset():
    top = model.Top(datapath=False)
    top.write(model.NOISE_PRE_ADDRESS, 0x200)
    run_periods(top, 1024)
    read = rot_read(top, model.ROT_PRE_ADDRESS)
    assert read & FLAGS == FLAGS
    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == model.ROT_ENDED

    # The ROT latched before the reset counts as unread, NOISE only acts
    # on the next window
    top.reset("rst_axi_n")
    assert rot_read(top, model.ROT_PRE_ADDRESS) == read
    assert rot_read(top, model.ROT_PRE_ADDRESS) == read & ~model.ROT_NEW
    assert rot_read(top, model.ROT_POST_ADDRESS) == 0
    assert top.read(model.NOISE_PRE_ADDRESS) == (0, model.OKAY)


def test_new_flag_resets_together():
    top = model.Top(datapath=False)
    run_periods(top, 1024)
    top.reset("rst_core_n", "rst_axi_n")
    assert rot_read(top, model.ROT_PRE_ADDRESS) == 0

    # rst_mdms_n alone leaves the flag and the ROT as they were
    run_periods(top, 1024)
    top.reset("rst_mdms_n")
    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == FLAGS
    top.reset("rst_mdms_n")
    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == model.ROT_ENDED


def test_rot_flag_case():
    case = gen_cases.case_rot_flag()
    run = gen_cases.Run(case, gen_cases.FORWARD_MARGIN)
    gen_cases.check_expectations(case, run)
    news = [(operation["offer"], operation["address"]) for operation, (_, data, _) in
            zip(case.operations, run.results) if operation["op"] == gen_cases.OP_READ
            and operation["address"] in (model.ROT_PRE_ADDRESS, model.ROT_POST_ADDRESS)
            and data & model.ROT_NEW]
    assert news == [(2090, model.ROT_PRE_ADDRESS), (3600, model.ROT_POST_ADDRESS),
                    (4120, model.ROT_PRE_ADDRESS)]


def test_source_alternation():
    top = model.Top(datapath=False)
    for finger in range(4):
        top.estimate(model.spine_tag(1, model.TYPE_DELAY, finger), finger)
    sources = []
    for count in range(6):
        if top.config_word is None:
            assert top.write(model.CFG_PUSH_ADDRESS, model.spine_tag(0, model.TYPE_DELAY, count)) \
                == model.OKAY
        top.period([(count == 0, 0), (0, 0)])
        sources.append(top.forwarded[-1][1] >> 7)
    assert sources == [1, 0, 1, 0, 1, 0]


def test_later_sync_ignored():
    stage = model.Stage(0, datapath=False)
    flags = []
    for count in range(400):
        out_words, _ = stage.period([(count in (0, 250), 0), (0, 0)], None)
        if out_words is not None:
            flags.extend(sync for sync, _ in out_words)
    assert stage.count == 400
    assert flags == [1] + [0] * (2 * (400 - 192) - 1)


def test_late_commit():
    top = model.Top(datapath=False)
    for count in range(300):
        if count == 200:
            top.estimate(model.spine_tag(0, model.TYPE_COMMIT, 0), 100)
        top.period([(count == 0, 0), (0, 0)])
    count, tag, data = top.forwarded[0]
    assert count == 200
    assert data & 0x7FFF == 192
    assert top.read(model.STATUS_ADDRESS)[0] & model.COMMIT_LATE
    assert top.read(model.PENDING_ADDRESS)[0] == 1
    assert top.hold_until[0] == 192 + 257


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS  %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
