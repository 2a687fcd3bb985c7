# ------------------------------------------------------------------
# place.tcl  placement density and repair margins
# ------------------------------------------------------------------

set place_density     0.55
set place_pad         0
set setup_margin      0.1
set hold_margin       0.1
# The sign-off extraction reads about 45% more slew than the flow's own on
# long nets into several lanes (1.11 ns against 0.76 ns), so slew is
# repaired to 60% of the limit
set slew_margin       40
set cap_margin        20
