# ==== rovuma_bse_extra.toml  The kit's extra DRC rules on the same layout ====
# Run on its own with --only drc; the main configuration leaves these rules
# out, as the sign-off command allows above 10,000 cells. The rules do not
# depend on the part, so it reads the 160 MHz part's limits.
include = ["signoff/rovuma_bse_160.limits.toml", "signoff/rovuma_bse_base.toml"]
name    = "rovuma_bse-extra"
design  = "design_160.json"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc  = ["constraints/func_160.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
