# ------------------------------------------------------------------
# setup.tcl  libraries, design and constraints for each stage
# ------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# ------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach file $lib_files($corner) {
        read_liberty -corner $corner $file
    }
}

# ------------------------------------------------------------------
# Design: the netlist for the floorplan, the last database after it
# ------------------------------------------------------------------
proc load_design {input} {
    global tech_lef cell_lef sram_lef design_top
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $sram_lef
        read_verilog $input
        link_design $design_top
    }
}

# The platform's RC script gives every via a tenth of the resistance that
# the technology LEF states and the sign-off extraction uses. Estimates on
# global routes take the LEF's values again.
proc restore_cut_resistance {} {
    global tech_lef
    set in [open $tech_lef]
    set text [regsub -all -line {#.*$} [read $in] ""]
    close $in
    set tech [ord::get_db_tech]
    foreach {all name body} [regexp -all -inline -line -- {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $text] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        if {[regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            $layer setResistance $ohms
        }
    }
}

proc load_constraints {} {
    global flow_sdc platform_dir dont_use_cells signal_layers clock_layers
    read_sdc $flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    restore_cut_resistance
    set_dont_use $dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
}

# ------------------------------------------------------------------
# Parasitics of the routed metal at each corner
# ------------------------------------------------------------------
# Extracted outside the layout tool by flow/extract.tcl; the slow corner
# reads maximum RC and the fast corner minimum RC
proc read_corner_parasitics {dir name} {
    global corners rc_spread
    foreach corner $corners {
        read_spef -corner $corner $dir/${name}_rc[dict get $rc_spread $corner rc].spef
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Stage hooks of the tool in use, if any
proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        source $::env(HOOK_DIR)/$name.tcl
    }
}

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------
proc report_stage {name} {
    global build_dir corners
    set report $build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out "stage $name"
    foreach corner $corners {
        puts $out [format "%-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $out
    foreach corner $corners {
        report_check_types -max_slew -max_capacitance -max_count 1 -corner $corner -digits 3 >> $report
    }
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 20 -format end -corner slow >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -corner slow >> $report
    report_checks -path_delay min -group_path_count 20 -format end -corner fast >> $report
}
