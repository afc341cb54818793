"""Per-block windowed max-log-MAP of one tile, and the tile's port behaviour."""

from dataclasses import dataclass, field

from .fixed import rnd_shift, saturate
from .kernel import TRANSITIONS
from .params import LANES, OVERLAP, WINDOW

STATES = 4
GAMMA_MAX = 63
SPREAD_MAX = 2 * GAMMA_MAX
RADIX4_SPREAD_MAX = 2 * SPREAD_MAX
MODULO_COMPARE_LIMIT = 255
SUM_MIN = -2 * SPREAD_MAX
SUM_MAX = 2 * SPREAD_MAX + GAMMA_MAX
LLR_MAX = 31


def branch_metric(sample, lvl):
    d = 2 * sample - lvl
    return min(GAMMA_MAX, (d * d + 32) >> 6)


def branch_metrics(samples, levels):
    return [[branch_metric(y, v) for v in levels] for y in samples]


def llr_from_sums(sums):
    """LLR of one bit from the eight sums m(tr)."""
    m0 = min(sums[0], sums[2], sums[4], sums[6])
    m1 = min(sums[1], sums[3], sums[5], sums[7])
    return saturate(rnd_shift(m0 - m1, 1), -LLR_MAX, LLR_MAX)


def check_spread(metrics, limit):
    spread = max(metrics) - min(metrics)
    assert spread <= limit, f"metric spread {spread} above {limit}"
    return spread


def forward_step(alpha, gamma):
    return [min(alpha[s >> 1] + gamma[s], alpha[2 + (s >> 1)] + gamma[4 + s]) for s in range(STATES)]


def backward_step(beta, gamma):
    return [min(gamma[2 * s] + beta[(2 * s) & 3], gamma[2 * s + 1] + beta[(2 * s + 1) & 3]) for s in range(STATES)]


def forward_pair_candidates(alpha, gamma_first, gamma_second, state):
    """The four radix-4 candidates of one state over two forward steps."""
    return [alpha[q] + gamma_first[2 * q + (state >> 1)] + gamma_second[4 * (q & 1) + state]
            for q in range(STATES)]


def backward_pair_candidates(beta, gamma_first, gamma_second, state):
    """The four radix-4 candidates of one state over two backward steps.

    gamma_first belongs to the earlier step t-1 and gamma_second to step t.
    """
    candidates = []
    for b1 in range(2):
        middle = (2 * state + b1) & 3
        for b0 in range(2):
            tr = 2 * middle + b0
            candidates.append(gamma_first[2 * state + b1] + gamma_second[tr] + beta[tr & 3])
    return candidates


def check_pair(candidates_of_state):
    """A spread of at most 252 keeps every compare of 9-bit modulo metrics exact."""
    for candidates in candidates_of_state:
        check_spread(candidates, min(RADIX4_SPREAD_MAX, MODULO_COMPARE_LIMIT))


def run_forward(gammas, steps):
    """alpha(t) for t = -1 to steps-1, as a list indexed by t+1."""
    alphas = [[0] * STATES]
    for t in range(steps):
        alpha = alphas[-1]
        if t % 2 == 0 and t + 1 < steps:
            check_pair([forward_pair_candidates(alpha, gammas[t], gammas[t + 1], s) for s in range(STATES)])
        nxt = forward_step(alpha, gammas[t])
        check_spread(nxt, SPREAD_MAX)
        alphas.append(nxt)
    return alphas


def run_backward(gammas, last, first):
    """beta(t) for t = last down to first-1, from zero metrics after sample last.

    Returns a dict keyed by t. Pairs are taken from the window end, as the
    radix-4 hardware does.
    """
    betas = {last: [0] * STATES}
    for t in range(last, first - 1, -1):
        beta = betas[t]
        if (last - t) % 2 == 0 and t - 1 >= first:
            check_pair([backward_pair_candidates(beta, gammas[t - 1], gammas[t], s) for s in range(STATES)])
        prev = backward_step(beta, gammas[t])
        check_spread(prev, SPREAD_MAX)
        betas[t - 1] = prev
    return betas


def normalized(metrics):
    base = metrics[0]
    values = [m - base for m in metrics]
    for v in values:
        assert -SPREAD_MAX <= v <= SPREAD_MAX, values
    return values


@dataclass
class BlockResult:
    llrs: list
    decisions: list
    position: int
    tuple_sample: int
    tuple_transition: int
    peak_metric: int = 0
    crossings: int = 0


def count_crossings(metric_sets):
    """Steps whose four metrics straddle a multiple of 512."""
    return sum(1 for m in metric_sets if min(m) // 512 != max(m) // 512)


def decode_block(samples, levels, position, params):
    """Windowed max-log-MAP of one complete block.

    samples holds the block's L+32 samples, levels the eight expected levels and
    position the adaptation position p.
    """
    length = params.block_len
    windows = params.windows
    assert len(samples) == params.block_samples
    assert len(levels) == TRANSITIONS
    assert 2 <= position <= length - 1, position

    gammas = branch_metrics(samples, levels)

    # forward over windows 0 to W-2
    forward_steps = WINDOW * (windows - 1)
    alphas = run_forward(gammas, forward_steps)

    # acquisition over window w+1, then backward over window w
    llrs = []
    backward_sets = []
    for w in range(1, windows - 1):
        last = WINDOW * w + 2 * WINDOW - 1
        betas = run_backward(gammas, last, WINDOW * w)
        backward_sets.extend(betas.values())
        for t in range(WINDOW * w, WINDOW * w + WINDOW):
            a = normalized(alphas[t])
            b = normalized(betas[t])
            g = gammas[t]
            sums = [a[tr >> 1] + g[tr] + b[tr & 3] for tr in range(TRANSITIONS)]
            for m in sums:
                assert SUM_MIN <= m <= SUM_MAX, sums
            llrs.append(llr_from_sums(sums))

    decisions = [1 if llr > 0 else 0 for llr in llrs]
    tr = 4 * decisions[position - 2] + 2 * decisions[position - 1] + decisions[position]
    return BlockResult(
        llrs=llrs,
        decisions=decisions,
        position=position,
        tuple_sample=samples[OVERLAP + position],
        tuple_transition=tr,
        peak_metric=max(max(m) for m in alphas + backward_sets),
        crossings=count_crossings(alphas) + count_crossings(backward_sets),
    )


def word_placement(lane, params):
    """(word, lane) of every decided bit of a block that starts at lane."""
    return [divmod(lane + j, LANES) for j in range(params.block_len)]


@dataclass
class TileLine:
    valid: int
    samples: tuple
    first: int = 0
    lane: int = 0
    levels: tuple = (0,) * TRANSITIONS
    position: int = 0
    tag: int = 0


@dataclass
class TileOutput:
    llr_own: int = 0
    llrs: list = field(default_factory=lambda: [0] * LANES)
    adp_valid: int = 0
    adp_tag: int = 0
    adp_sample: int = 0
    adp_transition: int = 0

    @property
    def llr_valid(self):
        return 1 if self.llr_own else 0


@dataclass
class TileBlock:
    first_line: int
    lane: int
    levels: tuple
    position: int
    tag: int
    complete: bool
    result: BlockResult = None


class Decoder:
    """decode_block with a memory, since the top model and the tile views decode the same blocks."""

    def __init__(self, params):
        self.params = params
        self.known = {}

    def __call__(self, samples, levels, position):
        key = (tuple(samples), tuple(levels), position)
        if key not in self.known:
            self.known[key] = decode_block(list(samples), list(levels), position, self.params)
        return self.known[key]


def capture(lines, first_line, lane, params):
    """The block's samples from the tile's view, or None when the block is dropped."""
    last_line = first_line + (lane + params.block_samples - 1) // LANES
    if last_line >= len(lines):
        return None
    if not all(lines[n].valid for n in range(first_line, last_line + 1)):
        return None
    return [lines[first_line + (lane + k) // LANES].samples[(lane + k) % LANES]
            for k in range(params.block_samples)]


def simulate_tile(lines, params, decoder):
    """Outputs of one tile, aligned so that entry n is due TILE_LAT cycles after line n."""
    outputs = [TileOutput() for _ in lines]
    blocks = []
    busy_until = -1
    for n, line in enumerate(lines):
        if not line.first:
            continue
        assert line.valid, f"smp_first without smp_valid at line {n}"
        assert line.lane in (0, 8, 16), line.lane
        assert n > busy_until, f"block at line {n} starts while the previous capture runs"
        busy_until = n + (line.lane + params.block_samples - 1) // LANES
        samples = capture(lines, n, line.lane, params)
        if samples is None:
            busy_until = next((k for k in range(n, min(busy_until, len(lines) - 1) + 1) if not lines[k].valid),
                              busy_until)
        block = TileBlock(n, line.lane, tuple(line.levels), line.position, line.tag, samples is not None)
        blocks.append(block)
        if samples is None:
            continue
        block.result = decoder(samples, line.levels, line.position)

        # LLR words
        for j, (word, out_lane) in enumerate(word_placement(line.lane, params)):
            out = outputs[n + word]
            assert not out.llr_own >> out_lane & 1, f"tile output collision at line {n + word}"
            out.llr_own |= 1 << out_lane
            out.llrs[out_lane] = block.result.llrs[j]

        # adaptation tuple
        out = outputs[n]
        assert not out.adp_valid, f"tuple collision at line {n}"
        out.adp_valid = 1
        out.adp_tag = line.tag
        out.adp_sample = block.result.tuple_sample
        out.adp_transition = block.result.tuple_transition
    return outputs, blocks
