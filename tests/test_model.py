# Reference model unit tests

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from veq_model import (SwitchControl, VeqModel, apply_gain, basis, coefficient, equalize, lms_increment,  # noqa: E402
                       load_value, rnd, sat, slice_symbol, store_value, tap_product, thresholds, usat)

CTRL = 0x01
STATUS = 0x02
BANK_ADDR = 0x03
BANK_DATA = 0x04


def test_rounding_ties_go_up():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(10, 2) == 3
    assert rnd(-10, 2) == -2
    assert rnd(-6, 2) == -1
    assert rnd(-9, 3) == -1
    assert rnd(7, 0) == 7
    assert rnd(-7, 0) == -7


def test_saturation_at_both_ends():
    assert sat(2047, 12) == 2047
    assert sat(2048, 12) == 2047
    assert sat(-2048, 12) == -2048
    assert sat(-2049, 12) == -2048
    assert sat(200000, 18) == 131071
    assert sat(-200000, 18) == -131072
    assert usat(-5, 12) == 0
    assert usat(4096, 12) == 4095


def test_basis_values():
    # x = (300, -77): 95929 / 128 = 749.4, 224700 / 512 = 438.9, -57673 / 512 = -112.6
    # 561001 / 2048 = 273.9, 82200 / 512 = 160.5 (tie, up), -21098 / 512 = -41.2
    m2, v3, m4, v5 = basis(300, -77)
    assert m2 == 749
    assert v3 == (439, -113)
    assert m4 == 274
    assert v5 == (161, -41)


def test_basis_saturates():
    # |x|^2 = 2.0 rounds to 4096 and clamps, x * m2 = -4095 clamps to -2048
    m2, v3, m4, v5 = basis(-512, -512)
    assert m2 == 4095
    assert v3 == (-2048, -2048)
    assert m4 == 4095
    assert v5 == (-2048, -2048)

    # 522242 / 128 = 4080.0, 511 * 4080 / 512 = 4072.0 clamps to 2047
    m2, v3, _, _ = basis(511, 511)
    assert m2 == 4080
    assert v3 == (2047, 2047)


def test_complex_tap_product():
    # 850000 / 256 = 3320.3, -50000 / 256 = -195.3
    assert tap_product((1000, -500), (700, 300)) == (3320, -195)

    # 2 * 2048 * 2048 / 256 = 32768 clamps to 32767
    assert tap_product((-2048, -2048), (-2048, -2048)) == (0, 32767)


def test_sum_saturates_at_both_ends():
    taps = 6
    assert equalize([(-2048, -2048)] * taps, [(-2048, -2048)] * taps) == (0, 2047)

    # Each product is -8384512 / 256 = -32751.5, rounded to -32752, six of them / 8 = -24564
    assert equalize([(-2048, -2048)] * taps, [(2047, 2047)] * taps) == (0, -2048)

    # 400 * 1024 / 256 = 1600, 1600 / 8 = 200
    assert equalize([(400, 0)] + [(0, 0)] * 5, [(1024, 0)] + [(0, 0)] * 5) == (200, 0)


def test_coefficient_from_accumulator():
    assert coefficient(65536) == 1024
    assert coefficient(96) == 2
    assert coefficient(-96) == -1
    assert coefficient(-160) == -2
    assert coefficient(131071) == 2047
    assert coefficient(-131072) == -2048


def test_load_and_write_back_rounding():
    assert load_value(16384) == 65536
    assert load_value(-32768) == -131072
    assert store_value(65538) == 16385
    assert store_value(-65538) == -16384
    assert store_value(-65539) == -16385
    assert store_value(131071) == 32767
    assert store_value(-131072) == -32768


def test_slicer_gain():
    assert apply_gain(200, 4096) == 200
    assert apply_gain(3, 2048) == 2
    assert apply_gain(-3, 2048) == -1
    assert apply_gain(-2048, 65535) == -32767


def test_slicer_1024_points():
    zero = (0,) * 8
    assert slice_symbol(0, 0, 4, zero) == (0, 0, 1, 1)
    assert slice_symbol(-1, 5000, 4, zero) == (-1, 9, -1, -1)
    assert slice_symbol(512, -512, 4, zero) == (1, -2, 1, -1)
    assert slice_symbol(511, -511, 4, zero) == (0, -1, -1, 1)
    assert slice_symbol(32767, -32768, 4, zero) == (15, -16, -1, 1)
    assert slice_symbol(7936, -7936, 4, zero) == (15, -16, 1, 1)


def test_slicer_32_cross_corners():
    zero = (0,) * 8
    assert thresholds(3, zero) == [512, 1024]

    # Both axes on level 2 is a missing corner, the smaller axis (Q when equal) drops to level 1
    assert slice_symbol(1100, 1200, 5, zero) == (1, 2, -1, 1)
    assert slice_symbol(1200, -1200, 5, zero) == (2, -2, 1, 1)
    assert slice_symbol(-1500, 1100, 5, zero) == (-3, 1, 1, -1)
    assert slice_symbol(1023, 5000, 5, zero) == (1, 2, -1, -1)


def test_slicer_512_cross_corner():
    zero = (0,) * 8
    # Levels 8 and 9 lie in the corner, so I drops to 7 and meets reference 3840
    assert slice_symbol(4196, 4608, 7, zero) == (7, 9, -1, 1)
    assert slice_symbol(4095, 9000, 7, zero) == (7, 11, -1, -1)


def test_ring_offsets():
    offsets = (-20, -10, 0, 0, 0, 0, 0, 0)
    levels = thresholds(16, offsets)
    assert levels[13] == 7158
    assert levels[14] == 7650
    assert slice_symbol(7650, 7649, 4, offsets) == (15, 14, 1, -1)
    assert slice_symbol(-7160, -7157, 4, offsets) == (-15, -14, -1, 1)


def test_ring_offset_of_qpsk():
    # Only o[0] counts for QPSK, the reference moves to 256 + 20
    offsets = (10, 100, -100, 50, -50, 127, -128, 1)
    assert slice_symbol(270, 280, 0, offsets) == (0, 0, 1, -1)
    assert slice_symbol(-270, -280, 0, offsets) == (-1, -1, -1, 1)


def test_single_lms_update():
    assert lms_increment((1000, -500), (1, -1), 3) == (188, -62)
    assert lms_increment((1000, -500), (1, -1), 0) == (1500, -500)
    assert lms_increment((3, 5), (-1, -1), 1) == (-4, 1)
    assert lms_increment((3, 0), (1, 1), 1) == (2, 2)
    assert lms_increment((3, 0), (-1, -1), 1) == (-1, -1)


def switch_state(committed=2, target=None, forced=False, count=0):
    control = SwitchControl()
    control.committed = committed
    control.target = target
    control.forced = forced
    control.count = count
    control.hold = False
    return control


def test_flag_rules_table():
    # Nothing pending
    control = switch_state()
    control.flag(2)
    assert control.target is None

    control = switch_state()
    control.flag(5)
    assert (control.target, control.forced, control.count) == (5, False, 0)

    # Pending, not forced
    control = switch_state(target=5, count=7)
    control.flag(5)
    assert (control.target, control.count) == (5, 7)

    control = switch_state(target=5, count=7)
    control.flag(2)
    assert control.target is None

    control = switch_state(target=5, count=7)
    control.flag(9)
    assert (control.target, control.forced, control.count) == (9, False, 0)

    # Pending, forced
    control = switch_state(target=5, forced=True, count=7)
    control.flag(5)
    assert (control.target, control.forced, control.count) == (5, True, 7)

    control = switch_state(target=5, forced=True, count=7)
    control.flag(2)
    assert (control.target, control.forced, control.count) == (2, True, 0)

    control = switch_state(target=5, forced=True, count=7)
    control.flag(9)
    assert (control.target, control.forced, control.count) == (9, True, 0)


def test_notice_count():
    # Frame start 15 symbols after the flag is short, 16 commits
    control = switch_state()
    assert control.capture(0, 1, 5, 0) == (False, False)
    for _ in range(14):
        control.capture(0, 0, 0, 0)
    assert control.capture(1, 0, 0, 0) == (False, True)
    assert control.capture(1, 0, 0, 0) == (True, False)
    assert control.committed == 5
    assert control.target is None

    # BIST zeroes the count and hides frame starts
    control = switch_state(target=5, count=30)
    assert control.capture(1, 0, 0, 1) == (False, False)
    assert control.count == 0

    # A frame start is judged before a flag on the same symbol
    control = switch_state(target=5, count=15)
    assert control.capture(1, 1, 2, 0) == (True, False)
    assert (control.committed, control.target) == (5, 2)


def test_waiting_flag():
    # A frame start 16 symbols after the flag ends the wait, 15 does not
    control = SwitchControl()
    control.follow(0, 1, 5)
    for _ in range(14):
        control.follow(0, 0, 0)
    control.follow(1, 0, 0)
    assert control.waiting == 5
    control.follow(1, 0, 0)
    assert control.waiting is None

    # Another profile restarts the count, the same profile keeps it
    control = SwitchControl()
    control.follow(0, 1, 5)
    for _ in range(9):
        control.follow(0, 0, 0)
    control.follow(0, 1, 5)
    assert (control.waiting, control.wait_count) == (5, 10)
    control.follow(0, 1, 6)
    assert (control.waiting, control.wait_count) == (6, 0)

    # A frame start ends the wait before a flag on the same symbol starts a new one
    control = SwitchControl()
    control.follow(0, 1, 5)
    for _ in range(15):
        control.follow(0, 0, 0)
    control.follow(1, 1, 5)
    assert (control.waiting, control.wait_count) == (5, 0)

    # The waiting flag names the forced reload
    control.clear_bypass(3)
    assert control.pending_target == 5
    control = SwitchControl()
    control.clear_bypass(3)
    assert control.pending_target == 3


def test_flag_in_bypass_names_the_reload():
    # Profile 5 flagged at symbol 0 in bypass, bypass cleared with start profile 3 after symbol 2
    model = VeqModel(linear_taps=3)
    load(model, 3, IDENTITY, [0x1000, 0, 0, 0])
    load(model, 5, IDENTITY, [0x2000, 0, 0, 0])
    for n in range(3):
        model.cycle(1, 0, int(n == 0), 5, 100, 0, 0)
    model.write(CTRL, 0x30)
    assert model.read(STATUS) == 0x51508
    for n in range(3, 40):
        model.cycle(1, int(n == 20), 0, 0, 100, 0, 0)
    model.drain()
    outputs = model.outputs
    assert all(o.bypass for o in outputs[:20])
    assert [(o.bypass, o.profile) for o in outputs[20:40]] == [(False, 5)] * 20
    assert model.read(STATUS) == 0x054

    # The same flag with its frame start at symbol 16, still in bypass, leaves the reload to the start profile
    model = VeqModel(linear_taps=3)
    load(model, 3, IDENTITY, [0x1000, 0, 0, 0])
    load(model, 5, IDENTITY, [0x2000, 0, 0, 0])
    for n in range(18):
        model.cycle(1, int(n == 16), int(n == 0), 5, 100, 0, 0)
    model.write(CTRL, 0x30)
    assert model.read(STATUS) == 0x308

    # A flag 10 symbols before the clear and a frame start 6 after it: short notice, reload at the next frame start
    model = VeqModel(linear_taps=3)
    load(model, 3, IDENTITY, [0x1000, 0, 0, 0])
    load(model, 5, IDENTITY, [0x2000, 0, 0, 0])
    for n in range(10):
        model.cycle(1, 0, int(n == 0), 5, 100, 0, 0)
    model.write(CTRL, 0x30)
    for n in range(10, 60):
        model.cycle(1, int(n in (16, 40)), 0, 0, 100, 0, 0)
    model.drain()
    outputs = model.outputs
    assert all(o.bypass for o in outputs[:40])
    assert [(o.bypass, o.profile) for o in outputs[40:60]] == [(False, 5)] * 20
    assert model.read(STATUS) & 0x1 == 1


def load(model, profile, kernel, row1, spare=(0, 0)):
    model.write(BANK_ADDR, profile << 5)
    for i, q in kernel:
        model.write(BANK_DATA, (q & 0xFFFF) << 16 | i & 0xFFFF)
    for word in spare:
        model.write(BANK_DATA, word)
    for word in row1 + [0] * 4:
        model.write(BANK_DATA, word)


IDENTITY = [(16384, 0)] + [(0, 0)] * 5


def test_update_is_seen_seven_symbols_later():
    # QPSK at gain 4.0 and step 0, so flagged symbol 16 adds (400, 400) to taps 0 to 2 at the end of cycle 26
    model = VeqModel(linear_taps=3)
    load(model, 2, IDENTITY, [0x1000, 0, 0, 0])
    model.write(CTRL, 0x22)
    for n in range(30):
        model.cycle(1, int(n == 16), 0, 0, 100, 0, 0)
    model.drain()
    outputs = model.outputs
    assert [(o.out_i, o.out_q, o.profile, o.bypass) for o in outputs[:16]] == [(200, 0, 0, True)] * 16
    assert [(o.out_i, o.out_q, o.dec_i, o.dec_q, o.profile) for o in outputs[16:23]] == [(200, 0, 0, 0, 2)] * 7
    assert outputs[16].word() == 0x00000048000000C8

    # Symbol 23 multiplies at the end of cycle 27 and sees only that update
    # Tap 0 becomes (1030, 6), taps 1 and 2 become (6, 6): 1609 + 9 + 9 and 9 + 9 + 9, then / 8
    assert (outputs[23].out_i, outputs[23].out_q) == (203, 3)
    assert outputs[23].word() == 0x00000008000030CB


def test_swap_drops_late_updates():
    # Step 4 gives 25 per update on taps 0 to 2 and 1 on the third-order taps
    model = VeqModel(linear_taps=3)
    load(model, 2, IDENTITY, [0x1000, 4, 0, 0], spare=(0xDEADBEEF, 0x01234567))
    load(model, 3, IDENTITY, [0x1000, 4, 0, 0])
    model.write(CTRL, 0x22)
    for n in range(60):
        model.cycle(1, int(n in (16, 40)), int(n == 20), 3, 100, 0, 0)
    model.write(CTRL, 0x23)
    assert model.read(STATUS) == 0x30

    # Symbols 16 to 32 land before the swap edge at the end of cycle 43, 33 to 39 are dropped
    # Tap 0 holds 65536 + 17 * 25 = 65961 and 425, stored as 16490 and 106, third-order taps 17 stored as 4
    model.write(BANK_ADDR, 2 << 5)
    words = [model.read(BANK_DATA) for _ in range(8)]
    assert words == [0x006A406A, 0x006A006A, 0x006A006A, 0x00040004, 0x00040004, 0, 0xDEADBEEF, 0x01234567]

    # Symbols 40 to 59 update the new kernel, written back by setting bypass
    model.write(BANK_ADDR, 3 << 5)
    words = [model.read(BANK_DATA) for _ in range(6)]
    assert words == [0x007D407D, 0x007D007D, 0x007D007D, 0x00050005, 0x00050005, 0]


def test_registers():
    model = VeqModel()
    assert model.read(0x00) == 0x56455112
    assert VeqModel(linear_taps=3).read(0x00) == 0x56455113
    assert model.read(CTRL) == 1
    assert model.read(STATUS) == 0

    # Address wraps and every data access advances it
    model.write(BANK_ADDR, 0x3FF)
    assert model.read(BANK_ADDR) == 511
    model.write(BANK_DATA, 0x5A5AC3C3)
    assert model.read(BANK_ADDR) == 0
    model.write(BANK_ADDR, 511)
    assert model.read(BANK_DATA) == 0x5A5AC3C3

    # Refused outside bypass, then cleared by writing one
    model.write(CTRL, 0x00)
    model.write(BANK_ADDR, 511)
    assert model.read(BANK_DATA) == 0
    assert model.read(BANK_ADDR) == 0
    assert model.read(STATUS) == 0x0A
    model.write(STATUS, 0x01)
    assert model.read(STATUS) == 0x0A
    model.write(STATUS, 0x02)
    assert model.read(STATUS) == 0x08
    assert model.read(0x05) == 0


# Tap 0 at 2047 and tap 1 at 64: out_i = sat(rnd(rnd(x[n] * 8188, 8) + x[n-1], 3), 12), and out_q alike
CLIP_KERNEL = [(32752, 0), (1024, 0), (0, 0), (0, 0), (0, 0)]
CLIP_PROFILE = 9


def clip_model():
    """Model equalizing with CLIP_KERNEL from a forced reload, adaptation off, outputs quiet so far."""
    model = VeqModel()
    load(model, CLIP_PROFILE, CLIP_KERNEL, [0x1000, 0, 0, 0])
    model.write(CTRL, CLIP_PROFILE << 4)
    for n in range(20):
        model.cycle(1, int(n == 16), 0, 0, 10, -10, 0)
    assert model.read(STATUS) == CLIP_PROFILE << 4 | 0x4
    return model


def send(model, samples):
    first = len(model.outputs)
    for xi, xq in samples:
        model.cycle(1, 0, 0, 0, xi, xq, 0)
    model.drain()
    return [(output.out_i, output.out_q) for output in model.outputs[first:]]


def clipped(model):
    return model.read(STATUS) >> 13 & 1


def test_output_clipped_rails():
    model = clip_model()

    # Lead sample, then the sample that meets the rail: 16344 + 24 and -16376 + 0 stop one short of each rail
    assert send(model, [(24, 0), (511, -512)])[1] == (2046, -2047)
    assert send(model, [(0, 24), (-512, 511)])[1] == (-2047, 2046)
    assert clipped(model) == 0

    # Each rail on each axis and on both, exactly and saturated
    for lead, shot, seen in (((30, 0), (511, 0), (2047, 0)),
                             ((200, 0), (511, 0), (2047, 0)),
                             ((-8, 0), (-512, 0), (-2048, 0)),
                             ((-200, 0), (-512, 0), (-2048, 0)),
                             ((0, 30), (0, 511), (0, 2047)),
                             ((0, -8), (0, -512), (0, -2048)),
                             ((30, -8), (511, -512), (2047, -2048)),
                             ((-8, 30), (-512, 511), (-2048, 2047))):
        assert send(model, [lead, shot, (0, 0)])[1] == seen
        assert clipped(model) == 1

        # Only a write of 1 to bit 13 clears it
        model.write(STATUS, 0xFFFFDFFF)
        assert clipped(model) == 1
        model.write(STATUS, 1 << 13)
        assert model.read(STATUS) == CLIP_PROFILE << 4 | 0x4


def test_output_clipped_not_in_bypass():
    # In bypass the same samples come out doubled and leave the bit as it was
    model = clip_model()
    model.write(CTRL, CLIP_PROFILE << 4 | 1)
    assert send(model, [(511, -512), (511, -512)]) == [(1022, -1024), (1022, -1024)]
    assert clipped(model) == 0

    # Symbols before the flagged symbol of the forced reload are bypassed too
    model.write(CTRL, CLIP_PROFILE << 4)
    send(model, [(-200, 200), (-512, 511)] * 8)
    assert model.read(STATUS) == CLIP_PROFILE << 8 | CLIP_PROFILE << 4 | 0x8
    model.cycle(1, 1, 0, 0, 0, 0, 0)
    send(model, [(30, 30), (20, 20)] * 4)
    assert model.read(STATUS) == CLIP_PROFILE << 4 | 0x4

    # Bit kept through bypass
    send(model, [(0, 0)] * 12)
    send(model, [(200, 0), (511, 0)])
    assert clipped(model) == 1
    model.write(CTRL, CLIP_PROFILE << 4 | 1)
    send(model, [(-200, 200), (-512, 511)])
    assert clipped(model) == 1


def test_output_clipped_same_edge():
    # The symbol of cycle t reaches the east port at the edge that ends cycle t + 9
    for write_cycle, kept in ((-1, 1), (0, 1), (1, 0), (2, 0)):
        model = clip_model()
        send(model, [(200, 0), (511, 0)])
        model.cycle(1, 0, 0, 0, 30, 0, 0)
        assert clipped(model) == 1
        model.cycle(1, 0, 0, 0, 200, 0, 0)
        shot = model.now
        model.cycle(1, 0, 0, 0, 511, 0, 0)
        while model.now <= shot + 9 + write_cycle:
            last = model.now == shot + 9 + write_cycle
            model.cycle(0, status_write=1 << 13 if last else None)
        assert clipped(model) == kept

    # A set in the same cycle also wins for short_notice, and a core reset clears both
    model = clip_model()
    send(model, [(200, 0), (511, 0)])
    model.cycle(1, 0, 1, 3, 0, 0, 0)
    model.cycle(1, 1, 0, 0, 0, 0, 0, status_write=0x1)
    assert model.read(STATUS) & 0x2001 == 0x2001
    model.reset()
    assert model.read(STATUS) == 0
