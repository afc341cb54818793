"""The top's GDS holds the tile's layout: every placement of mlse_tile carries
as many shapes as the tile's own GDS, not the abstract's pins and blockages.

python3 views_gds_check.py TOP.gds TILE.gds
"""

import sys

import klayout.db as db

PLACEMENTS = 16


def verdict(result, text):
    print(f"CHECK {result} {text}")
    sys.exit(0 if result == "PASS" else 1)


def shape_counts(layout):
    """Shapes under each cell, its subcells counted once for each placement."""
    counts = {}

    def count(index):
        if index not in counts:
            cell = layout.cell(index)
            total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            for instance in cell.each_inst():
                total += count(instance.cell_index) * instance.size()
            counts[index] = total
        return counts[index]

    for index in range(layout.cells()):
        count(index)
    return counts


if len(sys.argv) != 3:
    sys.exit(__doc__.strip())
top_gds, tile_gds = sys.argv[1:3]

tile_layout = db.Layout()
tile_layout.read(tile_gds)
tile_tops = [cell.name for cell in tile_layout.top_cells()]
if tile_tops != ["mlse_tile"]:
    verdict("FAIL", f"{tile_gds} has {len(tile_tops)} top cells ({', '.join(tile_tops[:4])}), not mlse_tile alone")
tile_shapes = shape_counts(tile_layout)[tile_layout.cell("mlse_tile").cell_index()]
tile_box = tile_layout.cell("mlse_tile").dbbox()

top_layout = db.Layout()
top_layout.read(top_gds)
top_tops = [cell.name for cell in top_layout.top_cells()]
if top_tops != ["mlse_top"]:
    verdict("FAIL", f"{top_gds} has {len(top_tops)} top cells ({', '.join(top_tops[:4])}), not mlse_top alone")
tile = top_layout.cell("mlse_tile")
if tile is None:
    verdict("FAIL", f"{top_gds} has no cell mlse_tile")
merged_shapes = shape_counts(top_layout)[tile.cell_index()]
placements = sum(instance.size() for instance in top_layout.cell("mlse_top").each_inst()
                 if instance.cell_index == tile.cell_index())

text = (f"mlse_tile in {top_gds}: {placements} placements, {merged_shapes} shapes each, "
        f"{tile.dbbox().width():.3f} x {tile.dbbox().height():.3f} um; "
        f"{tile_gds}: {tile_shapes} shapes, {tile_box.width():.3f} x {tile_box.height():.3f} um")
if placements != PLACEMENTS:
    verdict("FAIL", f"{placements} placements, not {PLACEMENTS}: {text}")
if merged_shapes == 0 or merged_shapes != tile_shapes or tile.dbbox() != tile_box:
    verdict("FAIL", f"the merged tile differs from the tile's GDS: {text}")
verdict("PASS", text)
