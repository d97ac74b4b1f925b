import os
import pya

# LAYER MAP
technology = pya.Technology()
technology.load(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(technology.base_path(), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
lefdef.read_lef_with_def = False

# The cells and the SRAM are taken from their own GDS, not drawn from their LEF outlines.
lefdef.macro_resolution_mode = 2

# DESIGN
# A hardened block's GDS brings cells that an earlier file has given, and their first layout is kept,
# so that no shape is drawn twice.
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in os.environ["CELL_GDS"].split():
    layout.read(path, cell_options)

# Every cell the DEF places must now have a layout of its own.
top = layout.cell(os.environ["TOP"])
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

# Only the design's own cell tree goes out.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
# No time stamps, so that the same DEF always gives the same file, and a level's sign-off run
# still judges its GDS after a rebuild.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(os.environ["GDS"], save)
print("wrote", os.environ["GDS"], "cells", output.cells())
