# ------------------------------------------------------------------
# timing.tcl  slack of the fix's paths at both corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)

# Endpoints of the fix: the flag, its gate and the three response bits,
# and every path through a new net
set flag     spare_spine_2_flop_0
set gate     spare_spine_2_gate_0
set response [get_cells -quiet {u_decoder.response_data\[3\]$_DFF_P_ u_decoder.response_data\[8\]$_DFF_P_ u_decoder.response_data\[9\]$_DFF_P_}]
if {[llength $response] != 3} {
    error "response registers not found"
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s %-6s %-40s %-40s %8s" corner check from to slack]
proc row {corner kind args} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    # A pin held constant in func (scan data of bits 8 and 9) has no path
    if {[llength $paths] == 0} {
        set pin   [lindex $args end]
        set value [sta::pin_sim_logic_value $pin]
        if {$value ni {0 1}} {
            error "no $kind path at $corner for $args"
        }
        puts $::report [format "%-8s %-6s %-40s %-40s %8s" $corner $kind "constant $value" [get_full_name $pin] -]
        return
    }
    set path  [lindex $paths 0]
    set start [get_full_name [[$path startpoint] pin]]
    set end   [get_full_name [[$path endpoint] pin]]
    puts $::report [format "%-8s %-6s %-40s %-40s %8.3f" $corner $kind $start $end [expr {[$path slack] * 1e9}]]
}

# In shift mode, the flag's chain link on both sides; in func, the fix's
# endpoints. The worst path of the whole block closes each list.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach corner $corners {
    foreach kind {max min} {
        if {$mode eq "shift"} {
            row $corner $kind -to [get_pins $flag/SCD]
            row $corner $kind -from [get_pins $flag/CLK]
        } else {
            row $corner $kind -to [get_pins $flag/D]
            row $corner $kind -to [get_pins $gate/GATE]
            row $corner $kind -from [get_pins $flag/CLK]
            foreach cell $response {
                foreach pin {SCE SCD D} {
                    row $corner $kind -to [get_pins [get_full_name $cell]/$pin]
                }
            }
            row $corner $kind -through [get_nets eco_*]
        }
        row $corner $kind
    }
}
close $report

# Worst paths of the fix in full
if {$mode eq "func"} {
    set detail [open $::env(REPORT).paths w]
    foreach {corner kind} {slow max fast min} {
        foreach to [concat [get_pins $flag/D] [get_pins $gate/GATE] [get_pins -of_objects $response -filter "name == D || name == SCE || name == SCD"]] {
            with_output_to_variable text {
                report_checks -path_delay $kind -corner $corner -to $to -fields {capacitance slew fanout input_pins} -digits 3
            }
            puts $detail $text
        }
    }
    close $detail
}
