# ------------------------------------------------------------------
# spares.tcl  spare cell clusters in every unit's region
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings spares.tcl]
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc path_of {inst} { string map {\\ {}} [$inst getName] }

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach {kind master count ties} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare master $master is missing"
    }
}
foreach master [list $spare_tie_low $spare_tie_high] {
    if {[$db findMaster $master] eq "NULL"} {
        error "tie master $master is missing"
    }
}

# ------------------------------------------------------------------
# Cell area on a grid of bins, for the emptiest window
# ------------------------------------------------------------------
set bin      [dbu [expr {$spare_window / 4}]]
set occupied [dict create]

proc add_area {inst} {
    lassign [centre_of $inst] x y
    set key [list [expr {($x - [$::core xMin]) / $::bin}] [expr {($y - [$::core yMin]) / $::bin}]]
    set box [$inst getBBox]
    dict incr ::occupied $key [expr {[$box dx] * [$box dy]}]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        add_area $inst
    }
}

# A window lies inside the region, or, where the region is narrower, has
# its centre inside it and stays in the core
proc fits {start low high core_low core_high} {
    set size [expr {4 * $::bin}]
    if {$high - $low >= $size} {
        return [expr {$start >= $low && $start + $size <= $high}]
    }
    set middle [expr {$start + $size / 2}]
    expr {$middle >= $low && $middle <= $high && $start >= $core_low && $start + $size <= $core_high}
}

# Window of four by four bins in a region, least filled, then nearest
proc emptiest_window {target box} {
    lassign $target tx ty
    lassign $box lx ly ux uy
    set reach [expr {[dbu $::spare_search] / $::bin}]
    set centre_x [expr {($tx - [$::core xMin]) / $::bin}]
    set centre_y [expr {($ty - [$::core yMin]) / $::bin}]
    set best ""
    for {set i [expr {$centre_x - $reach}]} {$i <= $centre_x + $reach} {incr i} {
        for {set j [expr {$centre_y - $reach}]} {$j <= $centre_y + $reach} {incr j} {
            set wx [expr {[$::core xMin] + ($i - 2) * $::bin}]
            set wy [expr {[$::core yMin] + ($j - 2) * $::bin}]
            if {![fits $wx $lx $ux [$::core xMin] [$::core xMax]] || ![fits $wy $ly $uy [$::core yMin] [$::core yMax]]} continue
            set area 0
            for {set a -2} {$a < 2} {incr a} {
                for {set b -2} {$b < 2} {incr b} {
                    set key [list [expr {$i + $a}] [expr {$j + $b}]]
                    if {[dict exists $::occupied $key]} {
                        incr area [dict get $::occupied $key]
                    }
                }
            }
            set distance [expr {abs($wx + 2 * $::bin - $tx) + abs($wy + 2 * $::bin - $ty)}]
            if {$best eq "" || $area < $best_area || ($area == $best_area && $distance < $best_distance)} {
                set best [list $wx $wy]
                set best_area $area
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no spare window of $::spare_window um fits the region near [um $tx], [um $ty]"
    }
    return $best
}

# ------------------------------------------------------------------
# Targets: each cluster at the middle of its share of the unit's cells
# ------------------------------------------------------------------
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc cluster_targets {region count} {
    set box [lindex [$region getBoundaries] 0]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set points {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[$inst isPlaced]} {
                lappend points [centre_of $inst]
            }
        }
    }
    if {![llength $points]} {
        error "region [$region getName] holds no placed cell"
    }
    set points [lsort -integer -index $axis $points]
    set targets {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * [llength $points] / $count}]
        set last  [expr {($k + 1) * [llength $points] / $count - 1}]
        set share [lrange $points $first $last]
        lappend targets [list [median [lmap p $share { lindex $p 0 }]] [median [lmap p $share { lindex $p 1 }]]]
    }
    return $targets
}

# ------------------------------------------------------------------
# Quiet gated clocks for the spare flops, by clock and distance
# ------------------------------------------------------------------
# Clock port of a net, traced back through buffers and clock gates
set root_of_net [dict create]
proc clock_root {net} {
    set path {}
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::root_of_net [$net getName]]} {
            set root [dict get $::root_of_net [$net getName]]
            break
        }
        lappend path [$net getName]
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input "NULL"
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $path {
        dict set ::root_of_net $name $root
    }
    return $root
}

# Each candidate with its clock and the places of the gate and its sinks
set clock_gates {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach pattern $spare_clock_gates {
        if {[string match $pattern [path_of $inst]]} {
            set places [list [centre_of $inst]]
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lappend places [centre_of [$iterm getInst]]
                }
            }
            lappend clock_gates [list $inst [clock_root [[$inst findITerm CLK] getNet]] $places]
            break
        }
    }
}
if {![llength $clock_gates]} {
    error "no clock gate matches spare_clock_gates"
}

# Clock of most registers in a region
proc region_clock {region} {
    set counts [dict create]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
            dict incr counts [clock_root [$pin getNet]]
        }
    }
    set best ""
    dict for {clock count} $counts {
        if {$clock ne "" && ($best eq "" || $count > [dict get $counts $best])} {
            set best $clock
        }
    }
    if {$best eq ""} {
        error "region [$region getName] has no clocked register"
    }
    return $best
}

# The gate of the region's clock whose net comes nearest the cluster
proc nearest_gate {clock x y} {
    set best ""
    foreach candidate $::clock_gates {
        lassign $candidate gate root places
        if {$root ne $clock} continue
        foreach place $places {
            lassign $place px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no gate of spare_clock_gates runs on $clock"
    }
    list $best $best_distance
}

# ------------------------------------------------------------------
# Rows, for a legal row and orientation under each cell
# ------------------------------------------------------------------
# Test enable of each spare clock gate: the scan enable net of the nearest
# design gate whose net has a load to spare, so that a flop moved behind the
# spare gate still shifts
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {[$inst findITerm GCLK] eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[string match "${spare_prefix}_*" [$net getName]] || [dict exists $enable_nets [$net getName]]} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    dict set enable_nets [$net getName] [list $net $loads [centre_of $inst]]
}

proc scan_enable_net {x y} {
    set best ""
    dict for {name entry} $::enable_nets {
        lassign $entry net loads place
        if {$loads >= $::spare_tie_fanout} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan enable net has a load to spare"
    }
    set entry [dict get $::enable_nets $best]
    lset entry 1 [expr {[lindex $entry 1] + 1}]
    dict set ::enable_nets $best $entry
    lindex $entry 0
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}

proc row_at {x y} {
    foreach row $::rows {
        lassign $row lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return $row
        }
    }
    return ""
}

# Cells in rows across the window, left to right with a gap between them
proc place_cluster {cells window} {
    lassign $window wx wy
    set width  [expr {4 * $::bin}]
    set gap    [dbu $::spare_spacing]
    set row_h  [expr {[lindex $::rows 0 3] - [lindex $::rows 0 1]}]
    set y [expr {$wy + $row_h - 1}]
    set x $wx
    foreach inst $cells {
        set cell_w [[$inst getMaster] getWidth]
        while {1} {
            if {$x + $cell_w > $wx + $width} {
                set x $wx
                incr y $row_h
            }
            if {$y >= $wy + $width} {
                error "spare cluster overflows its window at [um $wx], [um $wy]"
            }
            set row [row_at $x $y]
            if {$row ne ""} break
            incr x $gap
        }
        lassign $row lx ly ux uy orient site
        set sx [expr {$lx + (($x - $lx + $site - 1) / $site) * $site}]
        $inst setOrient $orient
        $inst setLocation $sx $ly
        $inst setPlacementStatus PLACED
        add_area $inst
        set x [expr {$sx + $cell_w + $gap}]
    }
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
set created {}
set report [open $build_dir/reports/3_3_spares.rpt w]
puts $report [format "%-10s %-7s %10s %10s %6s  %s" region cluster x_um y_um cells "flop clock (clock, gate, distance to its net in um)"]

# ------------------------------------------------------------------
# Cluster targets: shares of each region, and the host FIFOs' clk_fab side
# ------------------------------------------------------------------
set targets {}
foreach region [$block getRegions] {
    set region_name [$region getName]
    set count 0
    foreach {pattern clusters} $spare_clusters {
        if {[regexp "^${pattern}\$" $region_name]} {
            set count $clusters
        }
    }
    if {!$count} continue
    set label [string map {_pins "" _ ""} $region_name]
    set region_box [lindex [$region getBoundaries] 0]
    set box [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
    set clock [region_clock $region]
    set cluster 0
    foreach target [cluster_targets $region $count] {
        lappend targets [list $label $cluster $target $box $clock]
        incr cluster
    }
}

set fab_points {}
foreach inst [$block getInsts] {
    if {![string match $spare_fab_gates [path_of $inst]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set fab_clock [clock_root [[$inst findITerm CLK] getNet]]
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend fab_points [centre_of [$iterm getInst]]
        }
    }
}
if {![llength $fab_points]} {
    error "no register behind $spare_fab_gates"
}
set fab_target [list [median [lmap p $fab_points { lindex $p 0 }]] [median [lmap p $fab_points { lindex $p 1 }]]]
set fab_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach region [$block getRegions] {
    set region_box [lindex [$region getBoundaries] 0]
    lassign $fab_target x y
    if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
        set fab_box [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
    }
}
lappend targets [list fab 0 $fab_target $fab_box $fab_clock]

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
foreach spec $targets {
    lassign $spec label cluster target box clock
    set name "${spare_prefix}_${label}_${cluster}"
    set window [emptiest_window $target $box]
    set window_x [expr {[lindex $window 0] + 2 * $bin}]
    set window_y [expr {[lindex $window 1] + 2 * $bin}]
    lassign [nearest_gate $clock $window_x $window_y] gate gate_distance
    set clock_net [[$gate findITerm GCLK] getNet]

    # Cells of the mix, with the pins that each tie level takes
    set cells {}
    set tied [dict create 0 {} 1 {}]
    foreach {kind master number ties} $spare_mix {
        for {set n 0} {$n < $number} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_${kind}_${n}"]
            lappend cells $inst
            foreach {pin level} $ties {
                dict lappend tied $level [$inst findITerm $pin]
            }
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
            } elseif {$kind eq "gate"} {
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                [$inst findITerm SCE] connect [scan_enable_net $window_x $window_y]
            }
        }
    }

    # Tie cells of at most spare_tie_fanout loads, each ahead of its loads
    set order {}
    set placed [dict create]
    foreach level {0 1} {
        set master [expr {$level ? $spare_tie_high : $spare_tie_low}]
        set output [expr {$level ? "L_HI" : "L_LO"}]
        set kind   [expr {$level ? "tiehi" : "tielo"}]
        set pins   [dict get $tied $level]
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set index [expr {$first / $spare_tie_fanout}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "${name}_${kind}_${index}"]
            set net [odb::dbNet_create $block "${name}_${kind}_${index}_net"]
            [$tie findITerm $output] connect $net
            lappend order $tie
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
                set inst [$iterm getInst]
                if {![dict exists $placed [$inst getName]]} {
                    dict set placed [$inst getName] 1
                    lappend order $inst
                }
            }
        }
    }
    foreach inst $cells {
        if {![dict exists $placed [$inst getName]]} {
            lappend order $inst
        }
    }

    place_cluster $order $window
    lappend created {*}$order
    puts $report [format "%-10s %-7d %10.1f %10.1f %6d  %s, %s, %.0f" $label $cluster [um $window_x] [um $window_y] \
        [llength $order] $clock [path_of $gate] [um $gate_distance]]
}
global_connect

# Gates and ties held from repair and removal, once wired. The flops and
# the spare clock gates stay free, since the clock tree script must connect
# their clock pins.
foreach inst $created {
    if {![[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Checks: every input tied or clocked, no spare on a scan chain
# ------------------------------------------------------------------
set failures {}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/$pin is open"
        } elseif {$pin ne "CLK" && ![string match "${spare_prefix}_*" [$net getName]]
                  && !($pin eq "SCE" && [dict exists $enable_nets [$net getName]])} {
            lappend failures "[$inst getName]/$pin is on [$net getName]"
        }
    }
}
set record [open $build_dir/scan_chains.txt]
while {[gets $record line] >= 0} {
    if {[string match "${spare_prefix}_*" [lindex $line 2]]} {
        lappend failures "scan record holds [lindex $line 2]"
    }
}
close $record
if {[llength $failures]} {
    error "spare checks failed:\n  [join [lrange $failures 0 19] "\n  "]"
}

set flops [llength [lmap inst $created { expr {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL" ? 1 : [continue]} }]]
set gates [llength [lmap inst $created { expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? 1 : [continue]} }]]
puts $report [format "total %d spare cells, %d of them flops and %d clock gates" [llength $created] $flops $gates]
close $report
puts "spares: [llength $created] cells, $flops flops, $gates clock gates, inputs tied, none on a scan chain"

save_stage 3_3_spares
