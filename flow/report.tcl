# ------------------------------------------------------------------
# report.tcl  timing of a routed stage on extracted parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
load_constraints
read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)
report_stage $::env(SPEF_NAME)
foreach corner $corners {
    report_clock_latency -corner $corner >> $build_dir/reports/$::env(SPEF_NAME).rpt
}
