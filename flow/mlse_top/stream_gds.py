"""GDS of the routed top with the cells' and the tile's layouts."""

import os
import sys

import klayout.db as db

def_file, tile_gds, out = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL", "R")),
    os.path.abspath(os.path.join(os.path.dirname(tile_gds), "mlse_tile.lef")),
]
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    os.path.abspath(tile_gds),
]
# Cells and the tile take their drawn layout, never their LEF shapes. The
# reader resolves relative paths from the DEF's folder, so all are absolute.
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
# top_cell() raises where the DEF gives more than one top cell.
top = layout.top_cell()
if top is None:
    sys.exit(f"stream_gds: no top cell in {def_file}")

empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"stream_gds: no layout for {', '.join(empty)}")
tile = layout.cell("mlse_tile")
if tile is None or tile.bbox().empty():
    sys.exit("stream_gds: the tile's GDS was not merged")

layout.write(out)
print(f"stream_gds: wrote {out}, {layout.cells()} cells, tile {tile.bbox().width() * layout.dbu:.3f} x "
      f"{tile.bbox().height() * layout.dbu:.3f} um")
