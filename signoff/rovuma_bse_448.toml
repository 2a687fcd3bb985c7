# ==== rovuma_bse_448.toml  Sign-off of the seven-lane derivative ==========
include = ["signoff/rovuma_bse_448.limits.toml", "signoff/rovuma_bse_common.toml"]
name    = "rovuma_bse_448"
design  = "design_448.json"

[vars]
synthesis = "build/flow448/synth/rovuma_bse_448.v"
layout    = "build/flow448/final"

[files]
synth = "$synthesis"
def   = "$layout/rovuma_bse_448.def"
gds   = "$layout/rovuma_bse_448.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func_160.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# IHP's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

# Power and IR drop at the operating point, over the same ten steps of the
# workload as the six-lane parts
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# 388 nJ a step scaled by 448 / 384 slots, in a 4.5 us step
[[goal]]
figure = "power_mw"
max = 100.6
