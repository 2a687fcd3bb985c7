# ==== rovuma_bse.toml  Sign-off of the 144 MHz part ========================
include = ["signoff/rovuma_bse.limits.toml", "signoff/rovuma_bse_base.toml"]
design  = "design.json"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func_144.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# IHP's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

# Power and IR drop at the operating point: the ten steps of the workload
# run at the 720-cycle period, with their host traffic
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# Release 1.2: at least 5% below release 1.1's 81.73 mW in the power window
# (run Q2, the release 1.1 layout with this bench)
[[goal]]
figure = "power_mw"
max = 77.6
