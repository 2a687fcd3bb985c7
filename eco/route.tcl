# ------------------------------------------------------------------
# route.tcl  routes of the fix's nets, all other wiring held
# ------------------------------------------------------------------

# A scratch design from the connected DEF: every net that the fix leaves
# alone becomes special, its shapes special wires, so that the router can
# neither move nor reroute it. The router moves neighbours of a changed net
# otherwise, whatever their wire type or hold.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DIR)/1_trim.def

set block  [ord::get_db_block]
set out    $::env(ECO_DIR)
set layers $::env(ECO_LAYERS)

# ------------------------------------------------------------------
# Nets of the fix
# ------------------------------------------------------------------
set new_pins [dict create]
set list [open $out/pins.txt]
while {[gets $list line] >= 0} {
    lassign $line name status inst pin
    if {$status eq "new"} {
        dict set new_pins $name,[string map {\\ {}} $inst],$pin 1
    }
}
close $list

set touched [dict create]
set list [open $out/touched_nets.txt]
while {[gets $list line] >= 0} {
    lassign $line name change
    dict set touched $name $change
}
close $list

# ------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------
# Each net that gains pins keeps only its new pins and its branch point, so
# that the router draws the branch and leaves the kept wiring alone
set routed [dict create]
set list [open $out/targets.txt]
while {[gets $list line] >= 0} {
    lassign $line name kind inst pin
    dict set routed $name [list $kind $inst $pin]
}
close $list

proc hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    set boxes 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    return $boxes
}

set held_nets  {}
set held_boxes 0
set detached   0
set aside      [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [string map {\\ {}} [$net getName]]
    incr held_boxes [hold $net]
    if {![dict exists $routed $name]} {
        $net setSpecial
        lappend held_nets $net
        continue
    }
    lappend held_nets $net
    lassign [dict get $routed $name] kind target_inst target_pin
    if {$kind eq "whole"} continue
    foreach iterm [$net getITerms] {
        set inst [string map {\\ {}} [[$iterm getInst] getName]]
        if {$inst eq $target_inst && [[$iterm getMTerm] getName] eq $target_pin} continue
        if {[dict exists $::new_pins $name,$inst,[[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        dict set aside $inst/[[$iterm getMTerm] getName] [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $iterm disconnect
        incr detached
    }
}
puts "eco: [llength $held_nets] nets held as $held_boxes special shapes, [dict size $routed] nets to route, $detached kept pins set aside"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers
set_thread_count $::env(THREADS)
global_route -verbose
detailed_route -output_drc $out/2_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------
# A kept pin set aside still carries its net's held via, which the router
# reports as a short and a Metal1 area below the minimum there. These go
# away when the pin rejoins its net; any other violation is the fix's.
proc set_aside_at {net x0 y0 x1 y1} {
    dict for {key pin} $::aside {
        lassign $pin name px0 py0 px1 py1
        if {$name eq $net && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
            return 1
        }
    }
    return 0
}

set dbu      [$block getDbUnitsPerMicron]
set faults   {}
set artefacts 0
set report   [open $out/2_route_drc.rpt]
set kind     {}
set sources  {}
while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set known 0
        foreach source $sources {
            if {[regexp {^iterm:(.*)$} $source -> pin] && [dict exists $aside [string map {\\ {}} $pin]]} {
                set known 1
            }
        }
        if {!$known && $kind eq "Min Area" && [llength $sources] == 1 && [regexp {^net:(.*)$} $sources -> net]} {
            set known [set_aside_at [string map {\\ {}} $net] $x0 $y0 $x1 $y1]
        }
        if {$known} {
            incr artefacts
        } else {
            lappend faults "$kind on $layer ($sources)"
        }
    } elseif {[string trim $line] ne ""} {
        error "eco: unparsed line in the router's violation report: $line"
    }
}
close $report
puts "eco: [llength $faults] violations of the fix's routes, $artefacts at kept pins set aside"
if {[llength $faults]} {
    error "eco: the fix's routes leave [llength $faults] violations: [lrange $faults 0 4]"
}

# ------------------------------------------------------------------
# Routed nets of the fix
# ------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $routed $name] && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: nets left without a route: $unrouted"
}

# The held and kept wiring stays in the cut DEF; this one carries the new
# routes alone
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    if {[$net isSpecial]} {
        $net clearSpecial
    }
}
write_def $out/2_route.def
