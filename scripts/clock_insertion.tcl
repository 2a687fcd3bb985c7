# ------------------------------------------------------------------
# clock_insertion.tcl  insertion delay to every clock sink
# ------------------------------------------------------------------

set insertion_cap 2.7
set clock_names   {clk_core clk_fab}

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

# ------------------------------------------------------------------
# Routed design at one corner
# ------------------------------------------------------------------
if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
    puts "FAIL  inputs  CORNER is not set"
    exit 1
}
set corner $::env(CORNER)
if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    puts "FAIL  inputs  REPORT is not set"
    exit 1
}
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]

read_lef [need TECH_LEF]
read_lef [need CELL_LEF]
read_lef [need SRAM_LEF]
read_def [need ROUTED_DEF]
foreach library [need LIBERTY] {
    read_liberty $library
}
read_spef [need SPEF]

set ::clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Sinks from the netlist: flop clock pins and SRAM clock pins
# ------------------------------------------------------------------
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master findMTerm A_CLK] ne "NULL"} {
            lappend sinks [list sram "[$inst getName]/A_CLK"]
        }
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        lappend sinks [list flop "[$inst getName]/CLK"]
    }
}
if {![llength $sinks]} {
    puts "FAIL  sinks  the design has no flop or SRAM clock pin"
    exit 1
}

# ------------------------------------------------------------------
# Arrival of the rising clock edge at each sink
# ------------------------------------------------------------------
set rows    {}
set missing {}
set worst   [dict create]
set counted [dict create]
foreach sink $sinks {
    lassign $sink kind name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing "$name (not in the timing graph)"
        continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            lappend rows [list [string map {\\ {}} $name] $kind $clock $early $late]
            dict incr counted $clock
            if {![dict exists $worst $clock] || $late > [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $late $name]
            }
            set found 1
        } elseif {[string trim $line] ne "" && ![regexp {^(\(\S+ [v^]\))? *r \S+ f \S+$} [string trim $line]]} {
            error "unparsed arrival of $name: $line"
        }
    }
    if {!$found} {
        lappend missing $name
    }
}

# ------------------------------------------------------------------
# Per-pin report
# ------------------------------------------------------------------
set channel [open $report_file w]
puts $channel "# Insertion delay of the rising clock edge at every flop and SRAM clock pin"
puts $channel "# corner $corner, parasitics [file tail $::env(SPEF)], layout [file tail $::env(ROUTED_DEF)], cap $insertion_cap ns"
foreach clock $clock_names {
    set early_times [lmap row $rows {expr {[lindex $row 2] eq $clock ? [lindex $row 3] : [continue]}}]
    set late_times  [lmap row $rows {expr {[lindex $row 2] eq $clock ? [lindex $row 4] : [continue]}}]
    if {[llength $late_times]} {
        puts $channel [format "# %-9s %6d pins  minimum %.4f ns (early)  maximum %.4f ns (late)  cap %.1f ns" $clock \
            [llength $late_times] [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$late_times] $insertion_cap]
    }
}
puts $channel [format "%-70s %-5s %-9s %8s %8s" pin kind clock early late]
foreach row [lsort -index 4 -real -decreasing $rows] {
    puts $channel [format "%-70s %-5s %-9s %8.4f %8.4f" {*}$row]
}
foreach name $missing {
    puts $channel [format "%-70s missing" $name]
}
close $channel

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
set failed 0
foreach clock $clock_names {
    if {![dict exists $worst $clock]} {
        puts [format "FAIL  %-9s %-5s no sink reached" $clock $corner]
        incr failed
        continue
    }
    lassign [dict get $worst $clock] late name
    set verdict [expr {$late <= $insertion_cap ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s  %-9s %-5s worst %.3f ns of %d sinks at %s, cap %.1f ns" \
        $verdict $clock $corner $late [dict get $counted $clock] $name $insertion_cap]
}
if {[llength $missing]} {
    puts [format "FAIL  sinks     %-5s %d sinks without a clock, such as %s" $corner [llength $missing] [lrange $missing 0 2]]
    incr failed
} else {
    puts [format "PASS  sinks     %-5s %d flop and SRAM clock pins, report %s" $corner [llength $sinks] $report_file]
}
exit [expr {$failed ? 1 : 0}]
