#!/usr/bin/env python3
import sys

import klayout.db as db

# one wire or via shape of the top cell goes
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if shapes:
        print(f"handoff_gds_shape_removed: {shapes[0]} on {layout.get_info(index)} removed")
        top.shapes(index).erase(shapes[0])
        layout.write(target)
        sys.exit(0)
sys.exit("handoff_gds_shape_removed: no shape in the top cell")
