# ==== rovuma_bse_eco1.toml  Release 1.4, the metal-only fix of L4 ====
include = "signoff/rovuma_bse_common.toml"
name    = "rovuma_bse-$variant"
design  = "build/eco/source/design.json"

[vars]
variant   = "eco1"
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

# Only metal and via masks may change: cells, fill, taps, pins and outline
# stay as placed in layout L4, and so do the layers that the fix's routes
# leave alone
[frozen]
start  = "build/flow/final/rovuma_bse.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix on the spare cells of layout L4; its routes run on Metal2 to Metal5, and TopMetal1 and TopMetal2 with their vias keep L4's power grid, pins and routes"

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

# The nets that the fix plans to touch (specification, section 15.5)
[[goal]]
figure = "nets_rerouted"
max    = 69

# ---------------------------------------------------------------- faults

# The splice refuses a fix net that the route step left without wires
[[fault]]
name    = "eco_route_dropped"
build   = "tclsh tests/faults/eco_route_dropped.tcl build/eco/2_route.def"
command = "python3 eco/splice.py --connected build/eco/1_connect.def --routed build/eco/2_route.def --nets build/eco/touched_nets.txt --output build/eco/splice_check.def"
needs   = ["build/eco/1_connect.def", "build/eco/2_route.def", "build/eco/touched_nets.txt"]
says    = "has no route"

# The floorplan check follows a chain through the fix's scan data
# multiplexers only while the scan enable drives their select
[[fault]]
name    = "eco_scan_select"
build   = "tclsh tests/faults/eco_scan_select.tcl build/eco/final/rovuma_bse.def"
command = "make check-floorplan-final FINAL_DEF=build/eco/final/rovuma_bse.def CHECK_DIR=build/eco/checks"
needs   = ["build/eco/final/rovuma_bse.def", "build/flow/2_3_pdn.def"]
says    = "chain 5 breaks after"
