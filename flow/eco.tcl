# ------------------------------------------------------------------
# eco.tcl  timing ECO on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
load_constraints

set block [ord::get_db_block]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Routed parasitics at each corner's RC, as sign-off extracts them
read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)
report_stage $::env(ECO_STAGE)_before

# Edits of an ECO, if one is given, else repair on the extracted wires
global_route -start_incremental
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
    source $::env(ECO_SCRIPT)
} else {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    # Timing repair can leave a strong rebuffer on a long net across the
    # lanes, so slew and capacitance are repaired once more, last
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/$::env(ECO_STAGE)_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
save_stage $::env(ECO_STAGE)
