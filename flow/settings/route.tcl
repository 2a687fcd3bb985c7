# ------------------------------------------------------------------
# route.tcl  routing capacity by layer, antenna diodes
# ------------------------------------------------------------------

set layer_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode     sg13g2_antennanp
set antenna_margin    30
set antenna_rounds    3

# Extraction of the routed metal: the kit's rules, which are nominal, and the
# via resistance of the technology LEF. The slow corner takes maximum RC and
# the fast one minimum RC, as the capacitance of the nominal extraction
# times 1.12 and 0.88: the spread that the sign-off command applies to these
# rules (the kit's max and min rule sets for Magic's extraction lie about 15%
# apart in capacitance; resistance is taken as nominal at both corners).
set rc_rules  $::env(RC_RULES)
set rc_spread {slow {rc max scale 1.12} fast {rc min scale 0.88}}
