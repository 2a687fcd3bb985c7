# ------------------------------------------------------------------
# correlation.tcl  the flow's timing figures of a routed database
# ------------------------------------------------------------------
# PARASITICS corner reads the extraction at each corner's RC (SPEF_DIR,
# SPEF_NAME); nominal extracts in the layout tool with the platform's via
# resistance and times both corners on it, as the flow did before.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set method $::env(PARASITICS)
switch $method {
    corner {
        read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)
    }
    nominal {
        set spef_dir $build_dir/correlation
        file mkdir $spef_dir
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $rc_rules
        write_spef $spef_dir/$design_top.flow_nominal.spef
        read_spef $spef_dir/$design_top.flow_nominal.spef
        file delete $spef_dir/$design_top.flow_nominal.spef
    }
    default {
        error "PARASITICS is $method, neither corner nor nominal"
    }
}

set out [open $::env(REPORT) w]
puts $out "# flow figures of $::env(STAGE_INPUT), parasitics: $method"
proc figure {name value {where ""}} {
    global out
    puts $out [string trim "figure $name $value $where"]
}

# The worst pin of one limit check, from the printed report
proc worst_limit {kind corner} {
    with_output_to_variable text [list report_check_types -$kind -max_count 1 -corner $corner -digits 4]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            return [list $value $limit $pin]
        }
    }
    error "no $kind row in the report at $corner"
}

foreach corner $corners {
    figure setup_wns_$corner [format %.4f [worst_slack -max -corner $corner]]
    figure setup_tns_$corner [format %.4f [total_negative_slack -max -corner $corner]]
    figure hold_wns_$corner  [format %.4f [worst_slack -min -corner $corner]]
    lassign [worst_limit max_slew $corner] value limit pin
    figure slew_ns_$corner $value "limit $limit at $pin"
    lassign [worst_limit max_capacitance $corner] value limit pin
    figure capacitance_pf_$corner $value "limit $limit at $pin"
}

# Mean and latest arrival of the rising clock edge at flop and SRAM clock
# pins. The sign-off command's mean arrival leaves out the derates, so they
# are reset here, after the slack figures.
unset_timing_derate
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master findMTerm A_CLK] ne "NULL"} {
            lappend sinks "[$inst getName]/A_CLK"
        }
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        lappend sinks "[$inst getName]/CLK"
    }
}
foreach corner $corners {
    set sum [dict create]
    set count [dict create]
    set latest [dict create]
    foreach name $sinks {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        foreach line [split $text \n] {
            if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
                dict set sum $clock [expr {[expr {[dict exists $sum $clock] ? [dict get $sum $clock] : 0.0}] + $late}]
                dict incr count $clock
                if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
                    dict set latest $clock $late
                }
            }
        }
    }
    foreach clock [dict keys $count] {
        figure insertion_mean_${clock}_$corner [format %.4f [expr {[dict get $sum $clock] / [dict get $count $clock]}]] \
            "over [dict get $count $clock] sinks"
        figure insertion_max_${clock}_$corner [format %.4f [dict get $latest $clock]]
    }
}
close $out
