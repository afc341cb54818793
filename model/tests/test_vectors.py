import filecmp
import os
import subprocess
import sys

import pytest

from mlse import vectors
from mlse.core import Bundle, Commit
from mlse.tile import TileLine, TileOutput

import gen_cases

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")


def test_tile_stim_fields():
    samples = tuple(((3 * k) % 128) - 64 for k in range(24))
    levels = (-128, 127, -1, 0, 1, 64, -64, 5)
    line = TileLine(valid=1, samples=samples, first=1, lane=16, levels=levels, position=127, tag=29)
    widths = [3, 1] + [7] * 24 + [1, 2] + [8] * 8 + [8, 5]
    fields = vectors.unpack(vectors.tile_stim_word(line), widths)
    assert fields[:2] == [0, 1]
    assert fields[2:26] == [s & 0x7F for s in reversed(samples)]
    assert fields[26:28] == [1, 2]
    assert fields[28:36] == [v & 0xFF for v in reversed(levels)]
    assert fields[36:] == [127, 29]
    assert sum(widths) == vectors.TILE_STIM_BITS == 252


def test_tile_expect_fields():
    llrs = [((5 * k) % 63) - 31 for k in range(24)]
    out = TileOutput(llr_own=0xFFFF00, llrs=llrs, adp_valid=1, adp_tag=17, adp_sample=-64, adp_transition=6)
    widths = [3, 1, 24] + [6] * 24 + [1, 5, 7, 3]
    fields = vectors.unpack(vectors.tile_expect_word(out), widths)
    assert fields[:3] == [0, 1, 0xFFFF00]
    assert fields[3:27] == [v & 0x3F for v in reversed(llrs)]
    assert fields[27:] == [1, 17, 64, 6]
    assert sum(widths) == vectors.TILE_EXPECT_BITS == 188


def test_top_words_and_commit():
    samples = tuple(range(-12, 12))
    word = vectors.stim_word(1, samples)
    assert word >> 168 == 1
    assert word & 0x7F == (-12) & 0x7F
    out = TileOutput(llr_own=1, llrs=[-31] + [0] * 23)
    word = vectors.expect_word(out)
    assert word == 1 << 144 | 0x21
    commit = Commit(1, 300, Bundle(adapt_en=1, mu=5, position=4, preload=0, boundary=147,
                                   kernel=(-1, 2047, -2048, 0, 0, 0, 0)))
    fields = vectors.unpack(vectors.commit_word(commit), [32] * 11)
    assert fields[:4] == [1, 300, 0x0451, 147]
    assert fields[4:7] == [0xFFF, 0x7FF, 0x800]
    assert vectors.COMMIT_BITS == 352


@pytest.mark.parametrize("bits, digits", [(172, 43), (148, 37), (252, 63), (188, 47), (352, 88), (32, 8)])
def test_hex_line_width(bits, digits):
    assert len(vectors.hex_line(0, bits)) == digits
    assert len(vectors.hex_line((1 << bits) - 1, bits)) == digits


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_names():
    return sorted(n for n in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, n)))


def test_every_case_is_there():
    names = [c.name for c in gen_cases.build_cases(gen_cases.Params(128))]
    assert case_names() == sorted(names)


@pytest.mark.parametrize("name", case_names())
def test_case_header_matches_files(name):
    folder = os.path.join(CASES, name)
    header = read_words(os.path.join(folder, "case.hex"))
    block_len, latency, tile_lat, lines, commits, tile_lines = header[:6]
    windows = block_len // 16 + 2
    assert latency == 8 * windows + 22 and tile_lat == 8 * windows + 16
    if lines:
        assert len(read_words(os.path.join(folder, "stim.hex"))) == lines
        assert len(read_words(os.path.join(folder, "expect.hex"))) == lines
        assert len(read_words(os.path.join(folder, "commits.hex"))) == commits
        assert len(read_words(os.path.join(folder, "kernel.hex"))) == 7
        assert lines <= 8192, "the testbenches hold 8,192 lines"
    if tile_lines:
        assert len(read_words(os.path.join(folder, "tile_stim.hex"))) == tile_lines
        assert len(read_words(os.path.join(folder, "tile_expect.hex"))) == tile_lines


def test_committed_cases_are_current(tmp_path):
    """make vectors must give exactly the committed files."""
    out = tmp_path / "cases"
    subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--out", str(out), "--jobs", "2"],
                   check=True, capture_output=True)
    fresh = sorted(p.relative_to(out).as_posix() for p in out.rglob("*") if p.is_file())
    committed = sorted(os.path.relpath(os.path.join(d, f), CASES).replace(os.sep, "/")
                       for d, _, files in os.walk(CASES) for f in files)
    assert fresh == committed
    for name in fresh:
        assert filecmp.cmp(out / name, os.path.join(CASES, name), shallow=False), name


def test_case_checks_fire_on_the_wrong_case():
    params = gen_cases.Params(128)
    short = gen_cases.generate("short", 128)
    for name in ("workload", "range_ends", "pos_change", "gap_busy", "resend_stop"):
        with pytest.raises(AssertionError):
            gen_cases.CHECKS[name](short, params)
    short.top.kernel = gen_cases.OFF_KERNEL
    with pytest.raises(AssertionError):
        gen_cases.CHECKS["adapt_p2"](short, params)
