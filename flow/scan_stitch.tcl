# ------------------------------------------------------------------
# scan_stitch.tcl  eight chains by location, lockups, scan_en tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc path_of {inst} { string map {\\ {}} [$inst getName] }

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc place_at {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Clock of each flop, traced through buffers and clock gates
# ------------------------------------------------------------------
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage takes its data from outside its own instance
proc prefix_of {path} {
    set dot [string last . $path]
    expr {$dot < 0 ? "" : [string range $path 0 $dot-1]}
}

proc is_first_stage {inst} {
    if {![string match $::sync_pattern [path_of $inst]]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [expr {[prefix_of [path_of [$other getInst]]] ne [prefix_of [path_of $inst]]}]
        }
    }
    return 1
}

# ------------------------------------------------------------------
# Flops by clock, in a serpentine over strips of the core
# ------------------------------------------------------------------
set strip [expr {round($scan_strip_height * $dbu)}]
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock [clock_root [$inst findITerm CLK]]
    lassign [location_of $inst] x y
    set row [expr {($y - [$core yMin]) / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_clock $clock [list $row $key $inst]
}

# clk_fab first, so that one chain alone crosses into clk_core
set clocks [lsort [dict keys $by_clock]]
if {"clk_fab" in $clocks} {
    set clocks [concat clk_fab [lsearch -all -inline -not $clocks clk_fab]]
}
set order {}
foreach clock $clocks {
    # Strips in order and along x within each, by two stable sorts
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]] {
        lappend order [list [lindex $item 2] $clock]
    }
    puts [format "scan: %-10s %6d flops" $clock [llength [dict get $by_clock $clock]]]
}
if {"" in $clocks} {
    error "scan: flops whose clock reaches no port"
}

# ------------------------------------------------------------------
# Eight chains of nearly equal length
# ------------------------------------------------------------------
set total [llength $order]
set chains {}
set start 0
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set length [expr {$total / $scan_chain_count + ($c < $total % $scan_chain_count)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    set back $last
    while {$back > 0 && [is_first_stage [lindex $chain $back 0]]} {
        incr back -1
    }
    if {$back != $last} {
        set item  [lindex $chain $back]
        set chain [lreplace $chain $back $back]
        lappend chain $item
    }
    lappend chains $chain
}

# ------------------------------------------------------------------
# Stitch: Q to SCD, a lockup latch where the clock changes
# ------------------------------------------------------------------
set lockup  [$db findMaster $lockup_master]
set tiehigh [$db findMaster $tie_high_master]
set record  [open $build_dir/scan_chains.txt w]
puts $record "# chain position instance clock"
set lockups 0

for {set c 0} {$c < $scan_chain_count} {incr c} {
    set chain [lindex $chains $c]
    set port  [$block findBTerm "scan_in\[$c\]"]
    set previous_net [$port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$c"]
        $port connect $previous_net
    }
    set previous_clock ""
    set previous_inst  ""
    set position 0
    foreach item $chain {
        lassign $item inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # Transparent while the launching clock is low, so the data
            # leaves half a cycle late and meets hold into the new domain.
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$c"]
            set tie   [odb::dbInst_create $block $tiehigh "scan_lockup_tie_$c"]
            place_at $latch [location_of $inst]
            place_at $tie [location_of $inst]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [net_of [$tie findITerm L_HI] "scan_lockup_high_$c"]
            set previous_net [net_of [$latch findITerm Q] "scan_lockup_q_$c"]
            puts $record "$c $position [$latch getName] $previous_clock-lockup"
            incr position
            incr lockups
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net   [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
        set previous_clock $clock
        set previous_inst  $inst
        puts $record "$c $position [path_of $inst] $clock"
        incr position
    }

    # The RTL ties the scan outputs low: the chain's last Q takes over the port
    set port [$block findBTerm "scan_out\[$c\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        if {[$old_net getBTermCount] == 0 && [llength [$old_net getITerms]] <= 1} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $previous_net
    puts [format "scan: chain %d  %5d flops  ends on %s" $c [llength $chain] [path_of [lindex $chain end 0]]]
}
close $record
puts "scan: $lockups lockup latches"

# ------------------------------------------------------------------
# Buffer tree on scan_en, clustered by location
# ------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        $pin connect $scan_en_net
    }
}

# Clusters of at most scan_fanout pins, by halving the longer side of the
# spread at a multiple of the fanout
proc clusters {items} {
    if {[llength $items] <= $::scan_fanout} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
    set half [expr {$::scan_fanout * int(ceil([llength $items] / (2.0 * $::scan_fanout)))}]
    concat [clusters [lrange $items 0 $half-1]] [clusters [lrange $items $half end]]
}

proc iterm_location {iterm} {
    location_of [$iterm getInst]
}

# Each level gets a stronger buffer, since its loads spread wider. The
# tree is held as built: the timing repair, which sees only the bound on
# scan_en, strung weak buffers through it when it was left free.
proc tree_buffer {name master location input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_at $inst $location
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::tree_objects $inst $output
    return $inst
}
set sinks [$scan_en_net getITerms]
set tree_objects {}
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set master  [lindex $scan_buffers [expr {min($level, [llength $scan_buffers] - 1)}]]
    set items   [lmap iterm $sinks { concat [iterm_location $iterm] [list $iterm] }]
    set drivers {}
    foreach group [clusters $items] {
        set name  "scan_en_buffer_${level}_[llength $drivers]"
        set net   [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item x y iterm
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set inst [tree_buffer $name $master $location $scan_en_net $net]
        lappend drivers [$inst findITerm A]
        incr buffers
    }
    set sinks $drivers
    incr level
}
# Root buffer beside the scan_en pin
set root_net [odb::dbNet_create $block scan_en_root_net]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
tree_buffer scan_en_root [lindex $scan_buffers end] [list [$pin_box xMin] [expr {[$core yMin] + 4 * $dbu}]] \
    $scan_en_net $root_net
foreach object [concat $tree_objects $scan_en_net] {
    $object setDoNotTouch 1
}
incr buffers
incr level

puts "scan: scan_en tree of $buffers buffers in $level levels"

save_stage 3_2_stitch
