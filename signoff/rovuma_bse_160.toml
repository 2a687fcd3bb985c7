# ==== rovuma_bse_160.toml  Sign-off of the 160 MHz part ====================
include = ["signoff/rovuma_bse_160.limits.toml", "signoff/rovuma_bse_base.toml"]
name    = "rovuma_bse_160"
design  = "design_160.json"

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
# workload as the 144 MHz part, at the 720-cycle period of 6.25 ns
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# The 144 MHz part's 77.6 mW at the same energy per step (388 nJ in a
# 4.5 us step)
[[goal]]
figure = "power_mw"
max = 86.2
