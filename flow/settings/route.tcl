# ------------------------------------------------------------------
# route.tcl  routing capacity by layer, antenna diodes
# ------------------------------------------------------------------

set layer_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode     sg13g2_antennanp
set antenna_margin    30
set antenna_rounds    3
