# ==== rovuma_bse.toml  Sign-off configuration of the engine =================
include = "signoff/rovuma_bse_base.toml"

# IHP's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false


# Release 1.1 power recovery: 10.5% below release 1.0's 72.65 mW on the
# workload at the typical corner
[[goal]]
figure = "power_mw"
max = 65.0
