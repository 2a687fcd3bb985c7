# ------------------------------------------------------------------
# pins.tcl  signal pins in the places of release 1.4.1
# ------------------------------------------------------------------

# Every signal pin keeps the edge, place, layer and shape of release 1.4.1,
# so that chip integration can drop a later layout into the same place:
# the host link and timebase on the west edge beside lane 1, the DAC stream
# on the east edge beside lane 4, and the core clock, core reset and scan
# ports at the south end of the spine. The floorplan check holds each pin
# to its edge.
source [file join $flow_dir settings pin_places.tcl]

set all_ports {}
foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend all_ports [$bterm getName]
    }
}

set listed {}
foreach {name layer x y width height} $pin_places {
    if {$name ni $all_ports} {
        error "pin_places.tcl names $name, which the design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend listed $name
}
foreach port $all_ports {
    if {$port ni $listed} {
        error "pin_places.tcl has no place for $port"
    }
}
