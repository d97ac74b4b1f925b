#!/usr/bin/env python3
import sys

import klayout.db

source, target, old_name, new_name = sys.argv[1:5]
layout = klayout.db.Layout()
layout.read(source)
cell = layout.cell(old_name)
if cell is None:
    sys.exit(f"rename_gds_cell: no cell {old_name} in {source}")
layout.rename_cell(cell.cell_index(), new_name)
layout.write(target)
print(f"rename_gds_cell: {old_name} renamed {new_name} in {target}")
