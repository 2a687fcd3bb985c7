# ------------------------------------------------------------------
# clock_tree.tcl  clk_core trunk, taps and branches from the floorplan
# ------------------------------------------------------------------

# Sourced by cts.tcl with the design loaded and the SRAM clock pins off the
# tree. The trunk, taps, branches, region drivers and clock gates of clk_core
# are placed here. The tree builder then builds only the trees below the
# clock gates and the free registers' buffers, and the clk_fab tree.

set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Floorplan by query: tiles from the SRAMs, spine between the columns
# ------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
        lappend tiles [list $lane [$inst getBBox]]
    }
}
set middle_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_low  [tcl::mathfunc::max {*}[lmap tile $tiles {expr {[[lindex $tile 1] xMax] < $middle_x ? [[lindex $tile 1] xMax] : [continue]}}]]
set spine_high [tcl::mathfunc::min {*}[lmap tile $tiles {expr {[[lindex $tile 1] xMin] > $middle_x ? [[lindex $tile 1] xMin] : [continue]}}]]
set spine_x    [expr {($spine_low + $spine_high) / 2}]

# Rows of tiles: each reaches from its SRAMs' top edge down to the SRAMs of
# the row below. A row holds a west lane, an east lane and its part of the
# spine, and takes one tap.
set rows {}
foreach tile $tiles {
    lassign $tile lane box
    if {[$box xMax] > $middle_x} continue
    set bottom [$core yMin]
    foreach other $tiles {
        set other_box [lindex $other 1]
        if {[$other_box xMax] < $middle_x && [$other_box yMax] < [$box yMin]} {
            set bottom [expr {max($bottom, [$other_box yMax])}]
        }
    }
    foreach other $tiles {
        set other_box [lindex $other 1]
        if {[$other_box xMin] > $middle_x && abs([$other_box yMin] - [$box yMin]) < [$box dy]} {
            set east_lane [lindex $other 0]
        }
    }
    lappend rows [list "row $lane" $bottom [$box yMax] "lane $lane" "lane $east_lane" "spine $lane"]
}
set rows [lsort -integer -decreasing -index 2 $rows]

# Each lane band and each row's part of the spine is cut across into
# region_parts regions of equal width
proc part_of {x low high} {
    set part [expr {int(($x - $low) * $::region_parts / double($high - $low))}]
    expr {min($::region_parts - 1, max(0, $part))}
}

proc region_of {x y} {
    set chosen [lindex $::rows 0]
    foreach row $::rows {
        if {$y > [lindex $row 1]} {
            set chosen $row
            break
        }
        set chosen $row
    }
    lassign $chosen name bottom top west east spine
    if {$x < $::spine_low} {
        return "$west [part_of $x [$::core xMin] $::spine_low]"
    } elseif {$x > $::spine_high} {
        return "$east [part_of $x $::spine_high [$::core xMax]]"
    }
    return "$spine [part_of $x $::spine_low $::spine_high]"
}

# ------------------------------------------------------------------
# Clock gates: one copy for each region of its sinks, at their middle
# ------------------------------------------------------------------
# A gate whose registers lie in several regions would need a tree across
# the block below it. Each region that holds enough of them gets its own
# copy of the gate, with the same enable and test enable.
set gate_master [$db findMaster $clock_gate_cell]
set clones 0
set gate_nets {}
foreach clock_port {clk_core clk_fab} {
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
        set output [[$gate findITerm GCLK] getNet]
        set groups [dict create]
        foreach sink [$output getITerms] {
            if {![$sink isInputSignal]} continue
            lassign [centre_of [$sink getInst]] x y
            dict lappend groups [region_of $x $y] [list $sink $x $y]
        }
        set groups [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]

        # The largest group stays on the gate, every other group of at least
        # clone_sinks gets a copy, and smaller groups join the nearest of them
        set owners {}
        set small {}
        dict for {region sinks} $groups {
            set point [list [median [lmap sink $sinks {lindex $sink 1}]] [median [lmap sink $sinks {lindex $sink 2}]]]
            if {![llength $owners] || ($clock_port eq "clk_core" && [llength $sinks] >= $clone_sinks)} {
                lappend owners [list $region $point $sinks]
            } else {
                lappend small [list $point $sinks]
            }
        }
        foreach group $small {
            lassign $group point sinks
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $owners]} {incr index} {
                lassign [lindex [lindex $owners $index] 1] x y
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set owner [lindex $owners $best]
            lset owners $best 2 [concat [lindex $owner 2] $sinks]
        }

        set kept [lindex $owners 0 2]
        foreach owner [lrange $owners 1 end] {
            lassign $owner region point sinks
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_[string map {" " _} $region]"]
            foreach pin {GATE SCE CLK} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block "[$output getName]_[string map {" " _} $region]"]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach sink $sinks {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $clone_net
            }
            $clone setLocation [median [lmap sink $sinks {lindex $sink 1}]] [median [lmap sink $sinks {lindex $sink 2}]]
            $clone setPlacementStatus PLACED
            lappend gate_nets $clone_net
            incr clones
        }
        $gate setLocation [median [lmap sink $kept {lindex $sink 1}]] [median [lmap sink $kept {lindex $sink 2}]]
        lappend gate_nets $output
    }
}

# ------------------------------------------------------------------
# Sinks of clk_core by region: gates, free registers
# ------------------------------------------------------------------
set root_net [[$block findBTerm clk_core] getNet]
set regions [dict create]
set free    [dict create]
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre_of [$iterm getInst]] x y
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        dict lappend regions [region_of $x $y] [list $iterm $x $y]
    } else {
        dict lappend free [region_of $x $y] [list $iterm $x $y]
    }
}

# ------------------------------------------------------------------
# Clock cells of the structure
# ------------------------------------------------------------------
set trunk_master [$db findMaster $trunk_buffer]
set region_master [$db findMaster $region_buffer]
set clock_cell_count 0

proc clock_buffer {name x y input {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrigin [expr {$x - [[$inst getBBox] dx] / 2}] $y
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    incr ::clock_cell_count
    return $output
}

# A run of buffers from a net to a point, evenly spaced at most trunk_step
# apart along a vertical leg and then a horizontal one, with the last buffer
# at the point
proc clock_run {name input from_x from_y to_x to_y} {
    set rise   [expr {abs($to_y - $from_y)}]
    set length [expr {$rise + abs($to_x - $from_x)}]
    set count  [expr {max(1, int(ceil($length / double([dbu $::trunk_step]))))}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / double($count)}]
        if {$along <= $rise} {
            set x $from_x
            set y [expr {round($from_y + ($to_y > $from_y ? $along : -$along))}]
        } else {
            set x [expr {round($from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise))}]
            set y $to_y
        }
        set net [clock_buffer ${name}_$index $x $y $net]
    }
    return $net
}

# Groups of at most cluster_size items by halving along the longer side at
# the median; an item is a list whose second and third elements are x and y
proc bisect {items} {
    if {[llength $items] <= $::cluster_size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]
}

# Drivers of a region's gates and free registers below its branch: an
# sg13g2_buf_8 for each group of at most cluster_size of them, and levels of
# trunk buffers above while the branch would drive more
proc region_tree {name branch_net sinks} {
    set level 0
    set items $sinks
    while {$level == 0 || [llength $items] > $::cluster_size} {
        set next {}
        set index 0
        foreach group [bisect $items] {
            set x [median [lmap item $group {lindex $item 1}]]
            set y [median [lmap item $group {lindex $item 2}]]
            set master [expr {$level == 0 ? $::region_master : $::trunk_master}]
            set inst_name ${name}_${level}_[incr index]
            set net [clock_buffer $inst_name $x $y "" $master]
            foreach item $group {
                [lindex $item 0] connect $net
            }
            lappend next [list [[$::block findInst $inst_name] findITerm A] $x $y]
        }
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 0] connect $branch_net
    }
}

# ------------------------------------------------------------------
# Free registers of each region behind a buffer in a gate's place
# ------------------------------------------------------------------
# The tree builder then builds their tree as deep as a gate's, so that they
# are clocked with the gated registers around them and not a gate and a
# gate tree earlier, which would need hold repair on every path from them.
# The free registers of clk_fab, the host pin registers among them, get one
# such buffer on the clk_fab pin's net, which keeps them near the mean
# clk_fab arrival that their port budgets count from (run K8).
set fab_net  [[$block findBTerm clk_fab] getNet]
set fab_free {}
foreach iterm [$fab_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} continue
    lassign [centre_of [$iterm getInst]] x y
    lappend fab_free [list $iterm $x $y]
}
dict set free fab $fab_free
dict for {region sinks} $free {
    set x [median [lmap sink $sinks {lindex $sink 1}]]
    set y [median [lmap sink $sinks {lindex $sink 2}]]
    set name clock_free_[string map {" " _} $region]
    set net [clock_buffer $name $x $y [expr {$region eq "fab" ? $fab_net : ""}] $region_master]
    foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
    lappend gate_nets $net
    if {$region ne "fab"} {
        dict lappend regions $region [list [[$block findInst $name] findITerm A] $x $y]
    }
}

# ------------------------------------------------------------------
# Branch points at the middle of each region's sinks, a tap for each row
# ------------------------------------------------------------------
set branch_points [dict create]
dict for {region sinks} $regions {
    dict set branch_points $region [list [median [lmap sink $sinks {lindex $sink 1}]] [median [lmap sink $sinks {lindex $sink 2}]]]
}

set taps {}
foreach row $rows {
    lassign $row name bottom top west east spine
    set heights [lmap {region point} $branch_points {
        expr {[lrange $region 0 1] in [list $west $east] ? [lindex $point 1] : [continue]}
    }]
    if {![llength $heights]} {
        set heights [list [expr {($bottom + $top) / 2}]]
    }
    set tap_regions [lmap region [dict keys $branch_points] {
        expr {[lrange $region 0 1] in [list $west $east $spine] ? $region : [continue]}
    }]
    lappend taps [list $name [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}] $tap_regions]
}

# ------------------------------------------------------------------
# Trunk: from the pin up the spine to the middle tap, then to the others
# ------------------------------------------------------------------
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [$core yMin]
set split_y [median [lmap tap $taps {lindex $tap 1}]]

set root_sinks [$root_net getITerms]
foreach iterm $root_sinks {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
set root  [clock_buffer clock_root $pin_x $pin_y $root_net]
set split [clock_run clock_trunk $root $pin_x $pin_y $spine_x $split_y]

set branch_nets [dict create]
foreach tap $taps {
    lassign $tap name tap_y tap_regions
    set tap_name [string map {" " _} $name]
    set tap_net [clock_run clock_tap_$tap_name $split $spine_x $split_y $spine_x $tap_y]
    foreach region $tap_regions {
        if {![dict exists $branch_points $region]} continue
        lassign [dict get $branch_points $region] branch_x branch_y
        set branch_net [clock_run clock_[string map {" " _} $region] $tap_net $spine_x $tap_y $branch_x $branch_y]
        dict set branch_nets $region $branch_net
        region_tree clock_[string map {" " _} $region]_driver $branch_net [dict get $regions $region]
    }
}

global_connect
detailed_placement
puts [format "clock structure: %d buffers, %d gate copies, spine at %.1f um, split at %.1f um, %d branches, %d gated nets" \
    $clock_cell_count $clones [um $spine_x] [um $split_y] [dict size $branch_nets] [llength $gate_nets]]
foreach tap $taps {
    puts [format "  tap %-6s at %.1f um" [lindex $tap 0] [um [lindex $tap 1]]]
}
dict for {region point} $branch_points {
    puts [format "  branch %-8s at %.1f, %.1f um, %d sinks" $region [um [lindex $point 0]] [um [lindex $point 1]] \
        [llength [dict get $regions $region]]]
}

# ------------------------------------------------------------------
# Tree builder below the gates, and clk_fab from its pin
# ------------------------------------------------------------------
set clock_nets [concat [list [[$block findBTerm clk_fab] getNet]] $gate_nets]
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_skew $max_skew -sink_clustering_buffer $leaf_buffer
