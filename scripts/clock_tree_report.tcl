# ------------------------------------------------------------------
# clock_tree_report.tcl  clock tree levels, cells and arrivals
# ------------------------------------------------------------------

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs  $name is not set"
        exit 1
    }
    foreach file $::env($name) {
        if {![file readable $file]} {
            puts "FAIL  inputs  $name: cannot read $file"
            exit 1
        }
    }
    return $::env($name)
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs  $name is not set"
        exit 1
    }
    return $::env($name)
}

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------
set corner [setting CORNER]
set report_file [setting REPORT]
file mkdir [file dirname $report_file]

read_db [need STAGE_DB]
foreach library [need LIBERTY] {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [need SPEF]
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    source [need RC_SCRIPT]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Walk each clock from its port
# ------------------------------------------------------------------
# A cell with a GCLK pin is a clock gate, a cell with one input and an
# output X is a buffer, and every other clock pin is a sink.
proc unit_of {name} {
    if {[regexp {^u_lane\\?\[(\d)\\?\]} $name -> lane]} {
        return "lane $lane"
    }
    if {[regexp {^spare_} $name]} {
        return "spares"
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return [string range $unit 2 end]
    }
    return "top"
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "no clock arrival at $pin"
    }
    return $value
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

set buffers  {}
set segments {}
set leaves   [dict create]
set gates   {}
set spare_gates {}
set sinks   {}
set clocks  {}
foreach clock_port {clk_core clk_fab} {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL"} {
        puts "FAIL  inputs  no port $clock_port"
        exit 1
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set queue [list [list [$bterm getNet] 0 "" [list [$pin_box xCenter] [$pin_box yCenter]]]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level gate from
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$inst getName]
            set pin    [[$iterm getMTerm] getName]
            if {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output eq "NULL"} {
                    lappend spare_gates [list $clock_port $name [arrival $name/CLK]]
                    continue
                }
                lappend gates [list $clock_port $name [expr {$level + 1}] [arrival $name/CLK] [arrival $name/GCLK]]
                lappend segments [list $clock_port gate [expr {$level + 1}] {*}$from {*}[centre_of $inst]]
                lappend queue [list $output [expr {$level + 1}] $name [centre_of $inst]]
            } elseif {![$master isBlock] && [$master findMTerm X] ne "NULL" && [llength [$master getMTerms]] <= 4
                      && [string match sg13g2_buf_* [$master getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output eq "NULL"} continue
                lappend buffers [list $clock_port [$master getName] [expr {$level + 1}] $name [expr {$gate ne ""}]]
                lappend segments [list $clock_port [expr {$gate ne "" ? "gated" : "buffer"}] [expr {$level + 1}] {*}$from {*}[centre_of $inst]]
                lappend queue [list $output [expr {$level + 1}] $gate [centre_of $inst]]
            } elseif {$pin in {CLK A_CLK GATE GATE_N}} {
                lappend sinks [list $clock_port $name/$pin $level [unit_of $name] [expr {$gate ne ""}] [arrival $name/$pin] $gate]
                dict set leaves $clock_port [$net getName] 1
            }
        }
    }
    lappend clocks $clock_port
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set out [open $report_file w]
puts $out "# Clock tree of [file tail $::env(STAGE_DB)] at the $corner corner, $parasitics"
puts $out ""
foreach clock_port $clocks {
    set clock_buffers [lmap row $buffers {expr {[lindex $row 0] eq $clock_port ? $row : [continue]}}]
    set clock_sinks   [lmap row $sinks   {expr {[lindex $row 0] eq $clock_port ? $row : [continue]}}]
    set clock_gates   [lmap row $gates   {expr {[lindex $row 0] eq $clock_port ? $row : [continue]}}]
    set times [lmap row $clock_sinks {lindex $row 5}]
    puts $out [format "%s  sinks %d  gates %d  buffers %d  leaf nets %d  insertion min %.3f max %.3f ns  spread %.3f ns" \
        $clock_port [llength $clock_sinks] [llength $clock_gates] [llength $clock_buffers] [dict size [dict get $leaves $clock_port]] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set register_times [lmap row $clock_sinks {expr {[string match */A_CLK [lindex $row 1]] ? [continue] : [lindex $row 5]}}]
    puts $out [format "  registers %d  insertion min %.3f max %.3f ns  spread %.3f ns  sinks per leaf net %.2f" \
        [llength $register_times] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
        [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}] \
        [expr {[llength $clock_sinks] / double([dict size [dict get $leaves $clock_port]])}]]
    set clock_spares [lmap row $spare_gates {expr {[lindex $row 0] eq $clock_port ? [lindex $row 2] : [continue]}}]
    if {[llength $clock_spares]} {
        puts $out [format "  spare gates %d  clock input min %.3f max %.3f ns" [llength $clock_spares] \
            [tcl::mathfunc::min {*}$clock_spares] [tcl::mathfunc::max {*}$clock_spares]]
    }

    # Buffers by level and size
    set masters [lsort -unique [lmap row $clock_buffers {lindex $row 1}]]
    set levels  [lsort -integer -unique [concat [lmap row $clock_buffers {lindex $row 2}] [lmap row $clock_sinks {lindex $row 2}]]]
    puts $out [format "  %-6s %s %8s %8s %8s %8s" level [join [lmap master $masters {format %14s $master}] ""] gates sinks "min ns" "max ns"]
    foreach level $levels {
        set counts {}
        foreach master $masters {
            lappend counts [format %14d [llength [lsearch -all -inline -exact -index 1 \
                [lsearch -all -inline -exact -index 2 $clock_buffers $level] $master]]]
        }
        set level_sinks [lsearch -all -inline -exact -index 2 $clock_sinks $level]
        set level_gates [lsearch -all -inline -exact -index 2 $clock_gates $level]
        set level_times [lmap row $level_sinks {lindex $row 5}]
        if {[llength $level_times]} {
            set span [format "%8.3f %8.3f" [tcl::mathfunc::min {*}$level_times] [tcl::mathfunc::max {*}$level_times]]
        } else {
            set span [format "%8s %8s" - -]
        }
        puts $out [format "  %-6d %s %8d %8d %s" $level [join $counts ""] [llength $level_gates] [llength $level_sinks] $span]
    }
    set below_gates [llength [lsearch -all -inline -exact -index 4 $clock_buffers 1]]
    puts $out [format "  buffers below clock gates %d" $below_gates]

    # Clock gates: arrival at the gate and latest arrival below it
    if {[llength $clock_gates]} {
        set latest [dict create]
        foreach row $clock_sinks {
            lassign $row - - - - gated time gate
            if {$gated && (![dict exists $latest $gate] || $time > [dict get $latest $gate])} {
                dict set latest $gate $time
            }
        }
        set gate_in  [lmap row $clock_gates {lindex $row 3}]
        set below    [lmap row $clock_gates {expr {[dict exists $latest [lindex $row 1]] ? [dict get $latest [lindex $row 1]] - [lindex $row 3] : [continue]}}]
        puts $out [format "  clock gate input min %.3f max %.3f ns, gate to latest sink min %.3f max %.3f ns" \
            [tcl::mathfunc::min {*}$gate_in] [tcl::mathfunc::max {*}$gate_in] \
            [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
        set deepest [lsort -real -decreasing -index 1 [lmap row $clock_gates {
            set gate [lindex $row 1]
            expr {[dict exists $latest $gate] ? [list $gate [expr {[dict get $latest $gate] - [lindex $row 3]}] [lindex $row 3] \
                [llength [lsearch -all -exact -index 6 $clock_sinks $gate]]] : [continue]}}]]
        foreach row [lrange $deepest 0 7] {
            puts $out [format "    %-60s %5d sinks  input %.3f ns  below %.3f ns" [lindex $row 0] [lindex $row 3] [lindex $row 2] [lindex $row 1]]
        }
    }

    # Sinks by unit, free and gated
    puts $out [format "  %-14s %8s %8s %8s %8s %8s %8s" unit free gated "min ns" "max ns" "free max" "gated max"]
    foreach unit [lsort -unique [lmap row $clock_sinks {lindex $row 3}]] {
        set unit_sinks [lsearch -all -inline -exact -index 3 $clock_sinks $unit]
        set free  [lsearch -all -inline -exact -index 4 $unit_sinks 0]
        set gated [lsearch -all -inline -exact -index 4 $unit_sinks 1]
        set unit_times [lmap row $unit_sinks {lindex $row 5}]
        set free_max  [expr {[llength $free]  ? [format %.3f [tcl::mathfunc::max {*}[lmap row $free {lindex $row 5}]]] : "-"}]
        set gated_max [expr {[llength $gated] ? [format %.3f [tcl::mathfunc::max {*}[lmap row $gated {lindex $row 5}]]] : "-"}]
        puts $out [format "  %-14s %8d %8d %8.3f %8.3f %8s %8s" $unit [llength $free] [llength $gated] \
            [tcl::mathfunc::min {*}$unit_times] [tcl::mathfunc::max {*}$unit_times] $free_max $gated_max]
    }
    puts $out ""
}

# Cell counts of the whole block by kind
set hold 0
set clock_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold
    }
}
puts $out [format "clock buffers %d  clock gates %d  hold buffers %d" [llength $buffers] [llength $gates] $hold]
close $out

# Each clock cell with the cell that drives it, in microns, for a picture
if {[info exists ::env(SEGMENTS)] && $::env(SEGMENTS) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set out [open $::env(SEGMENTS) w]
    puts $out "clock kind level from_x from_y to_x to_y"
    foreach row $segments {
        lassign $row clock_port kind level x0 y0 x1 y1
        puts $out [format "%s %s %d %.2f %.2f %.2f %.2f" $clock_port $kind $level \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    close $out
}

set slowest [lindex [lsort -real -decreasing -index 5 $sinks] 0]
puts [format "clock tree: %d buffers, %d gates, %d sinks, latest %s at %.3f ns (%s)" \
    [llength $buffers] [llength $gates] [llength $sinks] [lindex $slowest 1] [lindex $slowest 5] $corner]
