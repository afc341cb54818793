#!/usr/bin/env python3
"""Clock network power of the top and of one tile, from sign-off's per-instance power."""

import argparse
import csv
import re
import sys

CLASSES = [
    ("trunk repeaters clock_* (not pads)", lambda name, cell: name.startswith("clock_") and "_pad_" not in name),
    ("trunk pads clock_*_pad_*", lambda name, cell: name.startswith("clock_") and "_pad_" in name),
    ("tree buffers clkbuf_*", lambda name, cell: name.startswith("clkbuf_")),
    ("clock gates ICG*", lambda name, cell: cell.startswith("ICG")),
]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print(f"FAIL clock_power: {text}")
    sys.exit(1)


def read(path, level):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(["instance", "cell"] + COLUMNS) - set(rows[0]):
        fail(f"{path} has no instance table with {', '.join(COLUMNS)}")
    sums = {label: [0, [0.0] * 4] for label, _ in CLASSES}
    total = 0.0
    for row in rows:
        try:
            values = [float(row[column]) for column in COLUMNS]
        except (TypeError, ValueError):
            fail(f"unparsed line for {row.get('instance')} in {path}")
        total += values[3]
        for label, test in CLASSES:
            if test(row["instance"], row["cell"]):
                sums[label][0] += 1
                sums[label][1] = [a + b for a, b in zip(sums[label][1], values)]
                break
    if sum(count for count, _ in sums.values()) == 0:
        fail(f"no clock cells in {path}")
    return sums, total, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--block-total-mw", type=float, required=True)
    parser.add_argument("--tiles", type=int, default=16)
    args = parser.parse_args()

    top, top_total, top_rows = read(f"{args.build}/signoff/mlse_top/power/instances.tsv", "top")
    tile, tile_total, tile_rows = read(f"{args.build}/signoff/mlse_tile/power/instances.tsv", "tile")
    block = top_total + args.tiles * tile_total
    if abs(block * 1e3 - args.block_total_mw) > 0.05 * args.block_total_mw:
        fail(f"top {top_total * 1e3:.2f} mW and {args.tiles} tiles of {tile_total * 1e3:.2f} mW make "
             f"{block * 1e3:.1f} mW, not the block's {args.block_total_mw} mW")

    print("level\tclass\tcells\tinternal_mW\tswitching_mW\tleakage_mW\ttotal_mW")
    sums = {}
    for level, table in (("top", top), ("tile", tile)):
        cells = 0
        values = [0.0] * 4
        for label, (count, power) in table.items():
            print("\t".join([level, label, str(count)] + [f"{value * 1e3:.3f}" for value in power]))
            cells += count
            values = [a + b for a, b in zip(values, power)]
        print("\t".join([level, "clock network", str(cells)] + [f"{value * 1e3:.3f}" for value in values]))
        sums[level] = values[3]
    print(f"top's own cells\t{top_total * 1e3:.2f} mW ({top_rows} instances)")
    print(f"one tile\t{tile_total * 1e3:.2f} mW ({tile_rows} instances)")
    print(f"block\t{block * 1e3:.1f} mW (top and {args.tiles} tiles)")
    clocks = sums["top"] + args.tiles * sums["tile"]
    print(f"clock networks\t{clocks * 1e3:.2f} mW, {100 * clocks / block:.1f}% of the block "
          f"(top {sums['top'] * 1e3:.2f}, {args.tiles} tiles {args.tiles * sums['tile'] * 1e3:.2f})")
    print("PASS clock_power")


if __name__ == "__main__":
    main()
