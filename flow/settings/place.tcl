# ------------------------------------------------------------------
# place.tcl  placement density and repair margins
# ------------------------------------------------------------------

set place_density     0.55
set place_pad         0
set setup_margin      0.1
set hold_margin       0.1
set slew_margin       20
set cap_margin        20
