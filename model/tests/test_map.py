import random

import pytest

from mlse.channel import Channel
from mlse.fixed import from_field, modulo_signed, rnd_shift, saturate
from mlse.kernel import level_set
from mlse.params import OVERLAP, WINDOW, Params
from mlse.tile import (
    GAMMA_MAX, SUM_MAX, SUM_MIN, backward_pair_candidates, backward_step, branch_metric, check_pair,
    check_spread, decode_block, forward_pair_candidates, forward_step, normalized)

from gen_cases import CHANNEL, OFF_KERNEL, TRUE_KERNEL

PARAMS = Params(128)


def noisy_blocks(count, sigma, seed, kernel=TRUE_KERNEL):
    channel = Channel(CHANNEL, sigma, seed)
    samples = channel.extend(PARAMS.block_samples * count)
    size = PARAMS.block_samples
    return [samples[size * k:size * (k + 1)] for k in range(count)], level_set(kernel)


def float_metric(sample, lvl):
    d = 2 * sample - lvl
    return min(float(GAMMA_MAX), d * d / 64)


# max-log-MAP with survivor paths

class PathMap:
    """Min-sum MAP over the tile's window schedule with any branch metric.

    Keeps survivors, so the best path of each bit value can be read out.
    """

    def __init__(self, samples, levels, metric):
        self.gammas = [[metric(y, v) for v in levels] for y in samples]
        steps = WINDOW * (PARAMS.windows - 1)
        self.alphas = [[0] * 4]
        self.forward_choice = []
        for t in range(steps):
            alpha = self.alphas[-1]
            nxt, choice = [], []
            for s in range(4):
                candidates = [alpha[2 * b2 + (s >> 1)] + self.gammas[t][4 * b2 + s] for b2 in range(2)]
                b2 = candidates.index(min(candidates))
                nxt.append(candidates[b2])
                choice.append(b2)
            self.alphas.append(nxt)
            self.forward_choice.append(choice)

    def backward(self, last):
        betas = {last: [0] * 4}
        choice = {}
        for t in range(last, 0, -1):
            beta = betas[t]
            prev, pick = [], []
            for s in range(4):
                candidates = [self.gammas[t][2 * s + b] + beta[(2 * s + b) & 3] for b in range(2)]
                b = candidates.index(min(candidates))
                prev.append(candidates[b])
                pick.append(b)
            betas[t - 1] = prev
            choice[t] = pick
        return betas, choice

    def bit(self, t, betas, choice, last):
        """(M0, M1, best path for 0, best path for 1) of bit t; a path is its bits b(-2) to b(last)."""
        result = []
        for value in range(2):
            sums = {tr: self.alphas[t][tr >> 1] + self.gammas[t][tr] + betas[t][tr & 3]
                    for tr in range(8) if tr & 1 == value}
            tr = min(sums, key=sums.get)
            result.append((sums[tr], self.path(t, tr, choice, last)))
        return result[0][0], result[1][0], result[0][1], result[1][1]

    def path(self, t, tr, choice, last):
        bits = {t: tr & 1, t - 1: tr >> 1 & 1, t - 2: tr >> 2 & 1}
        state = tr >> 1
        for k in range(t - 1, -1, -1):
            bits[k - 2] = self.forward_choice[k][state]
            state = 2 * bits[k - 2] + (state >> 1)
        state = tr & 3
        for k in range(t + 1, last + 1):
            bits[k] = choice[k][state]
            state = (2 * state + bits[k]) & 3
        return [bits[k] for k in range(-2, last + 1)]


def transitions(path):
    return [4 * path[k] + 2 * path[k + 1] + path[k + 2] for k in range(len(path) - 2)]


def differing_steps(first, second):
    return sum(1 for a, b in zip(transitions(first), transitions(second)) if a != b)


def reference_llrs(samples, levels):
    """Integer and float LLR references of one block, with the per-bit error bound."""
    exact = PathMap(samples, levels, branch_metric)
    real = PathMap(samples, levels, float_metric)
    rows = []
    for w in range(1, PARAMS.windows - 1):
        last = WINDOW * w + 2 * WINDOW - 1
        exact_betas, exact_choice = exact.backward(last)
        real_betas, real_choice = real.backward(last)
        for t in range(WINDOW * w, WINDOW * w + WINDOW):
            m0i, m1i, p0i, p1i = exact.bit(t, exact_betas, exact_choice, last)
            m0f, m1f, p0f, p1f = real.bit(t, real_betas, real_choice, last)
            steps = max(differing_steps(p0f, p1i), differing_steps(p0i, p1f))
            rows.append((m0i - m1i, (m0f - m1f) / 2, steps / 2 + 0.5))
    return rows


def test_model_equals_integer_max_log_map():
    blocks, levels = noisy_blocks(12, 7.0, 11)
    for samples in blocks:
        result = decode_block(samples, levels, 64, PARAMS)
        for llr, (difference, _, _) in zip(result.llrs, reference_llrs(samples, levels)):
            assert llr == saturate(rnd_shift(difference, 1), -31, 31)
            assert abs(llr - max(-31, min(31, difference / 2))) <= 0.5


def test_model_against_float_max_log_map():
    """The LLR error is at most half the steps where the competing paths differ, plus a half.

    Each branch metric is off by at most 1/2, a path metric difference collects
    that from each step where the two paths take different transitions, and the
    final rounding adds 1/2.
    """
    blocks, levels = noisy_blocks(12, 7.0, 12)
    agree = 0
    confident = 0
    largest = 0.0
    for samples in blocks:
        result = decode_block(samples, levels, 64, PARAMS)
        for llr, (_, real, bound) in zip(result.llrs, reference_llrs(samples, levels)):
            clipped = max(-31.0, min(31.0, real))
            assert abs(llr - clipped) <= bound
            largest = max(largest, abs(llr - clipped))
            if abs(llr) > 1:
                confident += 1
                agree += (llr > 0) == (real > 0)
            if abs(llr) > bound:
                assert (llr > 0) == (real > 0)
    assert confident > 1000
    assert agree == confident
    assert largest > 0.5


def test_float_reference_sees_a_wrong_llr():
    blocks, levels = noisy_blocks(2, 7.0, 12)
    samples = blocks[0]
    result = decode_block(samples, levels, 64, PARAMS)
    rows = reference_llrs(samples, levels)
    flipped = [-llr for llr in result.llrs]
    misses = [1 for llr, (_, real, bound) in zip(flipped, rows)
              if abs(llr - max(-31.0, min(31.0, real))) > bound]
    assert misses


# 9-bit modulo recursion, as the hardware runs it

def mod_less(a, b):
    return from_field(a - b, 9) < 0


def mod_min(values):
    """Tournament of modulo compares, two levels for four candidates."""
    while len(values) > 1:
        values = [b if mod_less(b, a) else a for a, b in zip(values[0::2], values[1::2])]
    return values[0]


def mod_forward_pair(alpha, gamma_first, gamma_second):
    """Radix-4 step: each state picks the least of four two-step candidates."""
    out = []
    for s in range(4):
        candidates = [(alpha[q] + gamma_first[2 * q + (s >> 1)] + gamma_second[4 * (q & 1) + s]) % 512
                      for q in range(4)]
        out.append(mod_min(candidates))
    return out


def mod_forward_step(alpha, gamma):
    return [mod_min([(alpha[s >> 1] + gamma[s]) % 512, (alpha[2 + (s >> 1)] + gamma[4 + s]) % 512])
            for s in range(4)]


def mod_backward_step(beta, gamma):
    return [mod_min([(gamma[2 * s] + beta[(2 * s) & 3]) % 512, (gamma[2 * s + 1] + beta[(2 * s + 1) & 3]) % 512])
            for s in range(4)]


def modulo_llrs(samples, levels, raw_sums=False):
    gammas = [[branch_metric(y, v) for v in levels] for y in samples]
    steps = WINDOW * (PARAMS.windows - 1)
    alphas = [[0] * 4]
    for t in range(steps):
        nxt = mod_forward_step(alphas[-1], gammas[t])
        if t % 2:
            assert nxt == mod_forward_pair(alphas[-2], gammas[t - 1], gammas[t])
        alphas.append(nxt)
    llrs = []
    for w in range(1, PARAMS.windows - 1):
        last = WINDOW * w + 2 * WINDOW - 1
        betas = {last: [0] * 4}
        for t in range(last, WINDOW * w, -1):
            betas[t - 1] = mod_backward_step(betas[t], gammas[t])
        for t in range(WINDOW * w, WINDOW * w + WINDOW):
            if raw_sums:
                a, b = alphas[t], betas[t]
                sums = [from_field(a[tr >> 1] + gammas[t][tr] + b[tr & 3], 10) for tr in range(8)]
            else:
                a = [modulo_signed(m - alphas[t][0], 9) for m in alphas[t]]
                b = [modulo_signed(m - betas[t][0], 9) for m in betas[t]]
                sums = [a[tr >> 1] + gammas[t][tr] + b[tr & 3] for tr in range(8)]
                assert all(SUM_MIN <= m <= SUM_MAX for m in sums)
            m0 = min(sums[0::2])
            m1 = min(sums[1::2])
            llrs.append(saturate(rnd_shift(m0 - m1, 1), -31, 31))
    return llrs


def crossing_block(seed):
    """A block whose levels are off the channel, so its metrics grow fast."""
    rng = random.Random(seed)
    channel = Channel(CHANNEL, 6.0, seed)
    samples = channel.extend(PARAMS.block_samples)
    levels = tuple(rng.randint(-128, 127) for _ in range(8))
    return samples, levels


def test_modulo_recursion_equals_unbounded():
    checked = 0
    for seed in range(6):
        samples, levels = crossing_block(seed)
        result = decode_block(samples, levels, 64, PARAMS)
        assert result.crossings > 0
        assert result.peak_metric > 1024
        assert modulo_llrs(samples, levels) == result.llrs
        checked += 1
    blocks, channel_levels = noisy_blocks(4, 7.0, 13, OFF_KERNEL)
    for samples in blocks:
        assert modulo_llrs(samples, channel_levels) == decode_block(samples, channel_levels, 64, PARAMS).llrs
        checked += 1
    assert checked == 10


def test_raw_modulo_sums_are_wrong():
    samples, levels = crossing_block(0)
    right = decode_block(samples, levels, 64, PARAMS).llrs
    wrong = modulo_llrs(samples, levels, raw_sums=True)
    flips = [k for k, (a, b) in enumerate(zip(right, wrong)) if a * b < 0]
    assert wrong != right
    assert flips


def test_review_example_of_raw_sums():
    # alpha(0) = 505 and alpha(1) = 515, stored as 3
    assert 3 - 505 == -502
    assert modulo_signed(3 - 505, 9) == 10


# the model's own checks fire

def test_spread_check_fires():
    check_spread([0, 126, 3, 5], 126)
    with pytest.raises(AssertionError):
        check_spread([0, 127, 3, 5], 126)


def test_radix4_check_fires():
    check_pair([[0, 252, 10, 20]])
    with pytest.raises(AssertionError):
        check_pair([[0, 253, 10, 20]])


def test_radix4_candidates_equal_two_single_steps():
    rng = random.Random(17)
    for _ in range(200):
        gamma_first = [rng.randint(0, 63) for _ in range(8)]
        gamma_second = [rng.randint(0, 63) for _ in range(8)]
        metrics = [rng.randint(0, 126) for _ in range(4)]
        two_steps = forward_step(forward_step(metrics, gamma_first), gamma_second)
        assert two_steps == [min(forward_pair_candidates(metrics, gamma_first, gamma_second, s)) for s in range(4)]
        two_steps = backward_step(backward_step(metrics, gamma_second), gamma_first)
        assert two_steps == [min(backward_pair_candidates(metrics, gamma_first, gamma_second, s)) for s in range(4)]


def test_normalized_check_fires():
    assert normalized([500, 626, 374, 500]) == [0, 126, -126, 0]
    with pytest.raises(AssertionError):
        normalized([500, 627, 500, 500])


def test_decode_refuses_a_bad_block():
    blocks, levels = noisy_blocks(1, 3.0, 14)
    with pytest.raises(AssertionError):
        decode_block(blocks[0][:-1], levels, 64, PARAMS)
    with pytest.raises(AssertionError):
        decode_block(blocks[0], levels, 1, PARAMS)
    with pytest.raises(AssertionError):
        decode_block(blocks[0], levels, PARAMS.block_len, PARAMS)


def test_tuple_reads_payload_position():
    blocks, levels = noisy_blocks(1, 3.0, 15)
    samples = blocks[0]
    for position in (2, 64, PARAMS.block_len - 1):
        result = decode_block(samples, levels, position, PARAMS)
        d = result.decisions
        assert result.tuple_sample == samples[OVERLAP + position]
        assert result.tuple_transition == 4 * d[position - 2] + 2 * d[position - 1] + d[position]


def test_decisions_follow_the_channel_bits():
    channel = Channel(CHANNEL, 4.5, 16)
    count = 20
    samples = channel.extend(PARAMS.block_len * count + 32)
    levels = level_set(TRUE_KERNEL)
    errors = 0
    for k in range(count):
        start = PARAMS.block_len * k
        result = decode_block(samples[start:start + PARAMS.block_samples], levels, 64, PARAMS)
        errors += sum(d != channel.bit(start + OVERLAP + j) for j, d in enumerate(result.decisions))
    assert errors < 0.01 * PARAMS.block_len * count
