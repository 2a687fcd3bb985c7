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
set west_count   [expr {($lanes + 1) / 2}]
set tile_h       [expr {$core_h / $west_count}]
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
    set tile_uy [expr {$core_uy - $tile * $tile_h}]
    set tile_ly [expr {$tile_uy - $tile_h}]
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
    set band_ly [expr {($tile == $west_count - 1) ? $core_ly : $tile_ly}]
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
# placement. The regions take the whole of each band and most of the spine,
# so that the cells spread at a routable density; free rows stay at the
# outer ends of the bands, under the SRAM strips and in two channels along
# the spine's edges. The regions are released once the cells are placed, so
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

proc make_region {name box members} {
    lassign $box lx ly ux uy
    puts [format "region %-12s %5d cells  box %.1f %.1f %.1f %.1f  fill %.2f" $name [llength $members] \
        $lx $ly $ux $uy [expr {[cells_area $members] / (($ux - $lx) * ($uy - $ly))}]]
    if {![llength $members]} {
        return
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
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

# Port registers of the host link at the west end of lane 1's band, next to
# its pins
set cells [port_cells $host_pattern]
set host_port_cells [taken_by $cells]
lassign [dict get $band $host_lane] lx ly ux uy
set width [expr {max(20.0, [cells_area $cells] / (($uy - $ly) * $pin_region_density))}]
set width [expr {ceil($width / $site_w) * $site_w}]
make_region host_pins [list $lx $ly [expr {$lx + $width}] $uy] $cells
dict set band_end $host_lane [expr {$lx + $width + $free_end_min}]

# Output stage of the DAC stream at the east end of lane 4's band
set cells [port_cells $dac_pattern]
set dac_port_cells [taken_by $cells]
lassign [dict get $band $dac_lane] lx ly ux uy
set width [expr {max(20.0, [cells_area $cells] / (($uy - $ly) * $pin_region_density))}]
set width [expr {ceil($width / $site_w) * $site_w}]
make_region dac_pins [list [expr {$ux - $width}] $ly $ux $uy] $cells
dict set band_end $dac_lane [expr {$ux - $width - $free_end_min}]

# Lanes over the rest of their bands
for {set l 0} {$l < $lanes} {incr l} {
    lassign [dict get $band $l] lx ly ux uy
    if {$l < $west_count} {
        set lx [expr {[dict exists $band_end $l] ? [dict get $band_end $l] : $lx + $free_end_min}]
    } else {
        set ux [expr {[dict exists $band_end $l] ? [dict get $band_end $l] : $ux - $free_end_min}]
    }
    set cells [without [module_cells [list [format $lane_pattern $l]]] [dict get $strip_cells $l]]
    make_region lane_$l [list $lx $ly $ux $uy] $cells
}

# Centre, the FIFOs of the host link and the rest of the DAC stream over the
# spine, between channels along its edges for the trees and repairs of the
# lanes' buses. The host link's FIFOs take a third of a band and would
# crowd lane 1, so only its port registers stay by the west pins.
set cells [module_cells $spine_patterns]
lappend cells {*}[without [module_cells [list $host_pattern]] $host_port_cells]
lappend cells {*}[without [module_cells [list $dac_pattern]] $dac_port_cells]
make_region spine [list [expr {$spine_lx + $spine_channel}] $core_ly [expr {$spine_ux - $spine_channel}] $core_uy] $cells

puts [format "die %.2f x %.2f um  core %.2f x %.2f um  spine %.1f um  scan cell area %.0f um2  utilization %.1f%%" \
    $die_w $die_h $core_w $core_h $spine_w $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

save_stage 2_1_floorplan
