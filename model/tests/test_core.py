import pytest

from mlse.channel import Channel
from mlse.core import Bundle, Commit, Core, collect, run_top
from mlse.kernel import level_set, lms_update
from mlse.params import LANES, TILES, Params
from mlse.tile import TileOutput

from gen_cases import CHANNEL, OFF_KERNEL, TRUE_KERNEL, generate

PARAMS = Params(128)
FULL = (1 << LANES) - 1


def stimulus(valids, seed=21):
    channel = Channel(CHANNEL, 4.5, seed)
    samples = channel.extend(LANES * len(valids))
    return [(v, tuple(samples[LANES * n:LANES * (n + 1)])) for n, v in enumerate(valids)]


def preload(kernel=TRUE_KERNEL, adapt_en=0, mu=8, position=64):
    return Commit(0, 0, Bundle(adapt_en=adapt_en, mu=mu, position=position, preload=1, kernel=kernel))


# stop and restart

def test_stop_after_word_100():
    result = run_top(PARAMS, stimulus([1] * 101 + [0] + [1] * 120), [preload()])
    first = [b for b in result.blocks if b.stream == 0]
    assert [b.number for b in first if b.complete] == list(range(18))
    assert [b.number for b in first if not b.complete] == [18]
    restart = [b for b in result.blocks if b.stream == 1][0]
    assert restart.number == 18 and restart.tile == 2 and restart.line == 102
    assert not restart.first_send

    # block 18's words stay empty, block 17's last word is full
    assert result.expect[95].llr_own == FULL
    for n in range(96, 102):
        assert result.expect[n].llr_own == 0 and result.expect[n].llrs == [0] * LANES
    assert result.expect[102].llr_own == FULL


@pytest.mark.parametrize("stop", range(92, 110))
def test_restart_takes_the_oldest_dropped_number(stop):
    result = run_top(PARAMS, stimulus([1] * stop + [0] + [1] * 40), [])
    first = [b for b in result.blocks if b.stream == 0]
    dropped = [b.number for b in first if not b.complete]
    assert 1 <= len(dropped) <= 2
    assert result.streams[1].first_number == dropped[0]

    # the tile of every block finished its previous complete block's capture long before
    spacing = TILES * PARAMS.block_len // LANES
    for block in result.blocks:
        earlier = [b for b in result.blocks if b.tile == block.tile and b.complete and b.line < block.line]
        if earlier:
            assert block.line - earlier[-1].line >= spacing


def test_resent_blocks_keep_their_level_sets():
    case = generate("gap_busy", 128)
    firsts = {b.number: b for b in case.top.blocks if b.first_send}
    moved = 0
    for block in case.top.blocks:
        if block.first_send:
            continue
        original = firsts[block.number]
        assert (block.levels, block.position) == (original.levels, original.position)
        moved += any(original.line < u.line <= block.line for u in case.top.updates)
    assert moved


def test_partial_last_word_is_valid():
    # block 10, the first dropped one, starts at lane 8
    result = run_top(PARAMS, stimulus([1] * 56), [preload()])
    owned = [out.llr_own for out in result.expect]
    partial = [n for n, own in enumerate(owned) if own not in (0, FULL)]
    assert partial
    n = partial[0]
    assert result.expect[n].llr_valid == 1
    for lane in range(LANES):
        if not owned[n] >> lane & 1:
            assert result.expect[n].llrs[lane] == 0
    assert all(own == 0 for own in owned[n + 1:])


# release rule

def test_level_sets_follow_the_release_rule():
    """Block B's levels come from the preload and the tuples of complete blocks up to B-24."""
    case = generate("adapt_p2", 128)
    mu = 5
    complete = {b.number: b for b in case.top.blocks if b.complete}
    kernel = OFF_KERNEL
    applied = -1
    checked = 0
    for block in case.top.blocks:
        while applied < block.number - 24:
            applied += 1
            if applied in complete:
                result = complete[applied].result
                kernel, _ = lms_update(kernel, result.tuple_sample, result.tuple_transition, mu)
        assert block.levels == level_set(kernel)
        checked += 1
    assert checked > 200
    assert case.top.kernel != OFF_KERNEL


def test_frozen_adaptation_changes_nothing():
    case = generate("workload", 128)
    assert case.top.kernel == TRUE_KERNEL
    assert not case.top.updates
    assert all(b.levels == level_set(TRUE_KERNEL) for b in case.top.blocks)


# bundles

def started_core(kernel, count, adapt_en=1, mu=0):
    core = Core(PARAMS)
    core.commit_stopped(Bundle(adapt_en=adapt_en, mu=mu, position=10, preload=1, kernel=kernel))
    for number in range(count):
        core.block_start(number, 10 * number)
    return core


def test_reset_state():
    core = Core(PARAMS)
    assert core.kernel == (0,) * 7 and core.adapt_en == 0 and core.mu == 8 and core.position == 64
    assert core.highest == -1 and core.held is None


def test_preload_wins_over_an_update_at_one_boundary():
    core = started_core(OFF_KERNEL, 29)
    core.enqueue(6, 60, 20, 5)
    core.hold(Bundle(adapt_en=1, mu=0, position=7, preload=1, boundary=30, kernel=TRUE_KERNEL))
    levels, position, first = core.block_start(29, 290)
    assert first and levels == level_set(OFF_KERNEL) and position == 10
    assert len(core.updates) == 1
    assert core.kernel == TRUE_KERNEL
    assert not core.late
    levels, position, _ = core.block_start(30, 300)
    assert levels == level_set(TRUE_KERNEL) and position == 7


def test_bundle_waits_for_its_boundary():
    core = started_core(OFF_KERNEL, 10, adapt_en=0)
    core.hold(Bundle(adapt_en=0, position=99, boundary=13))
    assert core.block_start(10, 100)[1] == 10
    assert core.block_start(11, 110)[1] == 10
    assert core.block_start(12, 120)[1] == 10
    assert core.block_start(13, 130)[1] == 99
    assert not core.late


def test_late_bundle_sets_late():
    core = started_core(OFF_KERNEL, 30, adapt_en=0)
    core.hold(Bundle(adapt_en=0, position=50, boundary=20))
    assert core.block_start(30, 300)[1] == 10
    assert core.late
    assert core.block_start(31, 310)[1] == 50


def test_bundle_while_stopped_drops_cached_sets():
    core = started_core(OFF_KERNEL, 20, adapt_en=0)
    core.commit_stopped(Bundle(adapt_en=0, position=33, preload=1, kernel=TRUE_KERNEL))
    levels, position, first = core.block_start(19, 400)
    assert not first
    assert levels == level_set(TRUE_KERNEL) and position == 33


def test_resend_after_a_stopped_bundle_keeps_its_first_set():
    core = started_core(OFF_KERNEL, 40)
    core.commit_stopped(Bundle(adapt_en=1, mu=0, position=33))
    sent = core.block_start(39, 1000)
    assert sent == (level_set(OFF_KERNEL), 33, False)

    # the first send of 40 releases tuple 17 and moves the kernel
    core.enqueue(17, 170, 40, 5)
    assert core.block_start(40, 1008)[2]
    assert level_set(core.kernel) != level_set(OFF_KERNEL)
    assert core.block_start(39, 1010) == sent


def test_resend_without_a_dropped_set_is_refused():
    core = started_core(OFF_KERNEL, 40)
    core.commit_stopped(Bundle(adapt_en=1, mu=0, position=33))
    with pytest.raises(AssertionError):
        core.block_start(37, 1000)


def test_bundle_while_stopped_drops_a_held_bundle():
    core = started_core(OFF_KERNEL, 20, adapt_en=0)
    core.hold(Bundle(adapt_en=0, position=50, preload=1, boundary=25, kernel=TRUE_KERNEL))
    core.commit_stopped(Bundle(adapt_en=0, position=33))
    for number in range(19, 30):
        levels, position, _ = core.block_start(number, 10 * number)
        assert levels == level_set(OFF_KERNEL) and position == 33
    assert [when for when, _ in core.applied][-1] == "stopped"


def test_commit_between_streams_reaches_the_resent_block():
    lines = stimulus([1] * 101 + [0] * 700 + [1] * 60)
    between = Commit(2, 110, Bundle(adapt_en=0, position=9, preload=1, kernel=OFF_KERNEL))
    result = run_top(PARAMS, lines, [preload(), between])
    restart = [b for b in result.blocks if b.stream == 1]
    assert not restart[0].first_send
    assert all(b.levels == level_set(OFF_KERNEL) and b.position == 9 for b in restart)
    assert result.applied[-1] == ("stopped", between.bundle)


@pytest.mark.parametrize("line", [100, 250])
def test_commit_between_streams_needs_its_gap(line):
    lines = stimulus([1] * 101 + [0] * 700 + [1] * 60)
    between = Commit(2, line, Bundle(position=9))
    with pytest.raises(AssertionError):
        run_top(PARAMS, lines, [between])


def test_resend_outside_the_cache_fails():
    core = started_core(OFF_KERNEL, 20, adapt_en=0)
    core.block_start(18, 300)
    with pytest.raises(AssertionError):
        core.block_start(17, 310)


def test_early_release_fails():
    core = started_core(OFF_KERNEL, 23)
    core.enqueue(0, 200, 3, 1)
    with pytest.raises(AssertionError):
        core.block_start(23, 250)


def test_tag_collision_fails():
    core = Core(PARAMS)
    core.enqueue(0, 0, 3, 1)
    with pytest.raises(AssertionError):
        core.enqueue(32, 170, 3, 1)


def test_running_commit_too_close_fails():
    lines = stimulus([1] * 200)
    close = Commit(1, 50, Bundle(position=5, boundary=20))
    with pytest.raises(AssertionError):
        run_top(PARAMS, lines, [close])


def test_or_tree_refuses_two_owners():
    first = TileOutput(llr_own=0b11, llrs=[1, 2] + [0] * 22)
    second = TileOutput(llr_own=0b10, llrs=[0, 5] + [0] * 22)
    assert collect([[first], [TileOutput()]], 1)[0].llr_own == 0b11
    with pytest.raises(AssertionError):
        collect([[first], [second]], 1)
