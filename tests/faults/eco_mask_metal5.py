# ------------------------------------------------------------------
# eco_mask_metal5.py  deliberate test fault: one added Metal5 shape
# ------------------------------------------------------------------
import sys

import pya

source = globals().get("gds", "")
target = globals().get("out") or source
size = 2000

layout = pya.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    sys.exit(f"cannot read {source}: {error}")
top = layout.top_cell()
metal5 = layout.layer(67, 0)

# A 2 um square where the block has no Metal5 within 1 um, searched west
# from the centre of the outline, so that the mask is sure to change
outline = top.bbox()
centre = outline.center()
box = None
for step in range(0, outline.width() // 2 - size, 5000):
    candidate = pya.Box(centre.x - step, centre.y, centre.x - step + size, centre.y + size)
    if pya.RecursiveShapeIterator(layout, top, metal5, candidate.enlarged(1000, 1000), True).at_end():
        box = candidate
        break
if box is None:
    sys.exit(f"no free place for a Metal5 square in {source}")
top.shapes(metal5).insert(box)

layout.write(target)
print(f"added Metal5 {box.to_dtype(layout.dbu)} into {target}")
