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
