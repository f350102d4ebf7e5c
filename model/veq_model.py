# Oloron-VEQ reference model

LINEAR_TAPS = 2
REVISION = 1
NOTICE = 16
SLOTS = 512

ADDRESS_ID = 0x00
ADDRESS_CTRL = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_BANK_ADDR = 0x03
ADDRESS_BANK_DATA = 0x04

IDENTIFIER = 0x564551
OUTPUT_RAILS = (-2048, 2047)

# Levels per sign and corner size by constellation code
CONSTELLATIONS = {
    0: (1, 0),
    1: (2, 0),
    2: (4, 0),
    3: (8, 0),
    4: (16, 0),
    5: (3, 1),
    6: (6, 2),
    7: (12, 4),
}


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Basis generator

def basis(xi, xq):
    m2 = usat(rnd(xi * xi + xq * xq, 7), 12)
    v3 = (sat(rnd(xi * m2, 9), 12), sat(rnd(xq * m2, 9), 12))
    m4 = usat(rnd(m2 * m2, 11), 12)
    v5 = (sat(rnd(xi * m4, 9), 12), sat(rnd(xq * m4, 9), 12))
    return m2, v3, m4, v5


# Kernel arithmetic

def tap_product(operand, coefficient_pair):
    ui, uq = operand
    ci, cq = coefficient_pair
    return (sat(rnd(ui * ci - uq * cq, 8), 16), sat(rnd(ui * cq + uq * ci, 8), 16))


def coefficient(accumulator):
    return sat(rnd(accumulator, 6), 12)


def equalize(operands, coefficients):
    products = [tap_product(u, c) for u, c in zip(operands, coefficients)]
    yi = sat(rnd(sum(p[0] for p in products), 3), 12)
    yq = sat(rnd(sum(p[1] for p in products), 3), 12)
    return yi, yq


def load_value(stored):
    return stored * 4


def store_value(accumulator):
    return sat(rnd(accumulator, 2), 16)


def lms_increment(operand, signs, step):
    ui, uq = operand
    si, sq = signs
    return rnd(si * ui + sq * uq, step), rnd(sq * ui - si * uq, step)


def pack_slot(i, q):
    return unsigned(i, 16) | unsigned(q, 16) << 16


def unpack_slot(word):
    return signed(word, 16), signed(word >> 16, 16)


# Slicer

def apply_gain(y, gain):
    return sat(rnd(y * gain, 12), 16)


def level_offset(k, levels, offsets):
    ring = levels - 1 - k
    return 2 * offsets[ring] if ring <= 7 else 0


def thresholds(levels, offsets):
    return [512 * k + (level_offset(k - 1, levels, offsets) + level_offset(k, levels, offsets) + 1) // 2
            for k in range(1, levels)]


def reference(k, levels, offsets):
    return (2 * k + 1) * 256 + level_offset(k, levels, offsets)


def slice_symbol(zi, zq, code, offsets):
    levels, corner = CONSTELLATIONS[code]
    limits = thresholds(levels, offsets)
    ai = abs(zi)
    aq = abs(zq)
    ki = sum(1 for t in limits if t <= ai)
    kq = sum(1 for t in limits if t <= aq)

    # Move a missing corner point onto the inner level of one axis
    if corner and ki >= levels - corner and kq >= levels - corner:
        if ai < aq:
            ki = levels - corner - 1
        else:
            kq = levels - corner - 1

    decisions = []
    signs = []
    for z, k in ((zi, ki), (zq, kq)):
        r = reference(k, levels, offsets)
        d = r if z >= 0 else -r
        decisions.append(k if z >= 0 else -(k + 1))
        signs.append(1 if d - z >= 0 else -1)
    return decisions[0], decisions[1], signs[0], signs[1]


class ParameterSet:
    __slots__ = ("gain", "code", "step", "offsets")

    def __init__(self, gain=0, code=0, step=0, offsets=(0,) * 8):
        self.gain = gain
        self.code = code
        self.step = step
        self.offsets = tuple(offsets)

    @classmethod
    def from_row(cls, words):
        offsets = [signed(words[2 + n // 4] >> (8 * (n % 4)), 8) for n in range(8)]
        return cls(words[0] & 0xFFFF, (words[0] >> 16) & 7, words[1] & 15, offsets)

    def row(self):
        words = [self.gain & 0xFFFF | (self.code & 7) << 16, self.step & 15, 0, 0]
        for n, offset in enumerate(self.offsets):
            words[2 + n // 4] |= unsigned(offset, 8) << (8 * (n % 4))
        return words


class SwitchControl:
    """Committed profile, pending target and notice count, judged per valid symbol at S1."""

    def __init__(self):
        self.committed = 0
        self.target = None
        self.forced = False
        self.count = 0
        self.armed = None
        self.hold = True
        self.waiting = None
        self.wait_count = 0

    def follow(self, frame_start, switch, profile):
        """Track the last flag the link has not acted on, for every valid symbol."""
        if self.waiting is not None:
            self.wait_count += 1
            if frame_start and self.wait_count >= NOTICE:
                self.waiting = None
        if switch and profile != self.waiting:
            self.waiting = profile
            self.wait_count = 0

    def flag(self, profile):
        if self.target is None:
            if profile != self.committed:
                self.target = profile
                self.forced = False
                self.count = 0
        elif profile == self.target:
            pass
        elif self.forced:
            self.target = profile
            self.count = 0
        elif profile == self.committed:
            self.target = None
        else:
            self.target = profile
            self.count = 0

    def capture(self, frame_start, switch, profile, bist_en):
        """Judge one valid symbol outside bypass. Returns (flagged, short_notice)."""
        if self.target is not None:
            self.count = 0 if bist_en else self.count + 1

        # Frame start first, it can commit
        flagged = False
        short = False
        if frame_start and not bist_en and self.target is not None:
            if self.count >= NOTICE:
                self.committed = self.target
                if self.forced:
                    self.hold = False
                self.target = None
                self.forced = False
                flagged = True
            else:
                short = True

        # Forced reload arrives as a flag with the first symbol after bypass
        if self.armed is not None:
            self.target = self.armed
            self.forced = True
            self.count = 0
            self.armed = None

        if switch:
            self.flag(profile)
        return flagged, short

    def set_bypass(self):
        self.target = None
        self.forced = False
        self.armed = None
        self.hold = True

    def clear_bypass(self, start_profile):
        self.armed = start_profile if self.waiting is None else self.waiting

    @property
    def pending(self):
        return self.target is not None or self.armed is not None

    @property
    def pending_target(self):
        if self.target is not None:
            return self.target
        if self.armed is not None:
            return self.armed
        return 0


class Symbol:
    __slots__ = ("frame_start", "xi", "xq", "bypass", "flagged", "profile", "params", "operands",
                 "update", "signs")


class Output:
    __slots__ = ("out_i", "out_q", "dec_i", "dec_q", "profile", "frame_start", "bypass")

    def word(self):
        return (unsigned(self.out_i, 12) | unsigned(self.out_q, 12) << 12 | unsigned(self.dec_i, 5) << 24
                | unsigned(self.dec_q, 5) << 29 | self.profile << 34 | self.frame_start << 38)


class BankError(Exception):
    pass


class VeqModel:
    def __init__(self, linear_taps=LINEAR_TAPS):
        if not 2 <= linear_taps <= 5:
            raise ValueError("LINEAR_TAPS must be 2 to 5")
        self.linear_taps = linear_taps
        self.taps = linear_taps + 3
        self.bank = [None] * SLOTS
        self.bist_en = 0
        self.outputs = []
        # Updates due on each swap edge, on the edge before it and later
        self.swap_edges = []
        self.reset()

    # Core reset, banks and pins keep their state
    def reset(self):
        self.now = 0
        self.bypass = 1
        self.adapt_en = 0
        self.start_profile = 0
        self.short_notice = 0
        self.bank_error = 0
        self.output_clipped = 0
        self.clip_edges = set()
        self.bank_address = 0
        self.switch = SwitchControl()
        self.kernel_valid = False
        self.kernel_profile = 0
        self.accumulators = [(0, 0)] * self.taps
        self.coefficients = [(0, 0)] * self.taps
        self.params = ParameterSet()
        self.prefetched = None
        self.history = [(0, 0)] * self.linear_taps
        self.v3_previous = (0, 0)
        self.pipeline = {}
        self.update_edge = None

    # One clk cycle of the west pins, with a STATUS write performed by the edge that ends it
    def cycle(self, valid, frame_start=0, switch=0, profile=0, xi=0, xq=0, bist_en=0, status_write=None):
        now = self.now

        # Sticky switch bits clear first, so that a set in this cycle wins
        if status_write is not None:
            self.clear_sticky(status_write & 3)

        entering = self.pipeline.get(now - 3)
        landing = self.pipeline.pop(now - 10, None)
        swap = entering is not None and entering.flagged

        # Drop updates that would land at or after the swap edge
        if swap:
            dropped = 0
            for age in range(4, 11):
                older = self.pipeline.get(now - age)
                if older is not None:
                    dropped += older.update
                    older.update = False
            self.swap_edges.append((landing is not None and landing.update, self.update_edge == now - 1, dropped))
            if landing is not None:
                landing.update = False

        if landing is not None and landing.update:
            self.apply_update(landing)
            self.update_edge = now
        if swap:
            self.swap()
        if entering is not None:
            self.enter_s4(entering)
        if valid:
            self.pipeline[now] = self.capture(frame_start, switch, profile, xi, xq, bist_en)

        if bist_en:
            self.kernel_valid = False
        self.bist_en = bist_en

        # Clipped output on the east port at this edge wins over a clear
        if now in self.clip_edges:
            self.clip_edges.discard(now)
            self.output_clipped = 1
        elif status_write is not None and status_write >> 13 & 1:
            self.output_clipped = 0
        self.now += 1

    def idle(self, count):
        for _ in range(count):
            if not self.pipeline:
                self.now += count
                return
            self.cycle(0, bist_en=self.bist_en)
            count -= 1

    def drain(self):
        while self.pipeline:
            self.cycle(0, bist_en=self.bist_en)

    # S1 capture, switch judgement and tap operands
    def capture(self, frame_start, switch, profile, xi, xq, bist_en):
        symbol = Symbol()
        symbol.frame_start = frame_start
        symbol.xi = xi
        symbol.xq = xq
        symbol.flagged = False
        if not self.bypass:
            flagged, short = self.switch.capture(frame_start, switch, profile, bist_en)
            if short:
                self.short_notice = 1
            if flagged:
                self.prefetch(self.switch.committed)
                symbol.flagged = True
        self.switch.follow(frame_start, switch, profile)
        symbol.bypass = self.bypass or self.switch.hold
        symbol.profile = 0 if symbol.bypass else self.switch.committed
        symbol.params = self.params
        symbol.update = not symbol.bypass

        _, v3, _, v5 = basis(xi, xq)
        self.history = [(xi, xq)] + self.history[:-1]
        symbol.operands = [(i * 4, q * 4) for i, q in self.history] + [v3, self.v3_previous, v5]
        self.v3_previous = v3
        return symbol

    def prefetch(self, profile):
        row0 = [self.bank_word(profile << 5 | slot) for slot in range(self.taps)]
        row1 = [self.bank_word(profile << 5 | 8 | slot) for slot in range(4)]
        self.prefetched = (profile, [unpack_slot(word) for word in row0])
        self.params = ParameterSet.from_row(row1)

    # Accumulators take the staged kernel, staging takes the rounded old one
    def swap(self):
        profile, kernel = self.prefetched
        saved = [(store_value(i), store_value(q)) for i, q in self.accumulators]
        self.accumulators = [(load_value(i), load_value(q)) for i, q in kernel]
        if self.kernel_valid:
            self.write_kernel(self.kernel_profile, saved)
        self.kernel_valid = True
        self.kernel_profile = profile
        self.refresh_coefficients()

    def write_kernel(self, profile, kernel):
        for slot, (i, q) in enumerate(kernel):
            self.bank[profile << 5 | slot] = pack_slot(i, q)

    def refresh_coefficients(self):
        self.coefficients = [(coefficient(i), coefficient(q)) for i, q in self.accumulators]

    def apply_update(self, symbol):
        step = symbol.params.step
        accumulators = []
        for (ai, aq), operand in zip(self.accumulators, symbol.operands):
            di, dq = lms_increment(operand, symbol.signs, step)
            accumulators.append((sat(ai + di, 18), sat(aq + dq, 18)))
        self.accumulators = accumulators
        self.refresh_coefficients()

    # Products with the coefficients of this edge, then sum, gain and slicer
    def enter_s4(self, symbol):
        output = Output()
        output.frame_start = symbol.frame_start
        output.bypass = symbol.bypass
        symbol.update = symbol.update and bool(self.adapt_en)
        if symbol.bypass:
            output.out_i = symbol.xi * 2
            output.out_q = symbol.xq * 2
            output.dec_i = 0
            output.dec_q = 0
            output.profile = 0
        else:
            params = symbol.params
            yi, yq = equalize(symbol.operands, self.coefficients)
            zi = apply_gain(yi, params.gain)
            zq = apply_gain(yq, params.gain)
            dec_i, dec_q, sign_i, sign_q = slice_symbol(zi, zq, params.code, params.offsets)
            symbol.signs = (sign_i, sign_q)
            output.out_i = yi
            output.out_q = yq
            output.dec_i = dec_i
            output.dec_q = dec_q
            output.profile = symbol.profile

            # Output registers take the symbol six edges after S4
            if yi in OUTPUT_RAILS or yq in OUTPUT_RAILS:
                self.clip_edges.add(self.now + 6)
        self.outputs.append(output)

    # Register port, applied once the pipeline has drained
    def bank_open(self):
        return self.bypass and not self.bist_en

    def bank_word(self, slot):
        word = self.bank[slot]
        if word is None:
            raise BankError(f"slot {slot:#05x} is read before it was written")
        return word

    def status(self):
        return (self.short_notice | self.bank_error << 1 | int(self.kernel_valid) << 2
                | int(self.switch.pending) << 3 | self.switch.committed << 4 | self.switch.pending_target << 8
                | int(self.switch.waiting is not None) << 12 | self.output_clipped << 13
                | (self.switch.waiting or 0) << 16)

    def write(self, address, data):
        self.drain()
        if address == ADDRESS_CTRL:
            bypass = data & 1
            start_profile = (data >> 4) & 15
            if bypass and not self.bypass:
                if self.kernel_valid:
                    self.write_kernel(self.kernel_profile,
                                      [(store_value(i), store_value(q)) for i, q in self.accumulators])
                self.kernel_valid = False
                self.switch.set_bypass()
            elif not bypass and self.bypass:
                self.switch.clear_bypass(start_profile)
            self.bypass = bypass
            self.adapt_en = (data >> 1) & 1
            self.start_profile = start_profile
        elif address == ADDRESS_STATUS:
            self.clear_sticky(data)
        elif address == ADDRESS_BANK_ADDR:
            self.bank_address = data & (SLOTS - 1)
        elif address == ADDRESS_BANK_DATA:
            if self.bank_open():
                self.bank[self.bank_address] = data & 0xFFFFFFFF
            else:
                self.bank_error = 1
            self.bank_address = (self.bank_address + 1) % SLOTS

    def clear_sticky(self, data):
        if data & 1:
            self.short_notice = 0
        if data & 2:
            self.bank_error = 0
        if data >> 13 & 1:
            self.output_clipped = 0

    def read(self, address):
        self.drain()
        if address == ADDRESS_ID:
            return IDENTIFIER << 8 | REVISION << 4 | self.linear_taps
        if address == ADDRESS_CTRL:
            return self.bypass | self.adapt_en << 1 | self.start_profile << 4
        if address == ADDRESS_STATUS:
            return self.status()
        if address == ADDRESS_BANK_ADDR:
            return self.bank_address
        if address == ADDRESS_BANK_DATA:
            if self.bank_open():
                data = self.bank_word(self.bank_address)
            else:
                data = 0
                self.bank_error = 1
            self.bank_address = (self.bank_address + 1) % SLOTS
            return data
        return 0

    # Profile switch as seen by the next symbol, without changing state
    def peek_profile(self, frame_start, switch, profile, bist_en):
        if self.bypass:
            return None
        probe = SwitchControl()
        probe.__dict__.update(self.switch.__dict__)
        probe.capture(frame_start, switch, profile, bist_en)
        return None if probe.hold else probe.committed
