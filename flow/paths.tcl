# ------------------------------------------------------------------
# paths.tcl  worst setup and hold paths of a placed or routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built [expr {[info exists ::env(SPEF_NAME)] || [info exists ::env(CLOCK_TREE_BUILT)]}]
load_design $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

# A routed block on its extraction; a placed one on placement estimates,
# with ideal clocks until the tree is built
if {[info exists ::env(SPEF_NAME)]} {
    set_propagated_clock [all_clocks]
    read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)
} else {
    if {[info exists ::env(CLOCK_TREE_BUILT)]} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

# Spine between the two SRAM columns, halos included
set die_mid [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
set spine_lx -1e12
set spine_ux 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $die_mid} {
        set spine_lx [expr {max($spine_lx, [$box xMax])}]
    } else {
        set spine_ux [expr {min($spine_ux, [$box xMin])}]
    }
}
set spine_lx [expr {$spine_lx / double($dbu) + $halo_other}]
set spine_ux [expr {$spine_ux / double($dbu) - $halo_other}]

proc region_of {pin_name} {
    global block dbu spine_lx spine_ux
    set inst_name [regsub {/[^/]+$} $pin_name ""]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return port
    }
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    expr {$x < $spine_lx ? "west" : ($x > $spine_ux ? "east" : "spine")}
}

# One row a path: slack, logic and wire delay, stages, fanout, ends
proc summarize {kind corner out} {
    global count
    with_output_to_variable text [list report_checks -path_delay $kind -group_path_count $count \
        -endpoint_path_count 1 -fields {input_pins fanout} -digits 3 -corner $corner]
    set rows {}
    foreach block_text [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
        set lines [split $block_text \n]
        set start [lindex [lindex $lines 0] 0]
        if {![regexp {Endpoint: (\S+)} $block_text -> end]} {
            error "unparsed path ending: [lindex $lines 0]"
        }
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block_text -> slack]} {
            error "no slack for the path from $start"
        }
        set logic 0.0
        set wire 0.0
        set stages 0
        set fanout_max 0
        set first_pin ""
        set last_pin ""
        foreach line $lines {
            if {[string match "*data arrival time*" $line]} break
            if {[regexp {^\s*(\d+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \(} $line -> fanout delay time pin]} {
                if {$first_pin eq ""} {
                    set first_pin $pin
                }
                set last_pin $pin
                if {$fanout ne "" && $fanout > $fanout_max} {
                    set fanout_max $fanout
                }
                set object [get_pins -quiet $pin]
                if {$object ne "" && [get_property $object direction] eq "input"} {
                    set wire [expr {$wire + $delay}]
                } else {
                    set logic [expr {$logic + $delay}]
                    incr stages
                }
            }
        }
        if {$first_pin eq ""} {
            error "no data path lines for the path from $start"
        }
        set from [region_of $first_pin]
        set to   [region_of $last_pin]
        set group "[unit_of $first_pin]>[unit_of $last_pin]"
        set crosses [expr {$from ne $to && "port" ni [list $from $to] ? "yes" : "no"}]
        lappend rows [list $slack $start $end $logic $wire $stages $fanout_max $from $to $crosses $group]
    }
    if {![llength $rows]} {
        error "no $kind paths found at $corner"
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    puts $out [format "\n%s paths at %s, the worst %d endpoints over all path groups" [expr {$kind eq "max" ? "Setup" : "Hold"}] $corner [llength $rows]]
    puts $out [format "%8s %8s %8s %6s %6s %-6s %-6s %-6s %-24s  %s" slack logic wire stages fanout from to spine group "startpoint -> endpoint"]
    foreach row $rows {
        lassign $row slack start end logic wire stages fanout from to crosses group
        puts $out [format "%8.3f %8.3f %8.3f %6d %6d %-6s %-6s %-6s %-24s  %s -> %s" $slack $logic $wire $stages $fanout $from $to $crosses $group $start $end]
    }

    # Endpoints by group of units, worst first
    set groups {}
    foreach row $rows {
        lassign $row slack start end logic wire stages
        set group [lindex $row 10]
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 $slack 0.0 0.0 0]
        }
        lassign [dict get $groups $group] number worst logic_sum wire_sum stage_max
        dict set groups $group [list [incr number] [expr {min($worst, $slack)}] \
            [expr {$logic_sum + $logic}] [expr {$wire_sum + $wire}] [expr {max($stage_max, $stages)}]]
    }
    set summary {}
    dict for {group figures} $groups {
        lappend summary [list $group {*}$figures]
    }
    puts $out [format "\n%-24s %9s %8s %10s %9s %10s" group endpoints worst "mean logic" "mean wire" "max stages"]
    foreach row [lsort -real -index 2 $summary] {
        lassign $row group number worst logic_sum wire_sum stage_max
        puts $out [format "%-24s %9d %8.3f %10.3f %9.3f %10d" $group $number $worst \
            [expr {$logic_sum / $number}] [expr {$wire_sum / $number}] $stage_max]
    }
}

# Unit of a pin: the top module's instance, with SRAMs apart
proc unit_of {pin_name} {
    if {[string match "*memory.macro/*" $pin_name] || [string match "*memory/macro/*" $pin_name]} {
        return sram
    }
    if {[regexp {^(u_[A-Za-z_]+)} $pin_name -> unit]} {
        return $unit
    }
    if {[get_ports -quiet $pin_name] ne ""} {
        return port
    }
    return top
}

# Endpoints by group over a longer list, with how many miss a margin
proc group_summary {corner total margin out} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -group_path_count $total -endpoint_path_count 1 \
                      -sort_by_slack -corner $corner] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set group "[unit_of $start]>[unit_of $end]"
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 $slack 0 $start $end]
        }
        lassign [dict get $groups $group] number worst short worst_start worst_end
        if {$slack < $worst} {
            lassign [list $slack $start $end] worst worst_start worst_end
        }
        if {$slack < $margin} {
            incr short
        }
        dict set groups $group [list [incr number] $worst $short $worst_start $worst_end]
    }
    set rows {}
    dict for {group figures} $groups {
        lappend rows [list $group {*}$figures]
    }
    puts $out [format "\nSetup at %s over the worst %d endpoints of each path group, by group of units" $corner $total]
    puts $out [format "%-24s %9s %8s %9s  %s" group endpoints worst "< $margin" "worst path"]
    foreach row [lsort -real -index 2 $rows] {
        lassign $row group number worst short start end
        puts $out [format "%-24s %9d %8.3f %9d  %s -> %s" $group $number $worst $short $start $end]
    }
}

set out [open $::env(REPORT) w]
puts $out [format "# worst paths of %s, func mode; spine from x = %.1f to %.1f um" [file tail $::env(STAGE_INPUT)] $spine_lx $spine_ux]
summarize max slow $out
if {[info exists ::env(SUMMARY_COUNT)]} {
    group_summary slow $::env(SUMMARY_COUNT) $::env(SUMMARY_MARGIN) $out
}
summarize min fast $out
close $out
