#!/usr/bin/env python3
"""Shape added on a base layer"""

import sys

import klayout.db as db

source, target, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"mask_base_layer: FAIL {source} has no cell {top_name}")

# Place a 1 um square of Active in the die's lower left corner, where no cell lies
active = layout.layer(11, 0)
corner = top.bbox()
square = db.Box(corner.left, corner.bottom, corner.left + int(1 / layout.dbu), corner.bottom + int(1 / layout.dbu))
present = db.Region(db.RecursiveShapeIterator(layout, top, active, square, False)) & db.Region(square)
if not present.is_empty():
    sys.exit(f"mask_base_layer: FAIL Active already lies in {square} of {source}")
top.shapes(active).insert(square)
layout.write(target)
print(f"mask_base_layer: Active 11/0 square at {square} added in {target}")
