# ------------------------------------------------------------------
# place.tcl  global placement, repair and legal placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(STAGE_INPUT)
load_constraints

set step $::env(PLACE_STEP)

# ------------------------------------------------------------------
# Global placement, which the scan stitch orders by
# ------------------------------------------------------------------
# The placement weights nets by timing but adds no cells, since its buffers
# would join no region and stand outside the fences, far from their nets.
if {$step eq "initial"} {
    run_hook pre_place
    global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven \
        -density $place_density -pad_left $place_pad -pad_right $place_pad
    save_stage 3_1_place_scan
}

# ------------------------------------------------------------------
# Placement with the chains and the scan_en tree in
# ------------------------------------------------------------------
if {$step eq "global"} {
    run_hook pre_place
    global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -routability_driven \
        -density $place_density -pad_left $place_pad -pad_right $place_pad
    estimate_parasitics -placement
    report_stage 3_3_global
    set check_grid_only 1
    source $flow_dir/checks.tcl
    save_stage 3_3_global
}

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------
if {$step eq "detail"} {
    # The fences end with global placement, so that repair and tree cells,
    # which join no group, stand next to their nets
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }

    # A buffer at every port, so that no port meets logic directly (the
    # tready inputs feed skid buffers, scan_in the scan multiplexers)
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    report_stage 3_4_place
    set check_grid_only 0
    source $flow_dir/checks.tcl
    save_stage 3_4_place
}
