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
set ::clock_tree_built [expr {[llength [get_cells -quiet clock_root]] > 0}]
load_constraints
if {$::env(POWER_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(POWER_PARASITICS)
}
read_saif -scope $::env(SAIF_SCOPE) $out_dir/$name.saif

# ------------------------------------------------------------------
# Power per instance, in watts, and annotated pins
# ------------------------------------------------------------------
# A pin counts when its cell has a Liberty model and a net reaches it. One
# that the SAIF left out takes propagated activity, which is no measurement.
set table [open $out_dir/$name.tsv w]
set missing [open $out_dir/${name}_unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated
        } else {
            puts $missing [get_full_name $pin]
        }
    }
}
close $table
close $missing

set coverage [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
set verdict [expr {$coverage >= 95.0 ? "PASS" : "FAIL"}]
puts [format "%s  saif_coverage  %d of %d pins annotated, %.2f%% (at least 95%%)" $verdict $annotated $pins $coverage]
if {$verdict eq "FAIL"} {
    exit 1
}

report_power > $out_dir/$name.rpt
puts "power of $name written to $out_dir"
