"""Square-law channel with ISI over three bits, noise and 7-bit quantization."""

import math
import random

from .fixed import saturate
from .kernel import REGRESSORS, TERMS

SAMPLE_MIN = -64
SAMPLE_MAX = 63


def square_law_kernel(taps, bias, gain, offset):
    """Volterra kernel, in units of 1/32 sample step, of an intensity detector.

    The field is bias + sum(taps[i] x_i) with x_i = (1 + s_i) / 2 the on-off
    level of bit t-i, and the sample is gain times its square plus offset, in
    sample steps. Expanding the square in the signs s_i gives exactly the seven
    terms h0..h6.
    """
    current, previous, before = (c / 2 for c in taps)
    centre = bias + current + previous + before
    scale = 32 * gain
    return (
        scale * (centre ** 2 + current ** 2 + previous ** 2 + before ** 2) + 32 * offset,
        scale * 2 * centre * current,
        scale * 2 * centre * previous,
        scale * 2 * centre * before,
        scale * 2 * current * previous,
        scale * 2 * previous * before,
        scale * 2 * current * before,
    )


def quantize(value):
    return saturate(math.floor(value + 0.5), SAMPLE_MIN, SAMPLE_MAX)


class Channel:
    """Bits and samples; sample n depends on bits n, n-1 and n-2."""

    def __init__(self, kernel, sigma, seed, forced=None):
        assert len(kernel) == TERMS
        self.kernel = tuple(kernel)
        self.sigma = sigma
        self.forced = dict(forced or {})
        self.rng = random.Random(seed)
        self.bits = [self.rng.getrandbits(1), self.rng.getrandbits(1)]
        self.samples = []

    def clean_level(self, tr):
        return sum(h * r for h, r in zip(self.kernel, REGRESSORS[tr])) / 32

    def extend(self, count):
        for _ in range(count):
            bit = self.rng.getrandbits(1)
            self.bits.append(self.forced.get(len(self.samples), bit))
            tr = 4 * self.bits[-3] + 2 * self.bits[-2] + self.bits[-1]
            noise = self.rng.gauss(0.0, self.sigma) if self.sigma else 0.0
            self.samples.append(quantize(self.clean_level(tr) + noise))
        return self.samples[-count:]

    def bit(self, sample_index):
        """The bit sent with sample sample_index."""
        return self.bits[sample_index + 2]
