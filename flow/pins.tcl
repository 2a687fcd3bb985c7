# ------------------------------------------------------------------
# pins.tcl  signal pins in the places of the level's list
# ------------------------------------------------------------------

# Every signal pin of the engine keeps the edge, place, layer and shape of
# release 1.4.1, so that chip integration can drop a later layout into the
# same place: the host link and timebase on the west edge beside lane 1,
# the DAC stream on the east edge beside lane 4, and the core clock, core
# reset and scan ports at the south end of the spine. The derivative keeps
# the same edges and order from a list of its own, moved with its tiles.
# The floorplan check holds each pin to its edge.
set pin_list [dict get {
    rovuma_bse     pin_places.tcl
    rovuma_bse_448 pin_places_448.tcl
} $design_top]
source [file join $flow_dir settings $pin_list]

set all_ports {}
foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend all_ports [$bterm getName]
    }
}

set listed {}
foreach {name layer x y width height} $pin_places {
    if {$name ni $all_ports} {
        error "$pin_list names $name, which the design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend listed $name
}
foreach port $all_ports {
    if {$port ni $listed} {
        error "$pin_list has no place for $port"
    }
}
