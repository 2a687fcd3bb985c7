# ==== rovuma_bse_448_extra.toml  The kit's extra DRC rules on the derivative ====
# Run on its own with --only drc; the main configuration leaves these rules
# out, as the sign-off command allows above 10,000 cells.
include = ["signoff/rovuma_bse_448.limits.toml", "signoff/rovuma_bse_common.toml"]
name    = "rovuma_bse_448-extra"
design  = "design_448.json"

[vars]
layout = "build/flow448/final"

[files]
synth = "build/flow448/synth/rovuma_bse_448.v"
def   = "$layout/rovuma_bse_448.def"
gds   = "$layout/rovuma_bse_448.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc  = ["constraints/func_160.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
