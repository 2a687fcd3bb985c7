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
read_def $::env(ECO_DIR)/1_connect.def

set block  [ord::get_db_block]
set out    $::env(ECO_DIR)
set layers $::env(ECO_LAYERS)

# ------------------------------------------------------------------
# Nets of the fix
# ------------------------------------------------------------------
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
set held_nets  {}
set held_boxes 0
set old_layers [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set name [$net getName]
    if {[dict exists $touched $name]} {
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {![$shape isVia]} {
                    dict set old_layers [[$shape getTechLayer] getName] 1
                }
            }
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} continue

    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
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
        incr held_boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as $held_boxes special shapes, [dict size $touched] nets to route"
puts "eco: layers of the fix's nets before it: [lsort [dict keys $old_layers]]"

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
# Routed nets of the fix
# ------------------------------------------------------------------
set unrouted {}
foreach name [dict keys $touched] {
    if {[dict get $touched $name] ne "emptied" && [[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: nets left without a route: $unrouted"
}
# The held wiring stays in the connected DEF; this one carries the new
# routes alone
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $out/2_route.def
