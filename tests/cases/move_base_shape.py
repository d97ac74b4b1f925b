#!/usr/bin/env python3
import sys

import klayout.db

GRID_STEP_UM = 0.005

source, target = sys.argv[1:3]
layer, datatype = (int(number) for number in (sys.argv[3] if len(sys.argv) > 3 else "1/0").split("/"))
layout = klayout.db.Layout()
layout.read(source)
top = layout.top_cell()
layer_index = layout.find_layer(layer, datatype)
if layer_index is None:
    sys.exit(f"move_base_shape: no layer {layer}/{datatype} in {source}")

# FIRST SINGLE INSTANCE WITH A SHAPE ON THE LAYER
chosen = None
for instance in top.each_inst():
    child = instance.cell
    if instance.cell_inst.size() == 1 and not child.shapes(layer_index).is_empty():
        chosen = instance
        break
if chosen is None:
    sys.exit(f"move_base_shape: no instance in {top.name} has its own shape on {layer}/{datatype}")

# Give the chosen instance a copy of its cell, so that only this placement changes and
# the flat shape count stays the same.
original = chosen.cell
copy = layout.cell(layout.add_cell(f"{original.name}_MOVED"))
copy.copy_shapes(original)
copy.copy_instances(original)
chosen.cell_index = copy.cell_index()

# MOVE ONE SHAPE
shape = next(iter(copy.shapes(layer_index).each()))
before = str(shape)
step = round(GRID_STEP_UM / layout.dbu)
shape.transform(klayout.db.Trans(step, 0))
layout.write(target)
print(f"move_base_shape: in {top.name}, instance of {original.name} at {chosen.trans}: "
      f"{layer}/{datatype} shape {before} moved by {GRID_STEP_UM} um in x to {shape}, written to {target}")
