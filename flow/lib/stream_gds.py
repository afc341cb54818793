"""GDS of a routed DEF with the kit's cell layouts."""

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology names its LEF relative to the flow's folder, so the list is
# given here in full. Cells take their drawn layout, never their LEF shapes.
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = cells.split()
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"stream_gds: {len(top)} top cells in {def_file}")

# Every cell that the DEF places must have come with drawn shapes.
empty = [cell.name for cell in top[0].each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    raise SystemExit(f"stream_gds: no layout for {', '.join(sorted(set(empty)))}")

layout.write(gds)
print(f"stream_gds: wrote {gds} with {layout.cells()} cells")
