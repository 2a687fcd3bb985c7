# ==== rovuma_bse.toml  Sign-off configuration of the engine =================
include = "signoff/rovuma_bse_base.toml"

# IHP's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

