"""Volterra kernel, expected levels and the LMS update."""

from .fixed import fits_signed, rnd_shift, saturate, saturate_signed

TERMS = 7
TERM_BITS = 12
SUM_BITS = 15
ERROR_BITS = 16
LEVEL_MIN = -128
LEVEL_MAX = 127
TRANSITIONS = 8


def bit_signs(tr):
    """Signs (s0, s1, s2) of b(t), b(t-1) and b(t-2) for transition tr."""
    return 2 * (tr & 1) - 1, 2 * ((tr >> 1) & 1) - 1, 2 * ((tr >> 2) & 1) - 1


def regressors(tr):
    s0, s1, s2 = bit_signs(tr)
    return (1, s0, s1, s2, s0 * s1, s1 * s2, s0 * s2)


REGRESSORS = tuple(regressors(tr) for tr in range(TRANSITIONS))


def kernel_sum(kernel, tr):
    total = sum(h * r for h, r in zip(kernel, REGRESSORS[tr]))
    assert fits_signed(total, SUM_BITS), total
    return total


def level(total):
    return saturate(rnd_shift(total, 4), LEVEL_MIN, LEVEL_MAX)


def level_set(kernel):
    return tuple(level(kernel_sum(kernel, tr)) for tr in range(TRANSITIONS))


def check_kernel(kernel):
    assert len(kernel) == TERMS
    for term in kernel:
        assert fits_signed(term, TERM_BITS), kernel


class UpdateRecord:
    """What one LMS update did, kept for the range checks of the cases."""

    def __init__(self, before, after, error, step, number=None, line=None):
        self.before = before
        self.after = after
        self.error = error
        self.step = step
        self.number = number
        self.line = line

    def saturated_terms(self):
        """Terms whose unsaturated sum left the 12-bit range."""
        hits = []
        for i, (old, new) in enumerate(zip(self.before, self.after)):
            wanted = old + self.step[i]
            if wanted != new:
                hits.append((i, old, wanted, new))
        return hits


def lms_update(kernel, sample, tr, mu):
    """Return the kernel after one tuple and the record of the update."""
    check_kernel(kernel)
    error = 32 * sample - kernel_sum(kernel, tr)
    assert fits_signed(error, ERROR_BITS), error
    correction = rnd_shift(error, mu)
    step = tuple(r * correction for r in REGRESSORS[tr])
    updated = tuple(saturate_signed(h + d, TERM_BITS) for h, d in zip(kernel, step))
    return updated, UpdateRecord(tuple(kernel), updated, error, step)
