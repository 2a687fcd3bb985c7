# ------------------------------------------------------------------
# paths.tcl  worst setup and hold paths of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_corner_parasitics $::env(SPEF_DIR) $::env(SPEF_NAME)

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
        set crosses [expr {$from ne $to && "port" ni [list $from $to] ? "yes" : "no"}]
        lappend rows [list $slack $start $end $logic $wire $stages $fanout_max $from $to $crosses]
    }
    if {![llength $rows]} {
        error "no $kind paths found at $corner"
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    puts $out [format "\n%s paths at %s, the worst %d endpoints over all path groups" [expr {$kind eq "max" ? "Setup" : "Hold"}] $corner [llength $rows]]
    puts $out [format "%8s %8s %8s %6s %6s %-6s %-6s %-6s  %s" slack logic wire stages fanout from to spine "startpoint -> endpoint"]
    foreach row $rows {
        lassign $row slack start end logic wire stages fanout from to crosses
        puts $out [format "%8.3f %8.3f %8.3f %6d %6d %-6s %-6s %-6s  %s -> %s" $slack $logic $wire $stages $fanout $from $to $crosses $start $end]
    }
}

set out [open $::env(REPORT) w]
puts $out [format "# worst paths of %s, func mode; spine from x = %.1f to %.1f um" [file tail $::env(STAGE_INPUT)] $spine_lx $spine_ux]
summarize max slow $out
summarize min fast $out
close $out
