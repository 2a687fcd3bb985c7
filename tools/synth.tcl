# ------------------------------------------------------------------
# synth.tcl  scan-ready gate netlist of rovuma_bse or rovuma_bse_448
# ------------------------------------------------------------------

# Inputs from tools.mk
set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SYNTH_SDC)
set parameters $::env(SYNTH_PARAMETERS)
set defines    [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}]
set dont_use   $::env(DONT_USE_CELLS)

set_thread_count $::env(THREADS)

# Libraries, standard cells first for the time unit
read_liberty -dont_use $dont_use $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW) $::env(SRAM_LIB_FAST)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF) $::env(SRAM_LEF)

# Register and mapping policy
# Registers keep the names and polarity of the RTL, so that the sign-off RTL
# check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Cells are grouped into their modules after flat optimisation, so that the
# floorplan can find every cell of a lane by its instance path.
set_keep_hierarchy -all -across

# Design
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
foreach define $defines {
    lappend rtl_options -define $define
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files
link_design $top
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $sdc_file

# Always-enabled clock gates stay too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Build
synthesize -effort medium

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$top.v
