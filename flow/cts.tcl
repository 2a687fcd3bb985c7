# ------------------------------------------------------------------
# cts.tcl  clock trees, SRAM clocks on the register tree, repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(STAGE_INPUT)
load_constraints

set block [ord::get_db_block]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# SRAM clock pins off the tree while it is built
# ------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, ahead of
# or behind the lane registers. Each SRAM is hung on a branch of the
# register tree afterwards. Its peers are the registers on its own clock net;
# clock gates are none, since a gated branch starts a whole branch earlier.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set peers {}
    foreach iterm [$net getITerms] {
        set peer [$iterm getInst]
        if {$peer ne $inst && [[$iterm getMTerm] getName] eq "CLK" && [[$peer getMaster] findMTerm GCLK] eq "NULL"} {
            lappend peers $peer
        }
    }
    $pin disconnect
    lappend sram_clocks [list $inst $peers $net]
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
run_hook pre_cts
source $flow_dir/clock_tree.tcl

# ------------------------------------------------------------------
# SRAM clocks on the register tree, a little ahead of the registers
# ------------------------------------------------------------------
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

proc clock_arrival {buffer} {
    get_property [get_pins [$buffer getName]/X] arrival_max_rise
}

proc distance_to {inst x y} {
    lassign [centre_of $inst] px py
    expr {(abs($px - $x) + abs($py - $y)) / double([$::block getDbUnitsPerMicron])}
}

# Buffered nets below a root net, through buffers alone, since a gated
# branch is no place for an SRAM clock
proc tree_nets {root} {
    set nets {}
    set next [list $root]
    while {[llength $next]} {
        set net  [lindex $next 0]
        set next [lrange $next 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                lappend nets [list $output $inst]
                lappend next $output
            }
        }
    }
    return $nets
}

# Each SRAM takes the branch near its clock pin whose arrival lies closest
# to sram_clock_lead ahead of the registers around it. That shortens the
# read path into the capture flops and eases hold at the SRAM's inputs,
# whose setup has time to spare.
foreach item $sram_clocks {
    lassign $item inst peers net
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The lane's free registers follow their logic, so where none lies
    # within the radius the nearest few stand for the registers around it
    set near {}
    foreach peer $peers {
        lappend near [list [distance_to $peer $x $y] $peer]
    }
    set near [lsort -real -index 0 $near]
    set around [lmap item $near { expr {[lindex $item 0] <= $sram_clock_radius ? [lindex $item 1] : [continue]} }]
    if {![llength $around]} {
        set around [lmap item [lrange $near 0 [expr {$sram_clock_peers - 1}]] { lindex $item 1 }]
    }
    set arrivals {}
    foreach peer $around {
        foreach iterm [[[$peer findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend arrivals [clock_arrival [$iterm getInst]]
            }
        }
    }
    if {![llength $arrivals]} {
        error "SRAM [$inst getName] has no free register on its clock"
    }
    set arrivals [lsort -real $arrivals]
    set reference [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set target [expr {$reference - $sram_clock_lead}]

    set best ""
    foreach candidate [tree_nets $net] {
        lassign $candidate branch buffer
        if {[llength [$branch getITerms]] > $cluster_size} continue
        if {[distance_to $buffer $x $y] > $sram_branch_radius} continue
        set miss [expr {abs([clock_arrival $buffer] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $branch
            set best_miss $miss
            set best_arrival [clock_arrival $buffer]
        }
    }
    if {$best eq ""} {
        error "SRAM [$inst getName] has no branch of [$net getName] within $sram_branch_radius um"
    }
    [$inst findITerm A_CLK] connect $best
    puts [format "SRAM %s clocked from %s at %.3f ns, registers around it at %.3f ns" \
        [$inst getName] [$best getName] $best_arrival $reference]
}

# ------------------------------------------------------------------
# Repair with the built tree
# ------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew >> $build_dir/reports/4_cts.rpt
foreach corner $corners {
    report_clock_latency -corner $corner -include_internal_latency >> $build_dir/reports/4_cts.rpt
}
save_stage 4_cts
