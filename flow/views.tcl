# ------------------------------------------------------------------
# views.tcl  hand-off views of the final block, one per session
# ------------------------------------------------------------------

set view $::env(VIEW)

# A timing view loads its own corner alone, so that the fast view never
# carries the slow corner's delays.
if {$view in {lib_slow lib_fast}} {
    set ::env(FLOW_CORNERS) [string range $view 4 end]
}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

set view_dir $build_dir/views
file mkdir $view_dir

# Text of an SDC with the files that it sources from its own folder read in
proc sdc_text {sdc} {
    set in [open $sdc]
    set lines {}
    foreach line [split [read $in] \n] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend lines [sdc_text [file join [file dirname $sdc] $name]]
        } else {
            lappend lines $line
        }
    }
    close $in
    join $lines \n
}

# Constraints without the driving cells of the slow library
proc read_port_constraints {sdc mode} {
    global view_dir
    set out [open $view_dir/$mode.boundary.sdc w]
    foreach line [split [sdc_text $sdc] \n] {
        if {![string match *set_driving_cell* $line]} {
            puts $out $line
        }
    }
    close $out
    read_sdc $view_dir/$mode.boundary.sdc
    set_propagated_clock [all_clocks]
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    }
    lib_slow -
    lib_fast {
        set corner [lindex $corners 0]
        read_port_constraints $::env(FUNC_SDC) func
        read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)
        write_timing_model -corner $corner $view_dir/${design_top}_$corner.lib
    }
    netlist {
        set physical_only {}
        foreach master [concat $fill_cells $antenna_diode] {
            lappend physical_only $master
        }
        write_verilog -remove_cells $physical_only $view_dir/$design_top.v
        write_verilog -include_pwr_gnd $view_dir/${design_top}_physical.v
    }
    sdc_func_144 -
    sdc_func_160 {
        set part [string range $view 9 end]
        read_sdc [file join [file dirname $::env(FUNC_SDC)] func_$part.sdc]
        set_propagated_clock [all_clocks]
        write_sdc $view_dir/${design_top}_func_$part.sdc
    }
    sdc_shift {
        read_sdc $::env(SHIFT_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $view_dir/${design_top}_shift.sdc
    }
}

set done [open $view_dir/$view.done w]
puts $done $view
close $done
