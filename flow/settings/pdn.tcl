# ------------------------------------------------------------------
# pdn.tcl  power grid widths and pitches
# ------------------------------------------------------------------

set rail_width        0.44
set ring_width        5.0
set ring_spacing      2.0
set ring_offset       2.0
set metal5_width      2.4
set metal5_pitch      38.0
set top1_width        3.2
set top1_pitch        75.0
set top1_offset       20.0
