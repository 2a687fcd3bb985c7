# ------------------------------------------------------------------
# clock_tree.tcl  clk_core trunk, taps and branches from the floorplan
# ------------------------------------------------------------------

# Sourced by cts.tcl with the design loaded and the SRAM clock pins off the
# tree. Every level of both clocks is placed here, and the tree builder is
# not used.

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
# the row below. With clock_taps at rows, a row holds a west lane, the east
# lane beside it and its part of the spine, and takes one tap. With
# clock_taps at tiles (columns of unequal tile counts, whose tiles do not
# line up), each tile takes its own tap: a west row holds its lane and its
# part of the spine, an east row its lane alone.
proc column_rows {tiles west_side} {
    set column_rows {}
    foreach tile $tiles {
        lassign $tile lane box
        if {([$box xMax] < $::middle_x) != $west_side} continue
        set bottom [$::core yMin]
        foreach other $tiles {
            set other_box [lindex $other 1]
            if {([$other_box xMax] < $::middle_x) == $west_side && [$other_box yMax] < [$box yMin]} {
                set bottom [expr {max($bottom, [$other_box yMax])}]
            }
        }
        lappend column_rows [list $lane $bottom [$box yMax] $box]
    }
    lsort -integer -decreasing -index 2 $column_rows
}

set rows {}
set east_rows {}
foreach west_row [column_rows $tiles 1] {
    lassign $west_row lane bottom top box
    set east_field ""
    if {$clock_taps eq "rows"} {
        foreach other $tiles {
            set other_box [lindex $other 1]
            if {[$other_box xMin] > $middle_x && abs([$other_box yMin] - [$box yMin]) < [$box dy]} {
                set east_field "lane [lindex $other 0]"
            }
        }
    }
    lappend rows [list "row $lane" $bottom $top "lane $lane" $east_field "spine $lane"]
}
if {$clock_taps eq "tiles"} {
    foreach east_row [column_rows $tiles 0] {
        lassign $east_row lane bottom top
        lappend east_rows [list "row $lane" $bottom $top "lane $lane" "" ""]
    }
}

# Each lane band and each row's part of the spine is cut across into
# region_parts regions of equal width
proc part_of {x low high} {
    set part [expr {int(($x - $low) * $::region_parts / double($high - $low))}]
    expr {min($::region_parts - 1, max(0, $part))}
}

proc row_at {rows y} {
    set chosen [lindex $rows 0]
    foreach row $rows {
        set chosen $row
        if {$y > [lindex $row 1]} break
    }
    return $chosen
}

proc region_of {x y} {
    lassign [row_at $::rows $y] name bottom top west east spine
    if {$x > $::spine_high && [llength $::east_rows]} {
        set east [lindex [row_at $::east_rows $y] 3]
    }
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
# copy of the gate, with the same enable and test enable. The spare gates
# drive nothing and are set aside for the free registers' trees.
set gate_master [$db findMaster $clock_gate_cell]
set clones 0
set spare_gates [dict create]
foreach clock_port {clk_core clk_fab} {
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            dict lappend spare_gates $clock_port $gate
            continue
        }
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
            incr clones
        }
        $gate setLocation [median [lmap sink $kept {lindex $sink 1}]] [median [lmap sink $kept {lindex $sink 2}]]
    }
}

# ------------------------------------------------------------------
# Clock cells of the structure
# ------------------------------------------------------------------
set trunk_master  [$db findMaster $trunk_buffer]
set clock_cell_count 0

proc clock_buffer {name x y input {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    } elseif {[catch {$master getName}]} {
        set master [$::db findMaster $master]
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

# Groups of at most cluster_size items, as few as the count allows: the
# items are cut along the longer side so that one part holds whole groups,
# and only the last group can be short. An item is a list whose second and
# third elements are x and y.
proc bisect {items} {
    set count [expr {([llength $items] + $::cluster_size - 1) / $::cluster_size}]
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set cut [expr {($count / 2) * $::cluster_size}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]]] [bisect [lrange $sorted $cut end]]
}

# Load of a group in fF: its input pins and the wire of its span, with the
# driver's own place if given
proc group_load {group {driver {}}} {
    set load 0.0
    foreach item $group {
        set master [[[lindex $item 0] getInst] getMaster]
        if {[dict exists $::input_caps [$master getName]]} {
            set load [expr {$load + [dict get $::input_caps [$master getName]]}]
        } else {
            set load [expr {$load + [dict get $::input_caps default]}]
        }
    }
    set xs [concat [lmap item $group {lindex $item 1}] [lrange $driver 0 0]]
    set ys [concat [lmap item $group {lindex $item 2}] [lrange $driver 1 1]]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    expr {$load + $::wire_cap * $::wire_factor * $span}
}

# Cell of a level by its load: the first size whose bound in fF holds it,
# from a list of bound and master pairs
proc sized {load sizes} {
    foreach {bound master} $sizes {
        if {$load <= $bound} {
            return $master
        }
    }
    error "no cell size for a load of $load fF"
}

# Halves of a group while its load is over the bound of the largest cell
proc within_load {group sizes} {
    if {[llength $group] < 2 || [group_load $group] <= [lindex $sizes end-1]} {
        return [list $group]
    }
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    concat [within_load [lrange $sorted 0 [expr {$half - 1}]] $sizes] [within_load [lrange $sorted $half end] $sizes]
}

# Groups of a level: at most cluster_size items, each within the load of
# the largest cell
proc level_groups {items sizes} {
    set groups {}
    foreach group [bisect $items] {
        lappend groups {*}[within_load $group $sizes]
    }
    return $groups
}

# One driver for each group of a level at the group's middle, sized by its
# load, with its loads moved onto its output
proc drive_groups {name items sizes} {
    set drivers {}
    set index 0
    foreach group [level_groups $items $sizes] {
        set x [median [lmap item $group {lindex $item 1}]]
        set y [median [lmap item $group {lindex $item 2}]]
        set inst_name ${name}_[incr index]
        set net [clock_buffer $inst_name $x $y "" [sized [group_load $group] $sizes]]
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        lappend drivers [list [[$::block findInst $inst_name] findITerm A] $x $y]
    }
    return $drivers
}

# ------------------------------------------------------------------
# Three levels below every gate
# ------------------------------------------------------------------
# Leaves take at most cluster_size registers of one gate, middle buffers at
# most cluster_size leaves, and a root beside the gate drives the middle
# buffers. Each cell is sized by its load, so that short and full groups
# reach their registers with about the same delay. clk_fab takes its own
# sizes.
proc gate_tree {name driver_net x y sinks clock {extra {}}} {
    set prefix [expr {$clock eq "clk_fab" ? "fab_" : ""}]
    set leaves [drive_groups ${name}_leaf $sinks [set ::${prefix}leaf_sizes]]
    set items [concat $leaves $extra]
    set sizes [set ::${prefix}middle_sizes]
    if {[llength [level_groups $items $sizes]] > $::cluster_size} {
        set sizes [lreplace $sizes end-1 end-1 1e9]
    }
    set middles [drive_groups ${name}_middle $items $sizes]
    if {[llength $middles] > $::cluster_size} {
        error "$name has [llength $sinks] sinks, more than three levels can take"
    }
    set root [clock_buffer ${name}_root $x $y $driver_net [sized [group_load $middles [list $x $y]] [set ::${prefix}root_sizes]]]
    foreach item $middles {
        [lindex $item 0] connect $root
    }
    incr ::leaf_count [llength $leaves]
    lappend ::subtrees [list $name [$::block findInst ${name}_root] [lmap sink $sinks {lindex $sink 0}] $prefix]
    return [llength $leaves]
}

# ------------------------------------------------------------------
# Gates and free registers of each clock, by region
# ------------------------------------------------------------------
# The free registers of a region are the sinks of one group, behind a
# buffer in a gate's place, and each spare gate joins the middle level of
# the free registers of its own region, or of the nearest region that has
# free registers.
set leaf_count 0
set subtrees {}
set gate_items   [dict create]
set free_sinks   [dict create]
foreach clock_port {clk_core clk_fab} {
    set net [[$block findBTerm $clock_port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [centre_of $inst] x y
        set region [expr {$clock_port eq "clk_fab" ? "fab" : [region_of $x $y]}]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
            dict lappend gate_items $region [list $iterm $x $y $inst]
        } else {
            dict lappend free_sinks $region [list $iterm $x $y]
        }
    }
}

set spare_items [dict create]
dict for {clock_port gates} $spare_gates {
    foreach gate $gates {
        lassign [centre_of $gate] x y
        set region [expr {$clock_port eq "clk_fab" ? "fab" : [region_of $x $y]}]
        if {![dict exists $free_sinks $region]} {
            set best_distance ""
            dict for {other sinks} $free_sinks {
                if {$other eq "fab"} continue
                set distance [expr {abs([median [lmap sink $sinks {lindex $sink 1}]] - $x) + abs([median [lmap sink $sinks {lindex $sink 2}]] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set region $other
                }
            }
        }
        set pin [$gate findITerm CLK]
        $pin disconnect
        dict lappend spare_items $region [list $pin $x $y]
    }
}

set regions [dict create]
set gate_count 0
dict for {region items} $gate_items {
    foreach item $items {
        lassign $item iterm x y gate
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach sink [$output getITerms] {
            if {[$sink isInputSignal]} {
                lassign [centre_of [$sink getInst]] sx sy
                lappend sinks [list $sink $sx $sy]
            }
        }
        gate_tree clock_gate_[incr gate_count] $output $x $y $sinks [expr {$region eq "fab" ? "clk_fab" : "clk_core"}]
        $iterm disconnect
        dict lappend regions $region [list $iterm $x $y]
    }
}
dict for {region sinks} $free_sinks {
    set x [median [lmap sink $sinks {lindex $sink 1}]]
    set y [median [lmap sink $sinks {lindex $sink 2}]]
    set name clock_free_[string map {" " _} $region]
    set net [clock_buffer $name $x $y "" $free_buffer]
    set extra [expr {[dict exists $spare_items $region] ? [dict get $spare_items $region] : {}}]
    gate_tree $name $net $x $y $sinks [expr {$region eq "fab" ? "clk_fab" : "clk_core"}] $extra
    dict lappend regions $region [list [[$block findInst $name] findITerm A] $x $y]
}

# ------------------------------------------------------------------
# Region drivers, the same number of levels in every region
# ------------------------------------------------------------------
# Drivers by halving until a branch drives at most cluster_size of them;
# the deepest region sets the number of levels of all regions of a clock
proc levels_needed {items} {
    set count 0
    while {$count == 0 || [llength $items] > $::cluster_size} {
        set items [lmap group [bisect $items] {
            list {} [median [lmap item $group {lindex $item 1}]] [median [lmap item $group {lindex $item 2}]]
        }]
        incr count
    }
    return $count
}

proc region_tree {name items levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set sizes [expr {$level == 0 ? $::region_sizes : [list 1e9 $::trunk_buffer]}]
        set items [drive_groups ${name}_${level} $items $sizes]
    }
    if {[llength $items] > $::cluster_size} {
        error "$name needs more than $levels levels of drivers"
    }
    return $items
}

set core_levels 0
dict for {region items} $regions {
    if {$region ne "fab"} {
        set core_levels [expr {max($core_levels, [levels_needed $items])}]
    }
}
set region_tops [dict create]
dict for {region items} $regions {
    if {$region eq "fab"} continue
    dict set region_tops $region [region_tree clock_[string map {" " _} $region]_driver $items $core_levels]
}

# ------------------------------------------------------------------
# clk_fab: a root at its pin above its region drivers
# ------------------------------------------------------------------
set fab_net [[$block findBTerm clk_fab] getNet]
set fab_pin [[lindex [[$block findBTerm clk_fab] getBPins] 0] getBBox]
set fab_items [dict get $regions fab]
set fab_levels [levels_needed $fab_items]
set fab_tops [region_tree clock_fab_driver $fab_items $fab_levels]
foreach iterm [$fab_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
set fab_root [clock_buffer clock_fab_root [$fab_pin xCenter] [$fab_pin yCenter] $fab_net]
foreach item $fab_tops {
    [lindex $item 0] connect $fab_root
}

# ------------------------------------------------------------------
# Gates beside their region drivers
# ------------------------------------------------------------------
# Each gate (or free registers' buffer) and its root move next to the
# region driver that clocks it, so that the ungated net of a region driver
# is short and the wire out to the gate's registers is on the gated root
# net, which toggles only when the gate is enabled. The root is sized again
# for its new load.
set moved 0
foreach subtree $subtrees {
    lassign $subtree name root sinks prefix
    set head [[[$root findITerm A] getNet] getFirstOutput]
    set head [$head getInst]
    set input [$head findITerm CLK]
    if {$input eq "NULL"} {
        set input [$head findITerm A]
    }
    lassign [centre_of [[[$input getNet] getFirstOutput] getInst]] x y
    foreach inst [list $head $root] {
        $inst setOrigin [expr {$x - [[$inst getBBox] dx] / 2}] $y
    }
    set middles {}
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend middles [list $iterm {*}[centre_of [$iterm getInst]]]
        }
    }
    set master [$db findMaster [sized [group_load $middles [list $x $y]] [set ::${prefix}root_sizes]]]
    if {[$master getName] ne [[$root getMaster] getName]} {
        $root swapMaster $master
    }
    incr moved
}

# ------------------------------------------------------------------
# Branch points at the middle of each region's drivers, a tap for each row
# ------------------------------------------------------------------
set branch_points [dict create]
dict for {region items} $region_tops {
    dict set branch_points $region [list [median [lmap item $items {lindex $item 1}]] [median [lmap item $items {lindex $item 2}]]]
}

set taps {}
foreach row [concat $rows $east_rows] {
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
set root_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [$core yMin]
set split_y [median [lmap tap $taps {lindex $tap 1}]]

foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
set root  [clock_buffer clock_root $pin_x $pin_y $root_net]
set split [clock_run clock_trunk $root $pin_x $pin_y $spine_x $split_y]

set branch_starts [dict create]
foreach tap $taps {
    lassign $tap name tap_y tap_regions
    set tap_name [string map {" " _} $name]
    set tap_net [clock_run clock_tap_$tap_name $split $spine_x $split_y $spine_x $tap_y]
    foreach region $tap_regions {
        if {![dict exists $branch_points $region]} continue
        lassign [dict get $branch_points $region] branch_x branch_y
        set branch_name clock_[string map {" " _} $region]
        set branch_net [clock_run $branch_name $tap_net $spine_x $tap_y $branch_x $branch_y]
        foreach item [dict get $region_tops $region] {
            [lindex $item 0] connect $branch_net
        }
        dict set branch_starts $region [$block findInst ${branch_name}_1]
    }
}

global_connect
detailed_placement

# ------------------------------------------------------------------
# Branches balanced at the gates
# ------------------------------------------------------------------
# Each region's gates and free buffers are timed at the slow corner with
# placement parasitics. A branch that arrives more than balance_margin
# before the latest one takes buffers in series at its start.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

proc region_arrival {region} {
    set times {}
    foreach item [dict get $::regions $region] {
        set iterm [lindex $item 0]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend times [get_property $pin arrival_max_rise]
    }
    median_real $times
}

proc median_real {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

set arrivals [dict create]
foreach region [dict keys $branch_starts] {
    dict set arrivals $region [region_arrival $region]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set delay_master [$db findMaster $balance_buffer]
set delay_cells 0
dict for {region arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $balance_step))}]
    if {$latest - $arrival <= $balance_margin || $count < 1} continue
    set start [dict get $branch_starts $region]
    set input [$start findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [centre_of $start] x y
    for {set index 1} {$index <= $count} {incr index} {
        set net [clock_buffer [$start getName]_delay_$index $x $y $net $delay_master]
        incr delay_cells
    }
    $input connect $net
}
if {$delay_cells} {
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Subtrees padded to a common latency
# ------------------------------------------------------------------
# The median arrival at each subtree's registers is compared with the
# pad_percentile of all subtrees of its clock. A subtree that is early by
# at least half a pad_step takes buffers in series ahead of its root.
proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc subtree_arrival {sinks} {
    median_real [lmap iterm $sinks {get_property [pin_of $iterm] arrival_max_rise}]
}

proc clock_of {root} {
    set net [[$root findITerm A] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    error "no clock port above [$root getName]"
}

set subtree_times [dict create]
foreach subtree $subtrees {
    lassign $subtree name root sinks prefix
    dict lappend subtree_times [clock_of $root] [list $root [subtree_arrival $sinks] $sinks]
}
set pad_master [$db findMaster $pad_buffer]
set pad_cells 0
set pad_summary {}
dict for {clock_port entries} $subtree_times {
    set times [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set target [lindex $times [expr {int($pad_percentile * ([llength $times] - 1))}]]
    foreach entry $entries {
        lassign $entry root arrival
        set count [expr {int(round(($target - $arrival) / $pad_step))}]
        if {$count < 1} continue
        set input [$root findITerm A]
        set net [$input getNet]
        $input disconnect
        lassign [centre_of $root] x y
        for {set index 1} {$index <= $count} {incr index} {
            set net [clock_buffer [$root getName]_pad_$index $x $y $net $pad_master]
            incr pad_cells
        }
        $input connect $net
    }
    lappend pad_summary [format "%s subtrees %d, median arrival %.3f to %.3f ns before padding, target %.3f ns" \
        $clock_port [llength $times] [lindex $times 0] [lindex $times end] $target]
}
if {$pad_cells} {
    detailed_placement
    estimate_parasitics -placement
}
dict for {clock_port entries} $subtree_times {
    set times [lsort -real [lmap entry $entries {subtree_arrival [lindex $entry 2]}]]
    lappend pad_summary [format "%s subtrees %d, median arrival %.3f to %.3f ns after padding" \
        $clock_port [llength $times] [lindex $times 0] [lindex $times end]]
}

puts [format "clock structure: %d cells, %d gate copies, %d gates and free groups, %d leaves, %d region levels, %d on clk_fab, %d delay buffers, %d pad buffers" \
    $clock_cell_count $clones [expr {$gate_count + [dict size $free_sinks]}] $leaf_count $core_levels $fab_levels $delay_cells $pad_cells]
foreach line $pad_summary {
    puts "  $line"
}
puts [format "  spine at %.1f um, split at %.1f um" [um $spine_x] [um $split_y]]
foreach tap $taps {
    puts [format "  tap %-6s at %.1f um" [lindex $tap 0] [um [lindex $tap 1]]]
}
dict for {region point} $branch_points {
    puts [format "  branch %-8s at %7.1f, %7.1f um, %3d gates and free groups, gates at %.3f ns before balancing, %.3f ns after" \
        $region [um [lindex $point 0]] [um [lindex $point 1]] [llength [dict get $regions $region]] \
        [dict get $arrivals $region] [region_arrival $region]]
}
