# ------------------------------------------------------------------
# finish.tcl  fill, final database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
load_constraints

# Fill cells only: decap cells break Metal1 spacing on this kit
filler_placement $fill_cells
global_connect
check_placement -verbose

set final_dir $build_dir/final
file mkdir $final_dir
save_stage 6_1_fill
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells] $final_dir/${design_top}_lvs.v

# ------------------------------------------------------------------
# Spare cells with their clock nets and places
# ------------------------------------------------------------------
source [file join $flow_dir settings spares.tcl]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set listing [open $build_dir/reports/spares.rpt w]
puts $listing [format "%-28s %-18s %9s %9s  %s" cell master x_um y_um clock_net]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    set clock "-"
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set clock [[$pin getNet] getName]
    }
    set box [$inst getBBox]
    puts $listing [format "%-28s %-18s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $clock]
}
close $listing
