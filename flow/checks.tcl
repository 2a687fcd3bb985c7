# ------------------------------------------------------------------
# checks.tcl  constraint, macro and supply checks of a placed stage
# ------------------------------------------------------------------

set failures {}

# Constraints: every endpoint timed, every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "constraints leave endpoints unconstrained or registers unclocked"
}

# Macros: fixed, inside the core, on the grid, apart, in their column's orientation
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db] getTech]
set step  [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step || $y % $step} {
        lappend failures "$name is off the manufacturing grid"
    }
    set west [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2}]
    set wanted [expr {$west ? $west_orientation : $east_orientation}]
    if {[$inst getOrient] ne $wanted} {
        lappend failures "$name is [$inst getOrient], not $wanted"
    }
    foreach other $boxes {
        lassign $other other_name lx ly ux uy
        if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
            lappend failures "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: each net one connected grid, reaching every supply pin; cells
# count once they stand legally in the rows
set grid_options [expr {[info exists check_grid_only] && $check_grid_only ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    error "checks failed:\n  [join $failures "\n  "]"
}
puts "checks: constraints, macros and supplies pass"
