# ------------------------------------------------------------------
# floorplan.tcl  outline, lane tiles, SRAMs, pins and regions
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(STAGE_INPUT)
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Instance path without the escapes of the netlist reader
proc path_of {inst} { string map {\\ {}} [$inst getName] }

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_w    [um [$site getWidth]]
set site_h    [um [$site getHeight]]
set sram      [[ord::get_db] findMaster $sram_master]
set sram_w    [um [$sram getWidth]]
set sram_h    [um [$sram getHeight]]

# ------------------------------------------------------------------
# SRAMs by lane
# ------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lanes [llength $macros]
set lane_of_macro [dict create]
foreach inst $macros {
    set name [path_of $inst]
    set lane -1
    for {set l 0} {$l < $lanes} {incr l} {
        if {[regexp [format $lane_pattern $l] $name]} {
            set lane $l
        }
    }
    if {$lane < 0} {
        error "SRAM $name belongs to no lane"
    }
    dict set lane_of_macro $lane $inst
}

# ------------------------------------------------------------------
# Outline: W = 1.3 H at the starting utilization
# ------------------------------------------------------------------
# Cell area of the scan netlist: every flop counts as its scan twin
set twin [dict create {*}$scan_twins]
proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set macro_area [expr {$lanes * $sram_w * $sram_h}]
switch -- $outline_basis {
    estimate { set design_area $planned_area }
    frozen   { set design_area $frozen_area }
    default  { set design_area [expr {$cell_area + $macro_area}] }
}
puts [format "outline basis %s: %.0f um2, measured %.0f um2" $outline_basis $design_area \
    [expr {$cell_area + $macro_area}]]
set core_area [expr {$design_area / $utilization}]
set rows      [expr {int(round(sqrt($core_area / $aspect) / $site_h))}]
set core_h    [expr {$rows * $site_h}]
set sites     [expr {int(round($aspect * $core_h / $site_w))}]
set core_w    [expr {$sites * $site_w}]
set core_lx   [expr {round($margin_x / $site_w) * $site_w}]
set core_ly   $margin_y
set core_ux   [expr {$core_lx + $core_w}]
set core_uy   [expr {$core_ly + $core_h}]
set die_w     [expr {$core_ux + $core_lx}]
set die_h     [expr {$core_uy + $core_ly}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks on the cells' grid, TopMetal1 as the kit gives it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Lane tiles: SRAM strip on top, pin edge south, logic band below
# ------------------------------------------------------------------
# Each column divides the core height among its own tiles, on whole rows
set west_count   [expr {($lanes + 1) / 2}]
set east_count   [expr {$lanes - $west_count}]
set column_w     [expr {$sram_w + 2 * $halo_other}]
set spine_lx     [expr {$core_lx + $column_w}]
set spine_ux     [expr {$core_ux - $column_w}]
set spine_w      [expr {$spine_ux - $spine_lx}]
if {$spine_w < $spine_min_width} {
    error [format "spine %.1f um is narrower than %.1f um" $spine_w $spine_min_width]
}

proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set band [dict create]
for {set l 0} {$l < $lanes} {incr l} {
    set west [expr {$l < $west_count}]
    set tile [expr {$west ? $l : $l - $west_count}]
    set tiles [expr {$west ? $west_count : $east_count}]
    set tile_h  [expr {$core_h / $tiles}]
    set tile_uy [snap [expr {$core_uy - $tile * $tile_h}] $site_h $core_ly]
    set tile_ly [snap [expr {$core_uy - ($tile + 1) * $tile_h}] $site_h $core_ly]
    set sram_y  [snap [expr {$tile_uy - $halo_other - $sram_h}] $site_h $core_ly]
    if {$sram_y + $sram_h > $tile_uy - $halo_other + 0.01} {
        set sram_y [expr {$sram_y - $site_h}]
    }
    if {$west} {
        set sram_x [snap [expr {$core_lx + $halo_other}] $site_w 0]
        set column [list $core_lx $spine_lx]
        set orient $west_orientation
    } else {
        set sram_x [snap [expr {$core_ux - $halo_other - $sram_w}] $site_w 0]
        set column [list $spine_ux $core_ux]
        set orient $east_orientation
    }
    set inst [dict get $lane_of_macro $l]
    place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] \
        -halo [list $halo_other $halo_pin_edge $halo_other $halo_other]

    # The pin edge keeps a wider keep-out than the rows cut below can give
    create_blockage -region [list [expr {$sram_x - $halo_other}] [expr {$sram_y - $halo_pin_edge}] \
        [expr {$sram_x + $sram_w + $halo_other}] [expr {$sram_y - $halo_other}]]

    set band_uy [expr {$sram_y - $halo_pin_edge}]
    set band_ly [expr {($tile == $tiles - 1) ? $core_ly : $tile_ly}]
    dict set band $l [list [lindex $column 0] $band_ly [lindex $column 1] $band_uy]
    puts [format "lane %d  SRAM %-40s %s at (%.2f, %.2f)  band y %.1f to %.1f" \
        $l [$inst getName] $orient $sram_x $sram_y $band_ly $band_uy]
}

cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set host_lane [expr {min(1, $lanes - 1)}]
set dac_lane  [expr {min($west_count + 1, $lanes - 1)}]
source $flow_dir/pins.tcl

# ------------------------------------------------------------------
# Regions: each lane in its band, the centre in the spine
# ------------------------------------------------------------------
# A region is closed to every cell outside its group during global
# placement. The regions take the whole of each band, or the part that a
# lane fill asks for, and most of the spine, so that the cells spread at a
# routable density; free rows stay at the outer ends of the bands, under
# the SRAM strips and in two channels along the spine's edges. The regions are released once the cells are placed, so
# that tree and repair cells stand next to their nets.
proc module_cells {patterns} {
    set members {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[regexp "^${pattern}\[./\]" [path_of $inst]]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

proc cells_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[dict exists $::twin [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $::twin [$master getName]]]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# The first box is the region's main one, which the spare cells take
proc make_region {name box members {more_boxes {}}} {
    set boxes [concat [list $box] $more_boxes]
    set area 0.0
    foreach part $boxes {
        lassign $part lx ly ux uy
        set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
    }
    lassign $box lx ly ux uy
    puts [format "region %-12s %5d cells  box %.1f %.1f %.1f %.1f%s  fill %.2f" $name [llength $members] \
        $lx $ly $ux $uy [expr {[llength $more_boxes] ? " and [llength $more_boxes] more" : ""}] \
        [expr {[cells_area $members] / $area}]]
    if {![llength $members]} {
        return
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach part $boxes {
        lassign $part lx ly ux uy
        odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

proc without {cells taken} {
    lmap inst $cells { expr {[dict exists $taken $inst] ? [continue] : $inst} }
}

proc taken_by {cells} {
    set taken [dict create]
    foreach inst $cells {
        dict set taken $inst 1
    }
    return $taken
}

# Cells on the ports of the host link and of the DAC stream
proc port_cells {pattern} {
    set cells {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp "^${pattern}\[./\]" [path_of $inst]]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    dict values $cells
}

# Flops on the SRAM's signal pins: the DOUT capture flops and the
# registers that drive its inputs
proc sram_cells {macro} {
    set cells {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            if {$output || [$other isOutputSignal]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    dict values $cells
}

# Strips along the SRAMs' pin edges for the cells on their pins
set band_end [dict create]
set strip_cells [dict create]
for {set l 0} {$l < $lanes} {incr l} {
    lassign [dict get $band $l] lx ly ux uy
    set macro [dict get $lane_of_macro $l]
    set pin_cells [sram_cells $macro]
    set macro_box [$macro getBBox]
    set strip_lx [um [$macro_box xMin]]
    set strip_ux [um [$macro_box xMax]]
    set strip_h [expr {[cells_area $pin_cells] / (($strip_ux - $strip_lx) * $sram_strip_density)}]
    set strip_h [expr {ceil($strip_h / $site_h) * $site_h}]
    make_region lane_${l}_sram [list $strip_lx [expr {$uy - $strip_h}] $strip_ux $uy] $pin_cells
    dict set strip_cells $l [taken_by $pin_cells]
    dict set band $l [list $lx $ly $ux [expr {$uy - $strip_h - $hold_channel}]]
}

# ------------------------------------------------------------------
# Port regions at the outer ends of the host and DAC lanes' bands
# ------------------------------------------------------------------
# With a port slice set, a region holds the paths between the signal pins
# of its edge and their first registers, in slices along the edge.

# A clock or reset port reaches a register's clock, set or clear, which
# has an arc on to the register's output, where a data input has none
proc is_clock_or_reset {name} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $name]]] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [llength [get_timing_edges -from $pin]]} {
            return 1
        }
    }
    return 0
}

# Signal ports of one edge, with the middle of each pin in y
proc edge_ports {side} {
    set die [$::block getDieArea]
    set ports [dict create]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {$side eq "west" ? [$box xMin] != [$die xMin] : [$box xMax] != [$die xMax]} continue
        if {[is_clock_or_reset [$bterm getName]]} continue
        dict set ports [$bterm getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $ports
}

# Cells of the unit (pattern) or of the top level from each signal pin of
# one edge through logic to its first registers, or back from an output
# to its registers: each cell with the middles of the pins that it serves
proc port_paths {pattern side} {
    set paths [dict create]
    dict for {name y} [edge_ports $side] {
        set bterm [$::block findBTerm $name]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list [$bterm getNet]]
        set seen [dict create]
        for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set path [path_of $inst]
                    if {[dict exists $seen $inst] || [[$inst getMaster] isBlock] ||
                        (![regexp "^${pattern}\[./\]" $path] && [string match *.* $path])} continue
                    dict set seen $inst 1
                    dict lappend paths $inst $y
                    if {[[$inst getMaster] isSequential]} continue
                    foreach other [$inst getITerms] {
                        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    return $paths
}

# Slices of whole rows, none higher than the port slice, from the lowest to
# the highest pin within the band from ly to uy, each with the cells whose
# pins lie beside it: {ly uy cells} from south to north. A cell of several
# pins goes by their middle.
proc port_slices {paths ly uy} {
    set places [dict map {inst ys} $paths { expr {[tcl::mathop::+ {*}$ys] / [llength $ys]} }]
    set ys    [dict values $places]
    set low   [expr {max($ly, $::core_ly + floor(([tcl::mathfunc::min {*}$ys] - $::core_ly) / $::site_h) * $::site_h)}]
    set high  [expr {min($uy, $::core_ly + ceil(([tcl::mathfunc::max {*}$ys] - $::core_ly) / $::site_h) * $::site_h)}]
    set rows  [expr {max(1, int(floor(($high - $low) / $::site_h + 1e-6)))}]
    set count [expr {int(ceil(double($rows) / max(1, int(floor($::port_slice / $::site_h)))))}]
    set edges {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend edges [expr {$low + ($index * $rows / $count) * $::site_h}]
    }
    set members [lrepeat $count {}]
    dict for {inst y} $places {
        set index 0
        while {$index < $count - 1 && $y >= [lindex $edges [expr {$index + 1}]]} {
            incr index
        }
        lset members $index [concat [lindex $members $index] [list $inst]]
    }
    set slices {}
    for {set index 0} {$index < $count} {incr index} {
        if {[llength [lindex $members $index]]} {
            lappend slices [list [lindex $edges $index] [lindex $edges [expr {$index + 1}]] [lindex $members $index]]
        }
    }
    return $slices
}

# Port region of one unit at one edge: the cells on its ports over the
# band's rows, or its port paths in slices beside their pins, each slice as
# wide as its own cells need. The widest slice keeps the region's name, and
# with it the unit's spare cells. Gives the cells and the widest width.
proc make_port_region {name pattern side lx ux ly uy} {
    if {$::port_slice eq ""} {
        set cells [port_cells $pattern]
        set slices [list [list $ly $uy $cells]]
    } else {
        set paths [port_paths $pattern $side]
        set cells [dict keys $paths]
        set slices [port_slices $paths $ly $uy]
    }
    set widths {}
    foreach slice $slices {
        lassign $slice slice_ly slice_uy members
        set width [expr {max(20.0, [cells_area $members] / (($slice_uy - $slice_ly) * $::pin_region_density))}]
        lappend widths [expr {ceil($width / $::site_w) * $::site_w}]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set main [lsearch -exact -real $widths $widest]
    set index 0
    foreach slice $slices width $widths {
        lassign $slice slice_ly slice_uy members
        if {$side eq "west"} {
            set box [list $lx $slice_ly [expr {$lx + $width}] $slice_uy]
        } else {
            set box [list [expr {$ux - $width}] $slice_ly $ux $slice_uy]
        }
        make_region [expr {$index == $main ? $name : "${name}_$index"}] $box $members
        incr index
    }
    list $cells $widest
}

# Port registers of the host link at the west end of the host lane's band,
# next to its pins
lassign [dict get $band $host_lane] lx ly ux uy
lassign [make_port_region host_pins $host_pattern west $lx $ux $ly $uy] cells width
set host_port_cells [taken_by $cells]
dict set band_end $host_lane [expr {$lx + $width + $free_end_min}]

# Output stage of the DAC stream at the east end of the DAC lane's band
lassign [dict get $band $dac_lane] lx ly ux uy
lassign [make_port_region dac_pins $dac_pattern east $lx $ux $ly $uy] cells width
set dac_port_cells [taken_by $cells]
dict set band_end $dac_lane [expr {$ux - $width - $free_end_min}]

# Lanes over the rest of their bands. With a lane fill set, each region
# is as wide as that fill needs: a band too short for it runs on into the
# spine, and a longer one leaves its spare rows at the outer end, so that
# the datapath stays at the spine end.
set entries {}
for {set l 0} {$l < $lanes} {incr l} {
    lassign [dict get $band $l] lx ly ux uy
    set west [expr {$l < $west_count}]
    if {$west} {
        set lx [expr {[dict exists $band_end $l] ? [dict get $band_end $l] : $lx + $free_end_min}]
    } else {
        set ux [expr {[dict exists $band_end $l] ? [dict get $band_end $l] : $ux - $free_end_min}]
    }
    set cells [without [module_cells [list [format $lane_pattern $l]]] [dict get $strip_cells $l]]
    if {$lane_fill ne ""} {
        set width [expr {ceil([cells_area $cells] / ($lane_fill * ($uy - $ly)) / $site_w) * $site_w}]
        if {$west && $lx + $width > $ux} {
            set ux [expr {$lx + $width}]
        } elseif {$west} {
            set lx [expr {$ux - $width}]
        } elseif {$ux - $width < $lx} {
            set lx [expr {$ux - $width}]
        } else {
            set ux [expr {$lx + $width}]
        }
    }
    if {$west && $ux > $spine_lx} {
        lappend entries [list west $ly $uy $ux]
    } elseif {!$west && $lx < $spine_ux} {
        lappend entries [list east $ly $uy $lx]
    }
    make_region lane_$l [list $lx $ly $ux $uy] $cells
}

# ------------------------------------------------------------------
# Spine: its edges row by row, where bands run into it
# ------------------------------------------------------------------
# Spine edge on one side over the rows from y0 to y1
proc spine_edge {side y0 y1} {
    set edge [expr {$side eq "west" ? $::spine_lx : $::spine_ux}]
    foreach entry $::entries {
        lassign $entry entry_side ly uy x
        if {$entry_side ne $side || $ly >= $y1 || $uy <= $y0} continue
        set edge [expr {$side eq "west" ? max($edge, $x) : min($edge, $x)}]
    }
    return $edge
}

set levels [list $core_ly $core_uy]
foreach entry $entries {
    lappend levels [lindex $entry 1] [lindex $entry 2]
}
set levels [lsort -real -unique $levels]
set slabs {}
set spine_least $spine_w
foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
    set west_edge [spine_edge west $y0 $y1]
    set east_edge [spine_edge east $y0 $y1]
    set spine_least [expr {min($spine_least, $east_edge - $west_edge)}]
    lappend slabs [list $y0 $y1 [expr {$west_edge + $spine_channel}] [expr {$east_edge - $spine_channel}]]
}
if {$spine_least < $spine_min_width} {
    error [format "the lane bands leave the spine %.1f um, less than %.1f um" $spine_least $spine_min_width]
}

# The main box runs the whole height, as wide as the narrowest rows allow,
# and further boxes widen it where the bands leave more room
set main_lx [tcl::mathfunc::max {*}[lmap slab $slabs {lindex $slab 2}]]
set main_ux [tcl::mathfunc::min {*}[lmap slab $slabs {lindex $slab 3}]]
proc add_box {boxes box} {
    lassign [lindex $boxes end] lx ly ux uy
    if {[llength $boxes] && $lx == [lindex $box 0] && $ux == [lindex $box 2] && $uy == [lindex $box 1]} {
        lset boxes end 3 [lindex $box 3]
        return $boxes
    }
    lappend boxes $box
}

set west_boxes {}
set east_boxes {}
foreach slab $slabs {
    lassign $slab y0 y1 lx ux
    if {$lx < $main_lx} {
        set west_boxes [add_box $west_boxes [list $lx $y0 $main_lx $y1]]
    }
    if {$ux > $main_ux} {
        set east_boxes [add_box $east_boxes [list $main_ux $y0 $ux $y1]]
    }
}
set side_boxes [concat $west_boxes $east_boxes]

# Centre, the FIFOs of the host link and the rest of the DAC stream over the
# spine, between channels along its edges for the trees and repairs of the
# lanes' buses. The host link's FIFOs take a third of a band and would
# crowd the host lane, so only its port registers stay by the west pins.
set cells [module_cells $spine_patterns]
lappend cells {*}[without [module_cells [list $host_pattern]] $host_port_cells]
lappend cells {*}[without [module_cells [list $dac_pattern]] $dac_port_cells]
make_region spine [list $main_lx $core_ly $main_ux $core_uy] $cells $side_boxes

puts [format "die %.2f x %.2f um  core %.2f x %.2f um  %d rows of %d sites  spine %.1f um, %.1f um beside the bands  scan cell area %.0f um2  utilization %.1f%%" \
    $die_w $die_h $core_w $core_h $rows $sites $spine_w $spine_least $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

save_stage 2_1_floorplan
