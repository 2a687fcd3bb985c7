# ------------------------------------------------------------------
# place.tcl  placement density and repair margins
# ------------------------------------------------------------------

set place_density     0.55
set place_pad         0
set setup_margin      0.1
set hold_margin       0.1
# Repair on global routes: once routed and extracted, the worst slew read
# 1.48 times and the worst capacitance 1.39 times the global-route
# estimate (run R2), so both are repaired well inside their limits here
set slew_margin       40
set cap_margin        20

# Repair on the routed database, whose parasitics are those of sign-off:
# the margins cover the wires that a round adds, timed on their global
# routes until the next round extracts them, and the 13 ps by which the
# two timers differed on setup (run C1)
set eco_slew_margin   10
set eco_cap_margin    10
set eco_setup_margin  0.15
set eco_hold_margin   0.05
