"""Hex words of the test cases read by the testbenches with $readmemh."""

import os

from .fixed import to_field
from .params import LANES

SAMPLE_BITS = 7
LLR_BITS = 6
LEVEL_BITS = 8


def pack(fields):
    """Concatenate (value, width) pairs, the first one in the highest bits."""
    word = 0
    for value, width in fields:
        word = word << width | to_field(value, width)
    return word


def unpack(word, widths):
    """Split a word into unsigned fields, the first width in the highest bits."""
    values = []
    for width in reversed(widths):
        values.append(word & ((1 << width) - 1))
        word >>= width
    return list(reversed(values))


def lanes_word(values, bits):
    return pack([(v, bits) for v in reversed(values)])


def hex_line(word, bits):
    digits = -(-bits // 4)
    assert 0 <= word < 1 << (4 * digits)
    return f"{word:0{digits}x}"


STIM_BITS = 3 + 1 + LANES * SAMPLE_BITS
EXPECT_BITS = 3 + 1 + LANES * LLR_BITS
TILE_STIM_BITS = 3 + 1 + LANES * SAMPLE_BITS + 1 + 2 + 8 * LEVEL_BITS + 8 + 5
TILE_EXPECT_BITS = 3 + 1 + LANES + LANES * LLR_BITS + 1 + 5 + SAMPLE_BITS + 3
COMMIT_BITS = 11 * 32


def stim_word(valid, samples):
    return pack([(0, 3), (valid, 1), (lanes_word(samples, SAMPLE_BITS), LANES * SAMPLE_BITS)])


def expect_word(output):
    return pack([(0, 3), (output.llr_valid, 1), (lanes_word(output.llrs, LLR_BITS), LANES * LLR_BITS)])


def tile_stim_word(line):
    return pack([
        (0, 3),
        (line.valid, 1),
        (lanes_word(line.samples, SAMPLE_BITS), LANES * SAMPLE_BITS),
        (line.first, 1),
        (line.lane // 8, 2),
        (lanes_word(line.levels, LEVEL_BITS), 8 * LEVEL_BITS),
        (line.position, 8),
        (line.tag, 5),
    ])


def tile_expect_word(output):
    return pack([
        (0, 3),
        (output.llr_valid, 1),
        (output.llr_own, LANES),
        (lanes_word(output.llrs, LLR_BITS), LANES * LLR_BITS),
        (output.adp_valid, 1),
        (output.adp_tag, 5),
        (output.adp_sample, SAMPLE_BITS),
        (output.adp_transition, 3),
    ])


def commit_word(commit):
    bundle = commit.bundle
    fields = [(commit.when, 32), (commit.line, 32), (bundle.ctrl, 32), (bundle.boundary, 32)]
    fields += [(word, 32) for word in bundle.kernel_words]
    return pack(fields)


def write_words(path, words, bits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(hex_line(word, bits) + "\n")


def write_case(folder, header, files):
    """header is the list of case.hex words, files maps a name to (words, bits)."""
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex"):
            os.remove(os.path.join(folder, name))
    write_words(os.path.join(folder, "case.hex"), header, 32)
    for name, (words, bits) in files.items():
        write_words(os.path.join(folder, name), words, bits)
