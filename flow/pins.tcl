# ------------------------------------------------------------------
# pins.tcl  port sides by interface
# ------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Edge stretch of the middle of a span, in microns
proc middle_of {low high share} {
    set middle [expr {($low + $high) / 2.0}]
    set half   [expr {($high - $low) * $share / 2.0}]
    format "%.2f-%.2f" [expr {$middle - $half}] [expr {$middle + $half}]
}

# West edge: host link and timebase, beside lane 1's band
set west_ports [ports_matching {host_in_* host_out_* step_strobe clk_fab rst_fab_n}]
lassign [dict get $band $host_lane] lx ly ux uy
set_io_pin_constraint -pin_names $west_ports -region left:[middle_of $ly $uy 0.8]

# East edge: DAC stream, beside lane 4's band
set east_ports [ports_matching {dac_*}]
lassign [dict get $band $dac_lane] lx ly ux uy
set_io_pin_constraint -pin_names $east_ports -region right:[middle_of $ly $uy 0.8]

# South end of the spine: core clock, core reset and scan
set south_ports [ports_matching {clk_core rst_core_n scan_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[middle_of $spine_lx $spine_ux 0.6]

set placed_ports [concat $west_ports $east_ports $south_ports]
set all_ports    [ports_matching {*}]
if {[llength $placed_ports] != [llength $all_ports]} {
    error "ports without a side: [lmap port $all_ports { expr {$port in $placed_ports ? [continue] : $port} }]"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
