# ------------------------------------------------------------------
# eco_mask_cell_moved.py  deliberate test fault: one standard cell moved
# ------------------------------------------------------------------
import sys

import pya

source = globals().get("gds", "")
target = globals().get("out") or source
site = 480

layout = pya.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    sys.exit(f"cannot read {source}: {error}")
top = layout.top_cell()

# Lowest and then westmost buffer of the core, one placement site east
buffers = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_buf_")]
if not buffers:
    sys.exit(f"no buffer in the top cell of {source}")
instance = min(buffers, key=lambda candidate: (candidate.trans.disp.y, candidate.trans.disp.x))
old = instance.trans
instance.transform(pya.Trans(pya.Vector(site, 0)))

layout.write(target)
name = instance.property(1) or "(no name)"
print(f"moved {instance.cell.name} {name} from {old} by {site * layout.dbu:.3f} um east into {target}")
