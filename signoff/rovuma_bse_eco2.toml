# ==== rovuma_bse_eco2.toml  Release 1.4.1, the five-mask fix of L4 ====
include = "signoff/rovuma_bse_common.toml"
name    = "rovuma_bse-$variant"
design  = "build/eco/source/design.json"

[vars]
variant   = "eco2"
synthesis = "build/eco/synth/rovuma_bse.v"
layout    = "build/eco/final"

# The patched RTL, resynthesized, is the reference of the equivalence check
[files]
synth = "$synthesis"
def   = "$layout/rovuma_bse.def"
gds   = "$layout/rovuma_bse.gds"

# IHP's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# ---------------------------------------------------------------- the fix

# Only the masks of Metal1 to Metal3 with Via1 and Via2 may change: cells,
# fill, taps, pins and outline stay as placed in layout L4, and so does
# every layer from Via3 up
[frozen]
start  = "build/flow/final/rovuma_bse.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix on the spare cells of layout L4 that changes five masks: touched nets keep their L4 wiring, new routes and branches run on Metal2 and Metal3, cuts remove Metal1 to Metal3 and Via1 and Via2 alone, and every layer from Via3 up keeps L4's shapes"

# Release 1.2's power goal: at least 5% below release 1.1's 81.73 mW in
# the power window
[[goal]]
figure = "power_mw"
max    = 77.6

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Every net that the fix touches, whether routed, branched or only cut
# (specification, section 15.6)
[[goal]]
figure = "nets_rerouted"
max    = 70

# ---------------------------------------------------------------- faults

# The splice refuses a fix net that the route step left without wires
[[fault]]
name    = "eco_route_dropped"
build   = "tclsh tests/faults/eco_route_dropped.tcl build/eco/2_route.def"
command = "python3 eco/splice.py --connected build/eco/1_trim.def --routed build/eco/2_route.def --targets build/eco/targets.txt --output build/eco/splice_check.def"
needs   = ["build/eco/1_trim.def", "build/eco/2_route.def", "build/eco/targets.txt"]
says    = "has no route"

# The floorplan check follows a chain through the fix's scan data
# multiplexers only while the scan enable drives their select
[[fault]]
name    = "eco_scan_select"
build   = "tclsh tests/faults/eco_scan_select.tcl build/eco/final/rovuma_bse.def"
command = "make check-floorplan-final FINAL_DEF=build/eco/final/rovuma_bse.def CHECK_DIR=build/eco/checks SCAN_CHAINS=build/eco/scan_chains.txt"
needs   = ["build/eco/final/rovuma_bse.def", "build/flow/2_3_pdn.def", "build/eco/scan_chains.txt"]
says    = "chain 5 breaks after"

# The mask comparison fails a standard cell that the fix's GDS has moved
[[fault]]
name    = "eco_mask_cell_moved"
build   = "klayout -zz -rd gds=build/eco/final/rovuma_bse.gds -r tests/faults/eco_mask_cell_moved.py"
command = "make eco-masks"
needs   = ["build/eco/final/rovuma_bse.gds", "build/flow/final/rovuma_bse.gds"]
says    = "changed below Metal1"

# The mask comparison fails a shape on a mask outside the fix's list
[[fault]]
name    = "eco_mask_metal5"
build   = "klayout -zz -rd gds=build/eco/final/rovuma_bse.gds -r tests/faults/eco_mask_metal5.py"
command = "make eco-masks"
needs   = ["build/eco/final/rovuma_bse.gds", "build/flow/final/rovuma_bse.gds"]
says    = "Metal5 is not in the mask list"

# The floorplan check takes a stitched spare flop that the chain listing
# leaves out for a spare left on a chain
[[fault]]
name    = "eco_spare_unlisted"
build   = "tclsh tests/faults/eco_spare_unlisted.tcl build/eco/scan_chains.txt"
command = "make check-floorplan-final FINAL_DEF=build/eco/final/rovuma_bse.def CHECK_DIR=build/eco/checks SCAN_CHAINS=build/eco/scan_chains.txt"
needs   = ["build/eco/final/rovuma_bse.def", "build/eco/scan_chains.txt", "build/flow/2_3_pdn.def"]
says    = "spare flop spare_spine_2_flop_0 on chain"

# The comparison of the fix's views fails a LEF pin shape that moved
[[fault]]
name    = "eco_lef_pin_moved"
build   = "tclsh tests/faults/lef_pin_shape_moved.tcl build/eco/views/rovuma_bse.lef"
command = "make eco-compare-views"
needs   = ["build/eco/views/rovuma_bse.lef", "build/eco/views/rovuma_bse_slow.lib", "build/eco/views/rovuma_bse_fast.lib", "build/flow/views/rovuma_bse.lef", "build/flow/views/rovuma_bse_slow.lib", "build/flow/views/rovuma_bse_fast.lib"]
says    = "only in the reference"

# The scan DEF writer refuses a chain listing with a gap
[[fault]]
name    = "eco_scan_listing_gap"
build   = "tclsh tests/faults/scan_chain_gap.tcl build/eco/scan_chains.txt"
command = "python3 scripts/scan_def.py --chains build/eco/scan_chains.txt --netlist build/eco/final/rovuma_bse.v --def build/eco/final/rovuma_bse.def --top rovuma_bse --output build/eco/scan_check.def"
needs   = ["build/eco/scan_chains.txt", "build/eco/final/rovuma_bse.v", "build/eco/final/rovuma_bse.def"]
says    = "gap in its positions"
