# ==== rovuma_bse_whole_run.toml  Power over the whole workload run ==========
# Run on its own with --only power, for comparison with releases 1.0 and 1.1,
# whose power figures cover the whole run; the main configuration takes power
# in the operating-point window. It reads the 144 MHz part, as those
# releases ran.
include = ["signoff/rovuma_bse.limits.toml", "signoff/rovuma_bse_base.toml"]
name    = "rovuma_bse-whole-run"
design  = "design.json"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc  = ["constraints/func_144.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
