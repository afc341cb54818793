#!/usr/bin/env python3
"""Write the test cases of tests/cases/ from the reference model."""

import argparse
import os
import random
import string
import re
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mlse.channel import Channel, SAMPLE_MAX, square_law_kernel  # noqa: E402
from mlse.core import Bundle, Commit, find_streams, run_top  # noqa: E402
from mlse.kernel import TERM_BITS, kernel_sum, level_set  # noqa: E402
from mlse.params import LANES, TILES, Params  # noqa: E402
from mlse.tile import Decoder, TileLine, simulate_tile  # noqa: E402
from mlse import vectors  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FULL_WORD = (1 << LANES) - 1

# channel of the ordinary cases
CHANNEL = square_law_kernel(taps=(1.0, 0.6, 0.25), bias=0.1, gain=15.0, offset=-21.0)
TRUE_KERNEL = tuple(round(h) for h in CHANNEL)
OFF_KERNEL = tuple(round(0.8 * h) for h in CHANNEL[:1]) + tuple(round(0.75 * h) for h in CHANNEL[1:])
SIGMA = 4.5

# range_ends kernel, h1 at the top of its range (S(7) = 2040, S(6) = -2056)
RANGE_KERNEL = (-64, 2047, -215, 260, 0, 11, 1)
RANGE_TRANSITION = 3
RANGE_SIGMA = 2.5

# resend_stop gap, last stream and running preload kernel
STOPPED_GAP = 650
RESEND_LAST_WORDS = 900
RESEND_KERNEL = tuple(round(0.9 * h) for h in CHANNEL)

# resend_gap restarts and complete blocks of its streams
GAP_RESTARTS = range(1, 7)
GAP_FIRST_BLOCKS = 30
GAP_RESTART_BLOCKS = 3

# tile_ties levels, all-zero and all-one paths free
TIE_LEVELS = (0,) + (127,) * 6 + (0,)
LEAN_LEVELS = (0,) + (127,) * 6 + (8,)
NOISE_LEVEL_SPAN = 6
TIE_BLOCKS = 12
NOISE_SAMPLE_SPAN = 3


def block_len_from_package(path):
    """BLOCK_LEN as set in the RTL package, or None while the package is absent."""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bBLOCK_LEN\s*=\s*(?:\d+\s*'[sd]+\s*)?(\d+)", text)
    if not match:
        raise SystemExit(f"{path} has no BLOCK_LEN")
    return int(match.group(1))


def lines_from_channel(channel, valids):
    samples = channel.extend(LANES * len(valids))
    return [(valid, tuple(samples[LANES * n:LANES * (n + 1)])) for n, valid in enumerate(valids)]


def preload(kernel, adapt_en, mu, position):
    return Commit(0, 0, Bundle(adapt_en=adapt_en, mu=mu, position=position, preload=1, kernel=kernel))


def longest_full_run(expect):
    best = (0, -1)
    start = None
    for n, out in enumerate(expect + [None]):
        if out is not None and out.llr_own == FULL_WORD:
            if start is None:
                start = n
            continue
        if start is not None and n - 1 - start > best[1] - best[0]:
            best = (start, n - 1)
        start = None
    return best


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.stimulus = []
        self.commits = []
        self.tile_lines = None
        self.top = None
        self.tile_outputs = None
        self.tile_blocks = None

    def run(self, params):
        if self.stimulus:
            self.top = run_top(params, self.stimulus, self.commits)
        if self.tile_lines is not None:
            self.tile_outputs, self.tile_blocks = simulate_tile(self.tile_lines, params, Decoder(params))

    def header(self, params):
        if self.top is not None:
            complete = sum(1 for b in self.top.blocks if b.complete)
            dropped = len(self.top.blocks) - complete
            steady = longest_full_run(self.top.expect)
        else:
            complete = sum(1 for b in self.tile_blocks if b.complete)
            dropped = len(self.tile_blocks) - complete
            steady = (0, -1)
        return [
            params.block_len,
            params.latency,
            params.tile_lat,
            len(self.stimulus),
            len(self.commits),
            len(self.tile_lines or []),
            self.seed,
            complete,
            dropped,
            max(steady[0], 0),
            max(steady[1], 0),
        ]

    def write(self, params, folder):
        files = {}
        if self.top is not None:
            files["stim.hex"] = ([vectors.stim_word(v, s) for v, s in self.stimulus], vectors.STIM_BITS)
            files["expect.hex"] = ([vectors.expect_word(o) for o in self.top.expect], vectors.EXPECT_BITS)
            files["commits.hex"] = ([vectors.commit_word(c) for c in self.commits], vectors.COMMIT_BITS)
            files["kernel.hex"] = ([h & 0xFFFFFFFF for h in self.top.kernel], 32)
        if self.tile_lines is not None:
            files["tile_stim.hex"] = ([vectors.tile_stim_word(t) for t in self.tile_lines],
                                      vectors.TILE_STIM_BITS)
            files["tile_expect.hex"] = ([vectors.tile_expect_word(o) for o in self.tile_outputs],
                                        vectors.TILE_EXPECT_BITS)
        vectors.write_case(os.path.join(folder, self.name), self.header(params), files)

    def use_tile_view(self, tile=0):
        self.tile_lines = self.top.tile_views[tile]
        self.tile_outputs = self.top.tile_outputs[tile]
        self.tile_blocks = None


# case builders

def workload(params):
    case = Case("workload", 1001, "steady stream, adaptation off, true kernel preloaded")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    case.stimulus = lines_from_channel(channel, [1] * 1250)
    case.commits = [preload(TRUE_KERNEL, 0, 8, params.block_len // 2)]
    return case


def adapt(params, name, seed, position, mu):
    case = Case(name, seed, f"adaptation on, p = {position}, MU = {mu}, kernel preloaded off the channel")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    case.stimulus = lines_from_channel(channel, [1] * 1200)
    case.commits = [preload(OFF_KERNEL, 1, mu, position)]
    return case


def pos_change(params):
    case = Case("pos_change", 1004, "p rewritten by a running-stream commit, adaptation on")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    case.stimulus = lines_from_channel(channel, [1] * 1400)
    first = min(100, params.block_len - 1)
    case.commits = [preload(OFF_KERNEL, 1, 5, first)]
    line = 300
    number_at_line = next(i for i in range(10 ** 6) if params.start_word(i) >= line)
    boundary = number_at_line + 90
    case.commits.append(Commit(1, line, Bundle(adapt_en=1, mu=5, position=4, boundary=boundary,
                                               kernel=OFF_KERNEL)))
    return case


def gap_pattern(params, gaps, total):
    """Valid pattern with one-cycle gaps. gaps lists (minimum words, phase, tile 0 block)."""
    valids = []
    number = 0
    for min_words, phase, tile_zero in gaps:
        index = 0
        while params.start_word(index) < min_words or (tile_zero and (number + index) % TILES):
            index += 1
        start = params.start_word(index)
        end = params.end_word(index)
        earliest = max(start, params.end_word(index - 1)) + 1
        gap = {"start": start, "after_start": start + 1, "middle": (start + end) // 2, "last": end,
               "earliest": earliest}[phase]
        valids += [1] * gap + [0]
        complete = 0
        while params.end_word(complete) < gap:
            complete += 1
        number += complete
    valids += [1] * (total - len(valids))
    return valids


def gap_busy(params):
    case = Case("gap_busy", 1005, "one-cycle valid gaps while every tile is busy, adaptation on")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    gaps = [
        (96, "middle", False),
        (40, "after_start", False),
        (60, "last", True),
        (24, "start", False),
        (96, "middle", True),
        (30, "after_start", True),
        (40, "earliest", True),
    ]
    case.stimulus = lines_from_channel(channel, gap_pattern(params, gaps, 1500))
    case.commits = [preload(OFF_KERNEL, 1, 5, params.block_len // 2)]
    return case


def stream_words(params, complete, dropped):
    """Shortest stream whose first complete blocks decide and whose next dropped blocks start."""
    words = 1
    while True:
        done = sum(1 for i in range(complete + dropped + 1) if params.end_word(i) < words)
        started = sum(1 for i in range(complete + dropped + 1) if params.start_word(i) < words)
        if done == complete and started - done == dropped:
            return words
        assert done <= complete, f"no stream completes {complete} blocks and drops {dropped}"
        words += 1


def resend_stop(params):
    case = Case("resend_stop", 1010, "stops while cached level sets are resent, commits in a gap and at a boundary")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    complete = 100
    streams = [
        (stream_words(params, complete, 2), 1),
        (stream_words(params, 0, 1), 1),
        (stream_words(params, 0, 2), 1),
        (stream_words(params, 1, 1), STOPPED_GAP),
        (RESEND_LAST_WORDS, 0),
    ]
    valids = []
    for words, gap in streams:
        valids += [1] * words + [0] * gap
    case.stimulus = lines_from_channel(channel, valids)

    # The first stream's commit is still held at the gap, where the next commit drops it.
    gap_line = sum(w + g for w, g in streams[:3]) + streams[3][0]
    last_start = gap_line + STOPPED_GAP
    last_first_number = complete + 1
    line = last_start + 100
    number_at_line = last_first_number + next(i for i in range(10 ** 6) if params.start_word(i) >= line - last_start)
    case.commits = [
        preload(OFF_KERNEL, 1, 5, params.block_len // 2),
        Commit(1, 100, Bundle(adapt_en=1, mu=4, position=3, preload=1, boundary=last_first_number + 5,
                              kernel=RANGE_KERNEL)),
        Commit(2, gap_line + 2, Bundle(adapt_en=1, mu=3, position=7, preload=1, kernel=TRUE_KERNEL)),
        Commit(1, line, Bundle(adapt_en=1, mu=6, position=params.block_len - 1, preload=1,
                               boundary=number_at_line + 82, kernel=RESEND_KERNEL)),
    ]
    return case


def resend_gap(params):
    case = Case("resend_gap", 1012,
                "resends after a commit while stopped, the second resend 1 to 6 cycles after a first send")
    channel = Channel(CHANNEL, SIGMA, case.seed)

    # Each restart resends block d alone, then d+1 as a first send that releases an
    # update, both dropped, and sends d again g cycles later. The first stream
    # queues the tuples that the restarts' first sends release.
    streams = [(stream_words(params, GAP_FIRST_BLOCKS, 1), STOPPED_GAP)]
    commits = [preload(RESEND_KERNEL, 1, 5, params.block_len // 2)]
    for number, gap in enumerate(GAP_RESTARTS):
        line = sum(w + g for w, g in streams) - STOPPED_GAP + 2
        position = params.block_len // 3 + number
        commits.append(Commit(2, line, Bundle(adapt_en=1, mu=0, position=position)))
        streams.append((stream_words(params, 0, 2), gap))
        last = gap == GAP_RESTARTS[-1]
        streams.append((stream_words(params, GAP_RESTART_BLOCKS, 1), 0 if last else STOPPED_GAP))
    valids = []
    for words, gap in streams:
        valids += [1] * words + [0] * gap
    case.stimulus = lines_from_channel(channel, valids)
    case.commits = commits
    return case


def range_ends(params):
    case = Case("range_ends", 1006, "levels at +63.75 and -64.25, h1 at +2047 with a positive update")
    position = params.block_len // 2
    forced = {16 + position - 2 + k: RANGE_TRANSITION >> (2 - k) & 1 for k in range(3)}
    channel = Channel(RANGE_KERNEL, RANGE_SIGMA, case.seed, forced=forced)
    case.stimulus = lines_from_channel(channel, [1] * 800)

    # the tuple sample of block 0 sits on the top rail
    word, lane = divmod(16 + position, LANES)
    samples = list(case.stimulus[word][1])
    samples[lane] = SAMPLE_MAX
    case.stimulus[word] = (1, tuple(samples))
    case.commits = [preload(RANGE_KERNEL, 1, 6, position)]
    return case


def short(params):
    case = Case("short", 1007, "short stream for the reset and APB runs, adaptation on")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    case.stimulus = lines_from_channel(channel, [1] * 320)
    case.commits = [preload(TRUE_KERNEL, 1, 6, 40)]
    return case


def reset_first(params):
    case = Case("reset_first", 1011, "short stream in the reset configuration, for the first cycle after a core reset")
    channel = Channel(CHANNEL, SIGMA, case.seed)
    case.stimulus = lines_from_channel(channel, [1] * 40)
    return case


def with_block_starts(lines, starts):
    """Raise smp_first at each line of starts, which maps a line to (lane, levels, position, tag).

    The level bus holds the last block start's values.
    """
    bus = ((0,) * 8, 0, 0)
    for n, line in enumerate(lines):
        if n in starts:
            line.first = 1
            line.lane, *values = starts[n]
            bus = tuple(values)
        line.levels, line.position, line.tag = bus
    return lines


def tile_min_spacing(params):
    case = Case("tile_min_spacing", 1008,
                "tile only, blocks at the shortest spacing, level set and p new every block")
    rng = random.Random(case.seed)
    spacing = TILES * params.block_len // LANES
    blocks = min(24, 2400 // spacing)
    lanes = [0, 8, 16, 16, 0, 0, 8, 8, 16] + [rng.choice((0, 8, 16)) for _ in range(blocks - 9)]
    positions = [2, params.block_len - 1] + [rng.randint(2, params.block_len - 1) for _ in range(blocks - 2)]
    lead = 3
    last_first = lead + spacing * (blocks - 1)
    total = last_first + 4
    valids = [1] * total
    channel = Channel(CHANNEL, SIGMA, case.seed)
    stimulus = lines_from_channel(channel, valids)

    lines = [TileLine(valid=v, samples=s) for v, s in stimulus]
    starts = {}
    for k in range(blocks):
        if k % 2:
            levels = tuple(rng.randint(-128, 127) for _ in range(8))
        else:
            kernel = tuple(max(-2048, min(2047, h + rng.randint(-300, 300))) for h in TRUE_KERNEL)
            levels = level_set(kernel)
        starts[lead + spacing * k] = (lanes[k], levels, positions[k], rng.randrange(32))

    case.tile_lines = with_block_starts(lines, starts)
    return case


def tile_ties(params):
    case = Case("tile_ties", 1009,
                "tile only, a block of two tying paths after one that leans to a path, then near-tie noise")
    lead = 3
    spacing = TILES * params.block_len // LANES
    total = lead + spacing * (TIE_BLOCKS - 1) + params.block_samples // LANES + 4
    rng = random.Random(case.seed)

    # zero samples for the first two blocks, small noise after them
    lines = []
    for n in range(total):
        if n < lead + 2 * spacing:
            samples = (0,) * LANES
        else:
            samples = tuple(rng.randint(-NOISE_SAMPLE_SPAN, NOISE_SAMPLE_SPAN) for _ in range(LANES))
        lines.append(TileLine(valid=1, samples=samples))

    starts = {}
    for k in range(TIE_BLOCKS):
        if k == 0:
            levels, lane = LEAN_LEVELS, 0
        elif k == 1:
            levels, lane = TIE_LEVELS, 0
        else:
            levels = tuple(rng.randint(-NOISE_LEVEL_SPAN, NOISE_LEVEL_SPAN) for _ in range(8))
            lane = rng.choice((0, 8, 16))
        starts[lead + spacing * k] = (lane, levels, rng.randint(2, params.block_len - 1), rng.randrange(32))

    case.tile_lines = with_block_starts(lines, starts)
    return case


def build_cases(params):
    return [
        workload(params),
        adapt(params, "adapt_p2", 1002, 2, 5),
        adapt(params, "adapt_pmax", 1003, params.block_len - 1, 4),
        pos_change(params),
        gap_busy(params),
        range_ends(params),
        short(params),
        resend_stop(params),
        resend_gap(params),
        reset_first(params),
        tile_min_spacing(params),
        tile_ties(params),
    ]


def check_workload(case, params):
    first, last = longest_full_run(case.top.expect)
    assert last - first + 1 >= 1000, "workload needs 1000 cycles of full output"


def check_adapt(case, params):
    assert case.top.updates, f"{case.name}: no kernel update"
    moved = sum(abs(a - b) for a, b in zip(case.top.kernel, OFF_KERNEL))
    assert moved > 100, f"{case.name}: kernel moved only {moved}"


def check_pos_change(case, params):
    positions = {b.position for b in case.top.blocks}
    assert positions == {min(100, params.block_len - 1), 4}, positions
    running = case.commits[1].bundle
    assert case.top.applied[-1] == (running.boundary - 1, running)
    assert not case.top.late


def check_gap_busy(case, params):
    streams = case.top.streams
    assert len(streams) >= 8
    tile_zero = [b for b in case.top.blocks if b.tile == 0]
    assert sum(1 for b in tile_zero if not b.complete) >= 2, "fewer than two dropped tile-0 blocks"
    assert any(not b.first_send for b in case.top.blocks), "no resent level set"
    starts = [b.line for b in case.top.blocks]
    assert min(b - a for a, b in zip(starts, starts[1:])) == 2
    firsts = [b.line for b in tile_zero]
    assert min(b - a for a, b in zip(firsts, firsts[1:])) == 3


def check_resend_stop(case, params):
    blocks = case.top.blocks
    by_stream = [[b for b in blocks if b.stream == s] for s in range(len(case.top.streams))]
    assert len(by_stream) == 5
    assert [b.complete for b in by_stream[0]][-3:] == [True, False, False]
    oldest = by_stream[0][-2].number
    for stream, complete in ((1, [False]), (2, [False, False]), (3, [True, False])):
        assert [b.complete for b in by_stream[stream]] == complete, stream
        assert [b.number for b in by_stream[stream]] == list(range(oldest, oldest + len(complete)))
        assert not any(b.first_send for b in by_stream[stream])
        for block in by_stream[stream]:
            first = next(b for b in by_stream[0] if b.number == block.number)
            assert block.levels == first.levels and block.position == first.position

    # the commit in the gap replaces the cached set of the first resend and drops the held bundle
    resent = by_stream[4][0]
    dropped_bundle = case.commits[1].bundle
    between = case.commits[2].bundle
    assert all(bundle != dropped_bundle for _, bundle in case.top.applied)
    assert by_stream[4][-1].number > dropped_bundle.boundary
    assert resent.number == oldest + 1 and not resent.first_send
    assert resent.levels == level_set(between.kernel) and resent.position == between.position
    cached = next(b for b in by_stream[0] if b.number == resent.number)
    assert cached.levels != resent.levels

    # the running preload meets the update released at its boundary's start
    running = case.commits[3].bundle
    applied_at, bundle = case.top.applied[-1]
    assert bundle == running and applied_at == running.boundary - 1
    start_line = next(b.line for b in blocks if b.number == applied_at)
    met = [u for u in case.top.updates if u.line == start_line]
    assert len(met) == 1, "no update released where the preload is applied"
    stepped = tuple(max(-2048, min(2047, h + d)) for h, d in zip(running.kernel, met[0].step))
    assert level_set(stepped) != level_set(running.kernel), "the update would not show after the preload"
    after = next(b for b in blocks if b.number == running.boundary)
    assert after.levels == level_set(running.kernel) and after.position == running.position
    assert not case.top.late


def check_resend_gap(case, params):
    blocks = case.top.blocks
    by_stream = [[b for b in blocks if b.stream == s] for s in range(len(case.top.streams))]
    assert len(by_stream) == 1 + 2 * len(GAP_RESTARTS)
    for restart, gap in enumerate(GAP_RESTARTS):
        short, long = by_stream[1 + 2 * restart], by_stream[2 + 2 * restart]
        resent, first = short
        assert not resent.first_send and first.first_send and first.number == resent.number + 1
        assert not resent.complete and not first.complete
        assert case.top.streams[2 + 2 * restart].start - first.line == gap + 1

        # the second resend keeps the set of the first, which the update released at d+1 has left behind
        again = long[0]
        assert again.number == resent.number and again.complete
        assert again.levels == resent.levels and again.position == resent.position
        assert any(u.line == first.line for u in case.top.updates), "no update released at d+1"
        after = next(b for b in long if b.number == first.number + 1)
        assert after.first_send and after.levels != resent.levels, "the update leaves the levels unchanged"
        assert sum(1 for b in long if b.complete) == GAP_RESTART_BLOCKS


def check_reset_first(case, params):
    assert not case.commits
    assert sum(1 for b in case.top.blocks if b.complete) >= 2


def check_range_ends(case, params):
    sums = [kernel_sum(RANGE_KERNEL, tr) for tr in range(8)]
    assert 2040 in sums and -2056 in sums
    first_sets = case.top.level_sets[:23]
    assert all(levels == level_set(RANGE_KERNEL) for levels in first_sets)
    top_term = (1 << (TERM_BITS - 1)) - 1
    hits = [h for u in case.top.updates for h in u.saturated_terms() if h[1] == top_term and h[2] > top_term]
    assert hits, "no positive update of a term at +2047"


def check_tile(case, params):
    complete = [b for b in case.tile_blocks if b.complete]
    assert len(complete) >= 16
    assert all(b.result.crossings for b in complete), "a block whose metrics stay below 512"
    spacings = {b.first_line - a.first_line for a, b in zip(case.tile_blocks, case.tile_blocks[1:])}
    assert spacings == {TILES * params.block_len // LANES}, spacings


def check_tile_ties(case, params):
    blocks = case.tile_blocks
    assert all(b.complete for b in blocks)
    lean, tie = blocks[0].result, blocks[1].result
    assert max(lean.llrs) < 0, "the leaning block has an LLR of zero or above"
    assert set(tie.llrs) == {0}, "the tying block has an LLR other than zero"
    near = sum(1 for b in blocks[2:] for llr in b.result.llrs if abs(llr) <= 2)
    assert near >= len(blocks[2:]) * params.block_len // 2, f"only {near} LLRs within 2 of zero"


CHECKS = {
    "workload": check_workload,
    "adapt_p2": check_adapt,
    "adapt_pmax": check_adapt,
    "pos_change": check_pos_change,
    "gap_busy": check_gap_busy,
    "range_ends": check_range_ends,
    "resend_stop": check_resend_stop,
    "resend_gap": check_resend_gap,
    "reset_first": check_reset_first,
    "tile_min_spacing": check_tile,
    "tile_ties": check_tile_ties,
}

TILE_VIEWS = ("workload", "gap_busy")


def generate(name, block_len):
    params = Params(block_len)
    case = next(c for c in build_cases(params) if c.name == name)
    case.run(params)
    if name in TILE_VIEWS:
        case.use_tile_view(0)
    check = CHECKS.get(name)
    if check:
        check(case, params)
    return case


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_readme(cases, params, folder):
    rows = []
    for case in cases:
        streams = len(find_streams([v for v, _ in case.stimulus])) if case.stimulus else 0
        rows.append((f"``{case.name}``", len(case.stimulus), streams, len(case.tile_lines or []),
                     case.seed, case.summary))
    table = rst_table(("case", "lines", "streams", "tile lines", "seed", "contents"), rows)
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases_readme.rst")) as handle:
        template = string.Template(handle.read())
    text = template.substitute(
        block_len=params.block_len,
        latency=params.latency,
        tile_lat=params.tile_lat,
        case_table=table,
        true_kernel=str(TRUE_KERNEL),
        off_kernel=str(OFF_KERNEL),
        range_kernel=str(RANGE_KERNEL),
        range_sigma=RANGE_SIGMA,
        sigma=SIGMA,
    )
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--block-len", type=int, default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    block_len = args.block_len
    if block_len is None:
        block_len = block_len_from_package(os.path.join(ROOT, "rtl", "mlse_pkg.sv"))
    if block_len is None:
        block_len = Params().block_len
        print(f"rtl/mlse_pkg.sv not found, BLOCK_LEN {block_len}")
    params = Params(block_len)

    names = [c.name for c in build_cases(params)]
    if args.only:
        names = [n for n in names if n in args.only]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        cases = list(pool.map(generate, names, [block_len] * len(names)))
    for case in cases:
        case.write(params, args.out)
        print(f"{case.name:18s} {len(case.stimulus):5d} lines  {len(case.tile_lines or []):5d} tile lines")
    if not args.only:
        write_readme(cases, params, args.out)


if __name__ == "__main__":
    main()
