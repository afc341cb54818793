"""Block parameters of Jackfish-MLSE."""

from dataclasses import dataclass

LANES = 24
OVERLAP = 16
WINDOW = 16
TILES = 16
ADAPT_LAG = 24
TOP_INPUT_STAGES = 3
TOP_OUTPUT_STAGES = 3
BLOCK_NUMBER_BITS = 16
TAG_BITS = 5


@dataclass(frozen=True)
class Params:
    block_len: int = 128

    def __post_init__(self):
        if self.block_len % WINDOW or not 96 <= self.block_len <= 192:
            raise ValueError(f"BLOCK_LEN {self.block_len} is not a multiple of 16 from 96 to 192")

    @property
    def windows(self):
        return self.block_len // WINDOW + 2

    @property
    def block_samples(self):
        return self.block_len + 2 * OVERLAP

    @property
    def tile_lat(self):
        return 8 * self.windows + 16

    @property
    def latency(self):
        return 8 * self.windows + 22

    @property
    def min_block_spacing(self):
        return self.block_len // LANES

    def start_word(self, index):
        return self.block_len * index // LANES

    def start_lane(self, index):
        return self.block_len * index % LANES

    def end_word(self, index):
        return (self.block_len * index + self.block_samples - 1) // LANES

    def output_words(self, lane):
        return -(-(lane + self.block_len) // LANES)
