# ------------------------------------------------------------------
# power.tcl  netlist and power of a stage at typical
# ------------------------------------------------------------------

# Typical corner alone, as the sign-off power figure is taken
set lib_files(typ) [list $::env(CELL_LIB_TYP) $::env(SRAM_LIB_TYP)]
set ::env(FLOW_CORNERS) typ
source [file join [file dirname [info script]] setup.tcl]

set stage_input $::env(STAGE_INPUT)
set out_dir     $::env(POWER_DIR)
set name        [file rootname [file tail $stage_input]]
file mkdir $out_dir
load_design $stage_input

# ------------------------------------------------------------------
# Netlist for the workload simulation
# ------------------------------------------------------------------
if {$::env(POWER_STEP) eq "netlist"} {
    write_verilog $out_dir/$name.v
    exit
}

# ------------------------------------------------------------------
# Parasitics and activity
# ------------------------------------------------------------------
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
load_constraints
if {$::env(POWER_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(POWER_PARASITICS)
}
read_saif -scope $::env(SAIF_SCOPE) $out_dir/$name.saif

# ------------------------------------------------------------------
# Power per instance, in watts
# ------------------------------------------------------------------
set table [open $out_dir/$name.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
}
close $table

report_power > $out_dir/$name.rpt
puts "power of $name written to $out_dir"
