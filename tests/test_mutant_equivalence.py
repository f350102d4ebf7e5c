# Mutant equivalence checks

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from veq_model import VeqModel, basis, load_value, pack_slot, signed, store_value  # noqa: E402

ADDRESS_CTRL = 0x01
ADDRESS_BANK_ADDR = 0x03
ADDRESS_BANK_DATA = 0x04


def bit(value, index):
    return value >> index & 1


def differences(reference, mutant, inputs):
    return [value for value in inputs if reference(value) != mutant(value)]


# Radix-4 Booth arithmetic of the RTL package, bit for bit
# A held input replaces one operand of one gate, as a stuck-at mutant does.

def booth_digit(digit, held_low=None):
    d0, d1, d2 = bit(digit, 0), bit(digit, 1), bit(digit, 2)
    low = d0 if held_low is None else held_low
    one = d1 ^ d0
    negate = d2 & (1 - (d1 & low))
    two = int(digit in (0b100, 0b011))
    return one | negate << 1 | two << 2


def booth_encode(value, held=None):
    """held = (row, level) holds digit[0] of 'digit[1] & digit[0]' in that row."""
    padded = (value & 0xFFFF) << 1
    code = 0
    for k in range(8):
        held_low = held[1] if held is not None and held[0] == k else None
        select = booth_digit(padded >> (2 * k) & 7, held_low)
        one, negate, two = bit(select, 0), bit(select, 1), bit(select, 2)
        code |= (one | negate << 1 | two << 2 | negate << 3) << (4 * k)
    return code


def booth_row(multiplicand, nibble, width, digits, held_column=None):
    """Row value and carry of one digit; held_column = (j, level) holds extended[j] of 'code[4k] & extended[j]'."""
    extended = [bit(multiplicand, j if j < width else width - 1) for j in range(width + 1)]
    row = 0
    for j in range(width + 1):
        one_input = extended[j]
        if held_column is not None and held_column[0] == j:
            one_input = held_column[1]
        value = (bit(nibble, 0) & one_input) | (bit(nibble, 2) & (extended[j - 1] if j > 0 else 0))
        value ^= bit(nibble, 1 if j < digits else 3)
        row |= value << j
    row ^= 1 << width
    return row + bit(nibble, 1)


def booth_multiply(multiplicand, code, width, digits, held=None):
    """held = (row, j, level) for one AND gate of one row."""
    total = -((1 << width) * ((1 << (2 * digits)) - 1) // 3)
    for k in range(digits):
        held_column = held[1:] if held is not None and held[0] == k else None
        total += booth_row(multiplicand, code >> (4 * k) & 15, width, digits, held_column) << (2 * k)
    return total % (1 << 40)


def saturate_12(value):
    value = signed(value, 14)
    return max(-2048, min(2047, value))


# Basis stages S3 and S4 of the RTL

def m4_rtl(m2, held=None):
    code = booth_encode(m2) & (1 << 28) - 1
    full = (booth_multiply(m2, code, 13, 7, held) + 1024) % (1 << 25)
    rounded = full >> 11 & 0x3FFF
    return 4095 if rounded > 4095 else rounded


def v5_rtl(sample, m4, held=None):
    code = booth_encode(sample & 0x3FF | (0xFC00 if sample < 0 else 0), held) & (1 << 20) - 1
    full = signed(booth_multiply(m4, code, 13, 7) + 256, 23)
    return saturate_12(full >> 9)


# Accumulator saturation of the tap, with one bit of the compared sum held

def saturate_18(pattern, held=None):
    compared = pattern
    if held is not None:
        index, level = held
        compared = compared & ~(1 << index) | level << index
    if signed(compared, 19) > 131071:
        return 131071
    if signed(pattern, 19) < -131072:
        return -131072
    return signed(pattern, 18)


def test_rtl_arithmetic_matches_the_model():
    for m2 in range(4096):
        assert m4_rtl(m2) == min(4095, (m2 * m2 + 1024) >> 11)
    for sample in range(-512, 512, 3):
        for m4 in range(0, 4096, 91):
            assert v5_rtl(sample, m4) == max(-2048, min(2047, (sample * m4 + 256) >> 9))
    for xi, xq in ((511, 0), (-512, 17), (300, -301), (0, 0), (-1, 1)):
        _, _, m4, v5 = basis(xi, xq)
        assert (v5_rtl(xi, m4), v5_rtl(xq, m4)) == v5
    for pattern in (0, 131071, 131072, 139263, (1 << 19) - 1, 1 << 18, (1 << 19) - 131073):
        assert saturate_18(pattern) == max(-131072, min(131071, signed(pattern, 19)))


# Survivor 1 of release 1.2's draw: accumulator_i_sum[13] stuck at 1 in 'value > 19'sd131071' of tap 1, in the
# saturation that the update loop had before its prefix adders

def test_sum_bit_13_held_high_never_changes_the_saturation():
    patterns = range(1 << 19)
    assert differences(saturate_18, lambda p: saturate_18(p, (13, 1)), patterns) == []


def test_sum_bit_17_held_high_is_seen():
    patterns = range(1 << 19)
    found = differences(saturate_18, lambda p: saturate_18(p, (17, 1)), patterns)
    assert len(found) == (1 << 17) - 1
    assert saturate_18(5, (17, 1)) == 131071


# Survivor 23: sample_i_s2[1] stuck at 0 in 'digit[1] & digit[0]', row 1 of the v5 sample code

def row_terms(held_low):
    """Every 3-bit digit against every 13-bit multiplicand, as one row of the v5 multiply."""
    def term(case):
        digit, multiplicand = case
        select = booth_digit(digit, held_low)
        nibble = bit(select, 0) | bit(select, 1) << 1 | bit(select, 2) << 2 | bit(select, 1) << 3
        return booth_row(multiplicand, nibble, 13, 7)
    return term


def test_negative_zero_digit_gives_the_same_row():
    cases = [(digit, multiplicand) for digit in range(8) for multiplicand in range(1 << 13)]
    assert differences(row_terms(None), row_terms(0), cases) == []

    # Digit 111 alone changes its code, to a negated zero
    changed = [value for value in range(1 << 10) if booth_encode(value) != booth_encode(value, (1, 0))]
    assert changed and all(value >> 1 & 7 == 7 for value in changed)


def test_v5_sample_code_with_digit_0_held_low():
    samples = range(-512, 512)
    for m4 in (0, 1, 2047, 2048, 2895, 4095) + tuple(range(5, 4096, 257)):
        assert differences(lambda s: v5_rtl(s, m4), lambda s: v5_rtl(s, m4, (1, 0)), samples) == []


def test_digit_0_held_high_is_seen():
    cases = [(digit, multiplicand) for digit in range(8) for multiplicand in range(1 << 13)]
    assert differences(row_terms(None), row_terms(1), cases) != []
    found = differences(lambda s: v5_rtl(s, 1000), lambda s: v5_rtl(s, 1000, (1, 1)), range(-512, 512))
    assert found and all(s >> 1 & 7 == 6 for s in found)


# Survivor 26: m2_s2[1] of copy 0 stuck at 1 in 'code[4 * k] & extended[j]', row 0 of the m4 multiply

def test_m4_with_bit_1_held_high_in_row_0():
    # Row 0 gains 2 when m2 ends in binary 01, and an odd square plus 1024 never ends in 2046 or 2047 modulo 2048
    assert differences(m4_rtl, lambda m2: m4_rtl(m2, (0, 1, 1)), range(4096)) == []
    raw = [booth_multiply(m2, booth_encode(m2) & (1 << 28) - 1, 13, 7) % (1 << 25) for m2 in range(4096)]
    held = [booth_multiply(m2, booth_encode(m2) & (1 << 28) - 1, 13, 7, (0, 1, 1)) % (1 << 25)
            for m2 in range(4096)]
    assert [m2 for m2 in range(4096) if held[m2] != raw[m2]] == [m2 for m2 in range(4096) if m2 & 3 == 1]


def test_m4_with_bit_1_held_high_in_row_6_is_seen():
    found = differences(m4_rtl, lambda m2: m4_rtl(m2, (6, 1, 1)), range(4096))
    assert found and all(2048 <= m2 <= 2895 and not m2 & 2 for m2 in found)
    assert all(m4_rtl(m2, (6, 1, 1)) - m4_rtl(m2) in (3, 4) for m2 in found)


# Survivor 104 of release 1.2's draw: writeback_start inverted in '~writeback_pending_q | writeback_start' of save_go
# The save term differs only while a write-back is pending, which is ages 4 to 6 after a commit with a save
# requested. The save then captures the accumulators within six edges of the swap, where nothing updates them,
# so it writes row 0 of the committed profile with the kernel that was just loaded from it.

def save_go(request, age, commit, pending, bist_pin, idle_window, reset_n, active, inverted):
    age_save = not commit and age >= 4
    age_writeback = not commit and age >= 6
    start = pending and age_writeback and not idle_window and reset_n
    term = (not pending) or (not start if inverted else start)
    return bool(request and age_save and term and not active and not bist_pin)


def test_save_term_differs_only_while_a_write_back_waits():
    changed = 0
    for fields in range(1 << 11):
        age = fields & 15
        request, commit, pending, bist_pin, idle_window, reset_n, active = (bit(fields, k) for k in range(4, 11))
        inputs = (request, age, commit, pending, bist_pin, idle_window or bist_pin, reset_n, active)
        if save_go(*inputs, False) != save_go(*inputs, True):
            assert pending and request and not commit and not active and not bist_pin and age >= 4
            changed += 1
    assert changed


def test_saved_kernel_equals_the_loaded_kernel():
    # Capture path of the tap: sat16((4 * stored + 2) >>> 2)
    for stored in range(-32768, 32768):
        assert store_value(load_value(stored)) == stored
        assert max(-32768, min(32767, (4 * stored + 2) >> 2)) == stored
    assert store_value(load_value(1000) + 2) != 1000


class UpdateLog(VeqModel):
    def __init__(self):
        super().__init__()
        self.update_edges = []
        self.swap_edges_seen = []

    def apply_update(self, symbol):
        self.update_edges.append(self.now)
        super().apply_update(symbol)

    def swap(self):
        self.swap_edges_seen.append(self.now)
        super().swap()


def run_switches(model, gap_percent):
    rng = random.Random(104 + gap_percent)
    for profile in (3, 4):
        model.write(ADDRESS_BANK_ADDR, profile << 5)
        for tap in range(model.taps):
            model.write(ADDRESS_BANK_DATA, pack_slot(16384 if tap == 0 else 0, 0))
        model.write(ADDRESS_BANK_ADDR, profile << 5 | 8)
        for word in (0x0004_1000, 6, 0, 0):
            model.write(ADDRESS_BANK_DATA, word)
    model.write(ADDRESS_CTRL, 0x32)
    for n in range(1200):
        while rng.randrange(100) < gap_percent:
            model.cycle(0)
        flag = n % 100 == 10
        model.cycle(1, int(n % 100 == 40), int(flag), 4 if n // 100 % 2 == 0 else 3,
                    rng.randrange(-400, 400), rng.randrange(-400, 400))
    model.drain()


def test_no_update_lands_on_the_six_edges_after_a_swap():
    for gap_percent in (0, 20):
        model = UpdateLog()
        run_switches(model, gap_percent)
        assert len(model.swap_edges_seen) == 12
        assert len(model.update_edges) > 1000
        for swap in model.swap_edges_seen:
            assert not [edge for edge in model.update_edges if swap <= edge <= swap + 6]


def test_update_log_sees_an_update_at_seven_edges():
    model = UpdateLog()
    run_switches(model, 0)
    assert all(swap + 7 in model.update_edges for swap in model.swap_edges_seen)
