"""Top level of Jackfish-MLSE at word level: framing, adaptation loop and configuration."""

from dataclasses import dataclass, field

from .fixed import to_field
from .kernel import TERMS, TERM_BITS, check_kernel, level_set, lms_update
from .params import ADAPT_LAG, BLOCK_NUMBER_BITS, LANES, TAG_BITS, TILES
from .tile import Decoder, TileLine, TileOutput, simulate_tile

RESET_MU = 8
RESET_POSITION = 64
NUMBER_MODULUS = 1 << BLOCK_NUMBER_BITS
# A running-stream commit names a boundary at least this many blocks ahead,
# to leave the APB writes and the crossing ample time before it.
COMMIT_LEAD_BLOCKS = 80
# A commit between streams starts its APB writes at least this many lines
# before the next stream, to let the handshake end inside the gap.
STOPPED_COMMIT_LINES = 600
# Tuple j reaches the queue about TILE_LAT + 6 cycles after block j starts.
TUPLE_TRAVEL_EXTRA = 6


def serial_at_most(a, b):
    """a <= b for 16-bit block numbers, compared by their modular difference."""
    return (b - a) % NUMBER_MODULUS < NUMBER_MODULUS // 2


@dataclass(frozen=True)
class Bundle:
    adapt_en: int = 0
    mu: int = RESET_MU
    position: int = RESET_POSITION
    preload: int = 0
    boundary: int = 0
    kernel: tuple = (0,) * TERMS

    def __post_init__(self):
        assert self.adapt_en in (0, 1) and self.preload in (0, 1)
        assert 0 <= self.mu <= 15
        assert 0 <= self.boundary < NUMBER_MODULUS
        check_kernel(self.kernel)

    @property
    def ctrl(self):
        return self.adapt_en | self.mu << 4 | self.position << 8 | self.preload << 16

    @property
    def kernel_words(self):
        return tuple(to_field(h, TERM_BITS) for h in self.kernel)


@dataclass(frozen=True)
class Commit:
    """when 0: before the stimulus; when 1: in traffic from line; when 2: in a gap from line."""

    when: int
    line: int
    bundle: Bundle


@dataclass
class BlockStart:
    number: int
    line: int
    stream: int
    index: int
    lane: int
    levels: tuple
    position: int
    first_send: bool
    complete: bool
    result: object = None

    @property
    def tile(self):
        return self.number % TILES

    @property
    def tag(self):
        return self.number % (1 << TAG_BITS)


@dataclass
class Stream:
    start: int
    words: int
    first_number: int = 0


@dataclass
class TopResult:
    params: object
    expect: list
    tile_views: list
    tile_outputs: list
    blocks: list
    streams: list
    kernel: tuple
    updates: list
    level_sets: list
    late: bool
    applied: list = field(default_factory=list)


def find_streams(valids):
    streams = []
    previous = 0
    for n, valid in enumerate(valids):
        if valid and not previous:
            streams.append(Stream(n, 0))
        if valid:
            streams[-1].words += 1
        previous = valid
    return streams


class Core:
    """Configuration, kernel, block counter and tuple queue of mlse_top."""

    def __init__(self, params):
        self.params = params
        self.kernel = (0,) * TERMS
        self.adapt_en = 0
        self.mu = RESET_MU
        self.position = RESET_POSITION
        self.next_number = 0
        self.highest = -1
        self.cache = {}
        self.dropped_sets = set()
        self.queue = {}
        self.held = None
        self.late = False
        self.updates = []
        self.applied = []

    def apply(self, bundle, when):
        self.adapt_en = bundle.adapt_en
        self.mu = bundle.mu
        self.position = bundle.position
        if bundle.preload:
            self.kernel = bundle.kernel
        self.applied.append((when, bundle))

    def commit_stopped(self, bundle):
        self.apply(bundle, "stopped")
        self.dropped_sets |= set(self.cache)
        self.cache = {}
        self.held = None

    def hold(self, bundle):
        self.held = bundle

    def block_start(self, number, line):
        """Level set, release and held bundle of one block start, as (levels, position, first_send)."""
        first_send = number > self.highest

        # level set and position
        # A set dropped by a bundle applied while stopped is made again from the
        # live kernel at the number's next send, and kept for later resends.
        if first_send or number not in self.cache:
            assert first_send or number in self.dropped_sets, f"block {number} sent again but not cached"
            self.dropped_sets.discard(number)
            sent = (level_set(self.kernel), self.position)
            self.cache[number] = sent
            for old in [n for n in self.cache if n < number - 1]:
                del self.cache[old]
        else:
            sent = self.cache[number]

        # release
        if first_send:
            self.highest = number
            self.release(number - ADAPT_LAG + 1, line)

        # held bundle
        # We apply it at any block start, resends included, once its boundary is at
        # most B+1, and call it late when the boundary block was already sent. Only
        # the next first send is defined for a late bundle.
        if self.held is not None and serial_at_most(self.held.boundary, (number + 1) % NUMBER_MODULUS):
            if serial_at_most(self.held.boundary, self.highest % NUMBER_MODULUS):
                self.late = True
            self.apply(self.held, number)
            self.held = None
        return sent[0], sent[1], first_send

    def enqueue(self, number, line, sample, transition):
        tag = number % (1 << TAG_BITS)
        for queued in self.queue:
            assert queued % (1 << TAG_BITS) != tag, f"tuple {number} meets tuple {queued} at tag {tag}"
        self.queue[number] = (line, sample, transition)

    def release(self, number, line):
        if number not in self.queue:
            return
        start_line, sample, transition = self.queue.pop(number)
        assert line - start_line >= self.params.tile_lat + TUPLE_TRAVEL_EXTRA, (
            f"tuple {number} released at line {line} before it can be queued")
        if not self.adapt_en:
            return
        self.kernel, record = lms_update(self.kernel, sample, transition, self.mu)
        record.number = number
        record.line = line
        self.updates.append(record)


def tile_views(params, stimulus, blocks):
    """Each tile's input lines; the level bus holds the last block start's values."""
    views = [[] for _ in range(TILES)]
    starts = {block.line: block for block in blocks}
    bus = ((0,) * 8, 0, 0)
    for n, (valid, samples) in enumerate(stimulus):
        block = starts.get(n)
        if block is not None:
            bus = (block.levels, block.position, block.tag)
        for tile in range(TILES):
            first = block is not None and block.tile == tile
            views[tile].append(TileLine(
                valid=valid,
                samples=samples,
                first=int(first),
                lane=block.lane if first else 0,
                levels=bus[0],
                position=bus[1],
                tag=bus[2],
            ))
    return views


def collect(outputs_per_tile, lines):
    """The collector's OR tree, one entry per stimulus line."""
    words = []
    for n in range(lines):
        own = 0
        llrs = [0] * LANES
        for outputs in outputs_per_tile:
            out = outputs[n]
            assert not own & out.llr_own, f"two tiles drive one lane at line {n}"
            own |= out.llr_own
            for lane in range(LANES):
                if out.llr_own >> lane & 1:
                    llrs[lane] = out.llrs[lane]
        words.append(TileOutput(llr_own=own, llrs=llrs))
    return words


def expected_by_bits(params, streams, blocks, lines):
    """Output words built straight from the rule that word n carries bits 24n to 24n+23."""
    words = [TileOutput() for _ in range(lines)]
    for block in blocks:
        if not block.complete:
            continue
        stream = streams[block.stream]
        for j, llr in enumerate(block.result.llrs):
            bit = params.block_len * block.index + j
            word, lane = divmod(bit, LANES)
            out = words[stream.start + word]
            out.llr_own |= 1 << lane
            out.llrs[lane] = llr
    return words


def run_top(params, stimulus, commits):
    """Run a case from a core reset.

    stimulus is a list of (valid, samples) per line and commits a list of Commit.
    """
    core = Core(params)
    decoder = Decoder(params)
    valids = [valid for valid, _ in stimulus]
    streams = find_streams(valids)

    # commits before the stimulus
    for commit in commits:
        if commit.when == 0:
            core.commit_stopped(commit.bundle)

    # A running commit is held from its line on. The bundle really arrives a few
    # hundred cycles later, which changes nothing while the boundary is far ahead.
    running = sorted((c for c in commits if c.when == 1), key=lambda c: c.line)
    for commit in running:
        assert commit.line < len(stimulus) and valids[commit.line], "a running commit needs a running stream"
    between = sorted((c for c in commits if c.when == 2), key=lambda c: c.line)
    for commit in between:
        following = [s.start for s in streams if s.start > commit.line]
        assert following and not any(valids[commit.line:following[0]]), "a commit between streams needs a gap"
        assert following[0] - commit.line >= STOPPED_COMMIT_LINES, "the gap ends before the commit can"

    # block starts in order
    blocks = []
    level_sets = []
    for number_stream, stream in enumerate(streams):
        while between and between[0].line < stream.start:
            core.commit_stopped(between.pop(0).bundle)
        stream.first_number = core.next_number
        samples = [y for n in range(stream.start, stream.start + stream.words) for y in stimulus[n][1]]
        index = 0
        first_dropped = None
        while params.start_word(index) < stream.words:
            line = stream.start + params.start_word(index)
            number = stream.first_number + index
            # Block numbers are kept unbounded, so the cases must stay below the 16-bit wrap.
            assert number < NUMBER_MODULUS, "cases stay below the 16-bit wrap of block numbers"
            while running and running[0].line <= line:
                commit = running.pop(0)
                assert commit.bundle.boundary - number >= COMMIT_LEAD_BLOCKS, (
                    "a running commit's boundary must lie far enough ahead")
                core.hold(commit.bundle)

            levels, position, first_send = core.block_start(number, line)
            level_sets.append(levels)
            complete = params.end_word(index) < stream.words
            block = BlockStart(number, line, number_stream, index, params.start_lane(index),
                               levels, position, first_send, complete)
            if complete:
                offset = params.block_len * index
                block.result = decoder(samples[offset:offset + params.block_samples], levels, position)
                core.enqueue(number, line, block.result.tuple_sample, block.result.tuple_transition)
            elif first_dropped is None:
                first_dropped = number
            blocks.append(block)
            index += 1
        assert first_dropped is not None
        dropped = sum(1 for b in blocks if b.stream == number_stream and not b.complete)
        assert 1 <= dropped <= 2, dropped
        core.next_number = first_dropped

    # tile views and OR tree
    views = tile_views(params, stimulus, blocks)
    outputs = []
    for tile, view in enumerate(views):
        tile_outputs, tile_blocks = simulate_tile(view, params, decoder)
        own_blocks = [b for b in blocks if b.tile == tile]
        assert [b.complete for b in tile_blocks] == [b.complete for b in own_blocks]
        outputs.append(tile_outputs)
    expect = collect(outputs, len(stimulus))
    by_bits = expected_by_bits(params, streams, blocks, len(stimulus))
    for n, (a, b) in enumerate(zip(expect, by_bits)):
        assert a.llr_own == b.llr_own and a.llrs == b.llrs, f"tile view and bit rule disagree at line {n}"

    return TopResult(
        params=params,
        expect=expect,
        tile_views=views,
        tile_outputs=outputs,
        blocks=blocks,
        streams=streams,
        kernel=core.kernel,
        updates=core.updates,
        level_sets=level_sets,
        late=core.late,
        applied=core.applied,
    )
