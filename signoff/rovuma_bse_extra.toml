# ==== rovuma_bse_extra.toml  The kit's extra DRC rules on the same layout ====
# Run on its own with --only drc; the main configuration leaves these rules
# out, as the sign-off command allows above 10,000 cells.
include = "signoff/rovuma_bse_base.toml"
name    = "rovuma_bse-extra"

[decks]
extra_rules = true
