# Synthetic backhaul channel

import cmath
import math
import random

from veq_model import CONSTELLATIONS


class Channel:
    def __init__(self, seed, peak=0.70, compression=0.04, rotation=0.04,
                 isi=(1.0, complex(0.035, -0.02), complex(-0.01, 0.012)), noise=0.006):
        self.random = random.Random(seed)
        self.peak = peak
        self.compression = compression
        self.rotation = rotation
        self.isi = isi
        self.noise = noise
        self.history = [0j] * len(isi)

    def levels(self, code):
        levels, corner = CONSTELLATIONS[code]
        while True:
            li = self.random.randrange(-levels, levels)
            lq = self.random.randrange(-levels, levels)
            ki = li if li >= 0 else -li - 1
            kq = lq if lq >= 0 else -lq - 1
            if not (corner and ki >= levels - corner and kq >= levels - corner):
                return li, lq

    # Draw one symbol, return its level indices and the quantized sample
    def symbol(self, code):
        levels, _ = CONSTELLATIONS[code]
        li, lq = self.levels(code)
        unit = self.peak / (2 * levels - 1)
        sent = complex(2 * li + 1, 2 * lq + 1) * unit

        # Apply the amplifier AM/AM and AM/PM
        radius = abs(sent) / (self.peak * math.sqrt(2))
        amplified = sent * (1 - self.compression * radius * radius) * cmath.exp(1j * self.rotation * radius * radius)

        # Add echoes, noise and quantize to 10 bits
        self.history = [amplified] + self.history[:-1]
        received = sum(h * x for h, x in zip(self.isi, self.history))
        received += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        xi = max(-512, min(511, round(received.real * 512)))
        xq = max(-512, min(511, round(received.imag * 512)))
        return (li, lq), (xi, xq)

    def junk(self):
        return self.random.randrange(-512, 512), self.random.randrange(-512, 512)


def slicer_gain(code, peak=0.70):
    levels, _ = CONSTELLATIONS[code]
    return round(1024 * (2 * levels - 1) / peak)
