"""Deliberate test bug: a copy of a GDS with one 2 x 2 um rectangle added to
the top cell on Metal4 drawing (50/0), where no Metal4 lies, for the mask
comparison to report. Runs in KLayout's Python."""
import sys

import klayout.db as db

SIDE = 2.0
METAL4 = (50, 0)

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.layer(*METAL4)
side = round(SIDE / layout.dbu)
die = top.bbox()

# first free place along the die's south edge, 1 um inside it
rectangle = None
for x in range(die.left + side, die.right - 2 * side, side):
    box = db.Box(x, die.bottom + side // 2, x + side, die.bottom + side // 2 + side)
    if db.Region(db.RecursiveShapeIterator(layout, top, layer, box, False)).is_empty():
        rectangle = box
        break
if rectangle is None:
    raise SystemExit("no free Metal4 place along the south edge")

top.shapes(layer).insert(rectangle)
layout.write(target)
print(f"added Metal4 rectangle {rectangle.to_dtype(layout.dbu)} to {top.name} in {target}")
