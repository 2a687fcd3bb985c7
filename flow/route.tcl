# ------------------------------------------------------------------
# route.tcl  global and detailed routing, Metal2 to TopMetal1
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
load_constraints

set step $::env(ROUTE_STEP)
lassign [split $signal_layers -] bottom_layer top_layer
set route_layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Capacity held back from the crowded lower layers, which the detailed
# router then clears in far less time
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Global route and repair on its parasitics
# ------------------------------------------------------------------
if {$step eq "global"} {
    run_hook pre_global_route
    global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -allow_congestion -verbose
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental

    # Diodes on the global routes, ahead of the detailed route
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage 5_1_global_route
    foreach corner $corners {
        report_clock_latency -corner $corner >> $build_dir/reports/5_1_global_route.rpt
    }
    save_stage 5_1_global_route
}

# ------------------------------------------------------------------
# Detailed route with antenna repair
# ------------------------------------------------------------------
if {$step eq "detail"} {
    global_route -allow_congestion
    run_hook pre_detailed_route
    detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1 {*}$route_layers

    # Diodes where the routed metal still breaks the antenna rule
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        if {![check_antennas -report_file $build_dir/reports/5_2_antennas.rpt]} break
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1 {*}$route_layers
    }
    save_stage 5_2_route
}
