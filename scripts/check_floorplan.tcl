# ------------------------------------------------------------------
# check_floorplan.tcl  floorplan and scan targets of the placed block
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
set target_utilization    0.46
set utilization_tolerance 0.01
set target_aspect         1.3
set aspect_tolerance      0.01
set keepout_pin_edge      20.0
set keepout_other         10.0
set spine_least           250.0
set chain_count           8
set chain_spread          0.02
set west_orientation      R0
set east_orientation      MY
set lowest_signal_layer   Metal2
set highest_layer         TopMetal1
set chip_layer            TopMetal2

set side_rules {
    west  {host_in_* host_out_* step_strobe clk_fab rst_fab_n}
    east  {dac_*}
    south {clk_core rst_core_n scan_*}
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set passed 0
set failed 0

proc result {verdict name text} {
    puts [format "%-4s  %-20s %s" $verdict $name $text]
    if {$verdict eq "PASS"} {
        incr ::passed
    } else {
        incr ::failed
    }
}

# A check that raises an error could not be measured, which fails it
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result FAIL $name "not measured: $message"
    }
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
    return $::env($name)
}

# Lines of the named sections of a DEF, and its header statements
proc def_sections {file names} {
    set channel [open $file]
    set found [dict create]
    set inside ""
    while {[gets $channel line] >= 0} {
        if {$inside eq ""} {
            set word [lindex [split [string trim $line]] 0]
            if {$word in $names} {
                set inside $word
                dict set found $word {}
                dict set found "$word count" [lindex [split [string trim $line]] 1]
            } elseif {$word in {UNITS DIEAREA}} {
                dict set found $word [string trim $line]
            }
        } elseif {[string match "END $inside*" [string trim $line]]} {
            set inside ""
        } else {
            dict lappend found $inside $line
        }
    }
    close $channel
    if {$inside ne ""} {
        error "$file ends inside $inside"
    }
    foreach name [concat $names UNITS DIEAREA] {
        if {![dict exists $found $name]} {
            error "no $name in $file"
        }
    }
    return $found
}

# Lane band regions of a floorplan DEF in microns: {name lx ly ux uy}, one
# for each box. A region of many boxes runs over several lines.
proc lane_bands {file} {
    set found [def_sections $file REGIONS]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} [dict get $found UNITS] -> units]} {
        error "unparsed UNITS line in $file"
    }
    set bands {}
    set statement ""
    foreach line [dict get $found REGIONS] {
        set statement [string trim "$statement [string trim $line]"]
        if {$statement eq "" || [string index $statement end] ne ";"} continue
        if {![regexp {^-\s+(\S+)\s+(.*);$} $statement -> name rest]} {
            error "unparsed region in $file: $statement"
        }
        set statement ""
        if {![regexp {^lane_\d+$} $name]} continue
        set rects [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $rest]
        if {![llength $rects]} {
            error "region $name in $file has no box"
        }
        foreach {all x0 y0 x1 y1} $rects {
            lappend bands [list $name [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        }
    }
    if {$statement ne ""} {
        error "$file ends a region without its semicolon"
    }
    if {![llength $bands]} {
        error "no lane region in $file"
    }
    return $bands
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
set script_dir [file dirname [file normalize [info script]]]
if {[catch {
    set tech_lef      [need_env TECH_LEF]
    set cell_lef      [need_env CELL_LEF]
    set sram_lef      [need_env SRAM_LEF]
    set placed_def    [need_env PLACED_DEF]
    set floorplan_def [need_env FLOORPLAN_DEF]
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $placed_def
} message]} {
    result FAIL inputs $message
    puts "$passed passed, $failed failed"
    exit 1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------
# The settings read the kit's paths from the environment, so they are
# read apart, with a stand-in for each path that the shell leaves out.
check settings {
    set settings_file [file join $script_dir .. flow settings.tcl]
    set reader [interp create]
    foreach name {PLATFORM_DIR FLOW_BUILD TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW CELL_LIB_FAST
                  SRAM_LIB_SLOW SRAM_LIB_FAST FLOW_SDC} {
        if {![$reader eval [list info exists ::env($name)]]} {
            $reader eval [list set ::env($name) unset]
        }
    }
    $reader eval [list source $settings_file]
    set expected [list \
        utilization     $target_utilization \
        aspect          $target_aspect \
        halo_pin_edge   $keepout_pin_edge \
        halo_other      $keepout_other \
        west_orientation $west_orientation \
        east_orientation $east_orientation \
        scan_chain_count $chain_count \
        signal_layers   "$lowest_signal_layer-$highest_layer"]
    set wrong {}
    foreach {name value} $expected {
        set given [$reader eval [list set $name]]
        if {[string is double -strict $value] ? $given != $value : $given ne $value} {
            lappend wrong "$name = $given (target $value)"
        }
    }
    set spine_setting [$reader eval {set spine_min_width}]
    if {$spine_setting < $spine_least} {
        lappend wrong "spine_min_width = $spine_setting (target at least $spine_least)"
    }
    lassign [split [$reader eval {set clock_layers}] -] clock_low clock_high
    set low_level  [[$tech findLayer $lowest_signal_layer] getRoutingLevel]
    set high_level [[$tech findLayer $highest_layer] getRoutingLevel]
    foreach layer [list $clock_low $clock_high] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getRoutingLevel] < $low_level || [$found getRoutingLevel] > $high_level} {
            lappend wrong "clock_layers reach $layer"
        }
    }
    interp delete $reader
    foreach name [array names ::env] {
        if {$::env($name) eq "unset"} {
            unset ::env($name)
        }
    }
    if {[llength $wrong]} {
        result FAIL settings [join $wrong {; }]
    } else {
        result PASS settings "flow/settings.tcl holds every target"
    }
}

# ------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------
# Cells of the scan netlist and the SRAMs over the core, taken from the
# floorplan's DEF, before placement adds its buffers.
check utilization {
    set floorplan [def_sections $floorplan_def COMPONENTS]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} [dict get $floorplan UNITS] -> def_units]} {
        error "unparsed UNITS line in $floorplan_def"
    }
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [dict get $floorplan DIEAREA] -> dx0 dy0 dx1 dy1]} {
        error "unparsed DIEAREA line in $floorplan_def"
    }
    if {$dx0 * $dbu != [$die xMin] * $def_units || $dx1 * $dbu != [$die xMax] * $def_units ||
        $dy0 * $dbu != [$die yMin] * $def_units || $dy1 * $dbu != [$die yMax] * $def_units} {
        error "the floorplan's die differs from the placed one"
    }
    set area  0.0
    set count 0
    foreach line [dict get $floorplan COMPONENTS] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "unknown master $master_name of $name"
            }
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr count
        } elseif {![regexp {^\s*\+} $line]} {
            error "unparsed line in COMPONENTS: [string trim $line]"
        }
    }
    set declared [dict get $floorplan "COMPONENTS count"]
    if {$count != $declared} {
        error "$count components read, $declared declared"
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set value [expr {$area / $core_area}]
    set verdict [expr {abs($value - $target_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}]
    result $verdict utilization [format "%.1f%% of the core (%.0f um2 of %.0f um2, %d cells and SRAMs), target %.0f%% +- %.0f" \
        [expr {100 * $value}] $area $core_area $count [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
check outline {
    set width  [expr {$die_ux - $die_lx}]
    set height [expr {$die_uy - $die_ly}]
    set ratio  [expr {$width / $height}]
    set verdict [expr {abs($ratio / $target_aspect - 1) <= $aspect_tolerance ? "PASS" : "FAIL"}]
    result $verdict outline [format "die %.2f x %.2f um, W/H %.4f, target %.2f +- %.0f%%" \
        $width $height $ratio $target_aspect [expr {100 * $aspect_tolerance}]]
}

# ------------------------------------------------------------------
# SRAMs: pin edge, orientation, keep-outs, spine
# ------------------------------------------------------------------
# The pin edge is the side of the placed macro that its signal pins touch
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        foreach {side touches} [list \
            south [expr {[$pin yMin] - [$box yMin] < 1000}] \
            north [expr {[$box yMax] - [$pin yMax] < 1000}] \
            west  [expr {[$pin xMin] - [$box xMin] < 1000}] \
            east  [expr {[$box xMax] - [$pin xMax] < 1000}]] {
            if {$touches} {
                dict incr sides $side
            }
        }
    }
    set best ""
    set most 0
    dict for {side count} $sides {
        if {$count > $most} {
            set best $side
            set most $count
        }
    }
    return $best
}

set keepouts {}
check macros {
    if {![llength $macros]} {
        error "no SRAM in the placed design"
    }
    set wrong {}
    set die_middle [expr {($die_lx + $die_ux) / 2}]
    set west_count 0
    set east_count 0
    foreach inst $macros {
        set box   [$inst getBBox]
        set edge  [pin_edge $inst]
        set west  [expr {[um [$box xMax]] <= $die_middle}]
        set east  [expr {[um [$box xMin]] >= $die_middle}]
        set want  [expr {$west ? $west_orientation : $east_orientation}]
        set orient [$inst getOrient]
        if {!$west && !$east} {
            lappend wrong "[$inst getName] straddles the die's middle"
        } elseif {$orient ne $want} {
            lappend wrong "[$inst getName] $orient (target $want)"
        }
        if {$edge ne "south"} {
            lappend wrong "[$inst getName] pins face $edge"
        }
        incr [expr {$west ? "west_count" : "east_count"}]
        set margin [dict create south $keepout_other north $keepout_other west $keepout_other east $keepout_other]
        dict set margin $edge $keepout_pin_edge
        lappend keepouts [list $inst [expr {$west ? "west" : "east"}] \
            [expr {[um [$box xMin]] - [dict get $margin west]}] [expr {[um [$box yMin]] - [dict get $margin south]}] \
            [expr {[um [$box xMax]] + [dict get $margin east]}] [expr {[um [$box yMax]] + [dict get $margin north]}]]
    }
    if {!$west_count || !$east_count} {
        lappend wrong "$west_count SRAMs west and $east_count east"
    }
    if {[llength $wrong]} {
        result FAIL macros [join $wrong {; }]
    } else {
        result PASS macros "[llength $macros] SRAMs, $west_count west $west_orientation and $east_count east $east_orientation, pins south"
    }
}

check keepouts {
    if {![llength $keepouts]} {
        error "no SRAM keep-out to check"
    }
    set inside {}
    foreach cell $cells {
        set box [$cell getBBox]
        set lx [um [$box xMin]]
        set ly [um [$box yMin]]
        set ux [um [$box xMax]]
        set uy [um [$box yMax]]
        foreach keepout $keepouts {
            lassign $keepout inst column kx0 ky0 kx1 ky1
            if {$lx < $kx1 - 1e-3 && $ux > $kx0 + 1e-3 && $ly < $ky1 - 1e-3 && $uy > $ky0 + 1e-3} {
                lappend inside "[$cell getName] by [$inst getName]"
            }
        }
    }
    if {[llength $inside]} {
        result FAIL keepouts "[llength $inside] cells inside a keep-out, such as [lrange $inside 0 2]"
    } else {
        result PASS keepouts [format "no cell within %.0f um of a pin edge or %.0f um of another SRAM edge (%d cells)" \
            $keepout_pin_edge $keepout_other [llength $cells]]
    }
}

set spine_lx ""
set spine_ux ""
check spine {
    if {![llength $keepouts]} {
        error "no SRAM columns to measure"
    }
    foreach keepout $keepouts {
        lassign $keepout inst column kx0 ky0 kx1 ky1
        if {$column eq "west"} {
            set spine_lx [expr {$spine_lx eq "" ? $kx1 : max($spine_lx, $kx1)}]
        } else {
            set spine_ux [expr {$spine_ux eq "" ? $kx0 : min($spine_ux, $kx0)}]
        }
    }
    if {$spine_lx eq "" || $spine_ux eq ""} {
        error "the SRAMs form one column"
    }
    set width [expr {$spine_ux - $spine_lx}]
    result [expr {$width >= $spine_least ? "PASS" : "FAIL"}] spine \
        [format "%.1f um between the columns' keep-outs (x %.1f to %.1f), target at least %.0f" $width $spine_lx $spine_ux $spine_least]
}

# A lane band may run on into the spine, which must then keep its least
# width beside the band's end, up to the other column or to a band from it
set bands {}
check bands {
    if {$spine_lx eq "" || $spine_ux eq ""} {
        error "no spine to measure"
    }
    set bands [lane_bands $floorplan_def]
    set least ""
    foreach band $bands {
        lassign $band name lx ly ux uy
        set west [expr {$lx + $ux < $die_lx + $die_ux}]
        set low  [expr {$west ? $ux : $spine_lx}]
        set high [expr {$west ? $spine_ux : $lx}]
        foreach other $bands {
            lassign $other other_name olx oly oux ouy
            if {$oly >= $uy || $ouy <= $ly} continue
            if {$west && $olx + $oux > $die_lx + $die_ux} {
                set high [expr {min($high, $olx)}]
            } elseif {!$west && $olx + $oux < $die_lx + $die_ux} {
                set low [expr {max($low, $oux)}]
            }
        }
        if {$least eq "" || $high - $low < [lindex $least 0]} {
            set least [list [expr {$high - $low}] $name]
        }
    }
    lassign $least width name
    result [expr {$width >= $spine_least ? "PASS" : "FAIL"}] bands \
        [format "spine at least %.1f um beside every lane band (%d bands, least beside %s), target at least %.0f" \
            $width [llength $bands] $name $spine_least]
}

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------
check pins {
    set wrong  {}
    set counts [dict create west 0 east 0 south 0]
    set outside_spine {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set want ""
        foreach {side patterns} $side_rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set want $side
                    break
                }
            }
            if {$want ne ""} break
        }
        if {$want eq ""} {
            lappend wrong "$name has no side rule"
            continue
        }
        set boxes [$bterm getBPins]
        if {![llength $boxes]} {
            lappend wrong "$name has no pin shape"
            continue
        }
        set box [$bterm getBBox]
        set lx [um [$box xMin]]
        set ly [um [$box yMin]]
        set ux [um [$box xMax]]
        set uy [um [$box yMax]]
        set side ""
        if {abs($lx - $die_lx) < 1e-3} { set side west }
        if {abs($ux - $die_ux) < 1e-3} { set side east }
        if {abs($ly - $die_ly) < 1e-3} { set side south }
        if {abs($uy - $die_uy) < 1e-3} { set side north }
        if {$side ne $want} {
            lappend wrong [format "%s on the %s edge at (%.1f, %.1f), target %s" $name [expr {$side eq "" ? "no" : $side}] $lx $ly $want]
            continue
        }
        dict incr counts $side
        if {$side eq "south" && $spine_lx ne "" && $spine_ux ne "" && ($lx < $spine_lx || $ux > $spine_ux)} {
            lappend outside_spine $name
        }
    }
    # At the south edge the spine ends where the lowest bands end
    if {[llength $bands]} {
        set bottom [tcl::mathfunc::min {*}[lmap band $bands {lindex $band 2}]]
        set south_lx $spine_lx
        set south_ux $spine_ux
        foreach band $bands {
            lassign $band name lx ly ux uy
            if {$ly > $bottom + 1e-3} continue
            if {$lx + $ux < $die_lx + $die_ux} {
                set south_lx [expr {max($south_lx, $ux)}]
            } else {
                set south_ux [expr {min($south_ux, $lx)}]
            }
        }
        foreach bterm [$block getBTerms] {
            set box [$bterm getBBox]
            if {[$bterm getSigType] in {POWER GROUND} || abs([um [$box yMin]] - $die_ly) >= 1e-3} continue
            if {[um [$box xMin]] < $south_lx || [um [$box xMax]] > $south_ux} {
                lappend outside_spine [$bterm getName]
            }
        }
    } else {
        lappend wrong "no lane bands to bound the spine's south end"
    }
    set outside_spine [lsort -unique $outside_spine]
    if {[llength $outside_spine]} {
        lappend wrong "[llength $outside_spine] south pins outside the spine, such as [lrange $outside_spine 0 2]"
    }
    if {[llength $wrong]} {
        result FAIL pins "[llength $wrong] faults: [join [lrange $wrong 0 4] {; }]"
    } else {
        result PASS pins [format "%d west, %d east, %d south within the spine's south end (x %.1f to %.1f)" \
            [dict get $counts west] [dict get $counts east] [dict get $counts south] $south_lx $south_ux]
    }
}

# ------------------------------------------------------------------
# Scan chains, traced through the netlist's scan connections
# ------------------------------------------------------------------
# Output pin of a buffer, delay cell or inverter, which the repair puts on scan nets
proc repeater_output {master} {
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        return X
    }
    if {[string match sg13g2_inv_* $name]} {
        return Y
    }
    return ""
}

proc is_lockup {master} {
    set gate [expr {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
    expr {$gate && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"}
}

# A net that the scan enable port drives through repeaters
proc is_scan_enable {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [repeater_output [[$driver getInst] getMaster]] eq ""} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The scan elements a net feeds, through repeaters and through multiplexers
# that the scan enable switches to it (a metal fix's scan data path):
# {kind instance-or-port}
proc scan_loads {net {depth 0}} {
    if {$depth > 64} {
        error "repeaters on [$net getName] nest too deep"
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {$pin eq "D" && [is_lockup $master]} {
            lappend loads [list lockup $inst]
        } elseif {[repeater_output $master] ne ""} {
            set out [$inst findITerm [repeater_output $master]]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
            }
        } elseif {$pin eq "A1" && [string match sg13g2_mux2_* [$master getName]] &&
                  [is_scan_enable [[$inst findITerm S] getNet]]} {
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $loads
}

# Clock port of a register, through clock buffers, inverters and gates.
# Each net's answer is kept, since a clock net has thousands of loads.
set clock_of_net [dict create]

proc clock_port {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set path {}
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[dict exists $::clock_of_net $name]} {
            set port [dict get $::clock_of_net $name]
            break
        }
        lappend path $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input "NULL"
        foreach input_name {CLK A} {
            set input [[$driver getInst] findITerm $input_name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $path {
        dict set ::clock_of_net $name $port
    }
    return $port
}

check chains {
    # A spare flop that a fix puts on a chain is named in the chain listing
    # and counts as a chain flop; every other spare flop stays off the chains
    set listed [dict create]
    if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
        set listing [open $::env(SCAN_CHAINS)]
        while {[gets $listing line] >= 0} {
            if {[string match "#*" $line]} continue
            if {[llength $line] != 4} {
                error "scan chain listing: unparsed line '$line'"
            }
            dict set listed [lindex $line 2] 1
        }
        close $listing
    }
    set scan_flops {}
    set plain_flops {}
    set spare_flops {}
    set stitched_spares 0
    foreach inst $cells {
        set master [$inst getMaster]
        set name [string map {\\ {}} [$inst getName]]
        if {[$master findMTerm SCD] ne "NULL" && [string match spare_* $name] && [dict exists $listed $name]} {
            dict set scan_flops [$inst getName] $inst
            incr stitched_spares
        } elseif {[$master findMTerm SCD] ne "NULL" && [string match spare_* $name]} {
            lappend spare_flops [$inst getName]
        } elseif {[$master findMTerm SCD] ne "NULL"} {
            dict set scan_flops [$inst getName] $inst
        } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            lappend plain_flops [$inst getName]
        }
    }
    if {![dict size $scan_flops]} {
        error "no scan flop in the placed design"
    }

    set wrong   {}
    set lengths {}
    set seen    [dict create]
    set lockups 0
    for {set c 0} {$c < $chain_count} {incr c} {
        set port [$block findBTerm "scan_in\[$c\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend wrong "scan_in\[$c\] drives nothing"
            lappend lengths 0
            continue
        }
        set net      [$port getNet]
        set length   0
        set clock    ""
        set latched  0
        set last     ""
        set ended    ""
        while {1} {
            set loads [scan_loads $net]
            set next [lsearch -all -inline -not -index 0 $loads port]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[llength $next] + [llength $ports] == 0} {
                lappend wrong "chain $c breaks after [expr {$last eq "" ? "scan_in\[$c\]" : [$last getName]}]"
                break
            }
            if {[llength $next] > 1 || ([llength $next] && [llength $ports])} {
                lappend wrong "chain $c forks after [expr {$last eq "" ? "scan_in\[$c\]" : [$last getName]}]"
                break
            }
            if {[llength $ports]} {
                set ended [lindex $ports 0 1]
                break
            }
            lassign [lindex $next 0] kind inst
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                lappend wrong "chain $c meets $name again"
                break
            }
            dict set seen $name $c
            if {$kind eq "lockup"} {
                set latched 1
                incr lockups
                set out [$inst findITerm Q]
            } else {
                set here [clock_port $inst CLK]
                if {$here eq ""} {
                    lappend wrong "$name has no clock port"
                } elseif {$clock ne "" && $here ne $clock && !$latched} {
                    lappend wrong "chain $c passes from $clock to $here at $name without a lockup latch"
                }
                set clock   $here
                set latched 0
                set last    $inst
                incr length
                set out [$inst findITerm Q]
            }
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                lappend wrong "chain $c breaks at $name"
                break
            }
            set net [$out getNet]
        }
        if {$ended ne "" && $ended ne "scan_out\[$c\]"} {
            lappend wrong "chain $c ends at $ended"
        }
        if {$last ne "" && [string match *sync?stage1* [$last getName]]} {
            lappend wrong "chain $c ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }

    set off {}
    dict for {name inst} $scan_flops {
        if {![dict exists $seen $name]} {
            lappend off $name
        }
    }
    if {[llength $off]} {
        lappend wrong "[llength $off] scan flops on no chain, such as [lrange $off 0 2]"
    }
    foreach name $spare_flops {
        if {[dict exists $seen $name]} {
            lappend wrong "spare flop $name on chain [dict get $seen $name]"
        }
    }
    if {[llength $plain_flops]} {
        lappend wrong "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 2]"
    }
    set total [tcl::mathop::+ {*}$lengths]
    set mean  [expr {$total / double($chain_count)}]
    set bound [expr {max(1.0, $chain_spread * $mean)}]
    foreach length $lengths {
        if {abs($length - $mean) > $bound} {
            lappend wrong [format "lengths %s differ from their mean %.1f by more than %.1f" $lengths $mean $bound]
            break
        }
    }
    if {[llength $wrong]} {
        result FAIL chains "[llength $wrong] faults: [join [lrange $wrong 0 4] {; }]"
    } else {
        result PASS chains [format "%d chains of %s flops (within %.1f of %.1f), %d lockup latches, every flop on a chain but %d spares, %d spare flops on chains as listed" \
            $chain_count [join $lengths /] $bound $mean $lockups [llength $spare_flops] $stitched_spares]
    }
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# Layers of the DEF's pins, power wiring and signal wiring, read from its
# text so that every statement counts, placed or routed.
check layers {
    set placed [def_sections $placed_def {PINS SPECIALNETS NETS}]
    set levels [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set levels [$layer getName] [$layer getRoutingLevel]
        }
    }
    set low  [dict get $levels $lowest_signal_layer]
    set high [dict get $levels $highest_layer]
    set wrong {}
    set used [dict create]
    # A signal statement below the lowest signal layer may only reach a pin:
    # one point with a via up, or a patch, but never a wire of two points.
    foreach section {PINS SPECIALNETS NETS} {
        foreach line [dict get $placed $section] {
            foreach {match layer rest} [regexp -all -inline {(?:LAYER|ROUTED|NEW|FIXED|COVER)\s+(\w+)([^;]*?)(?=\s+NEW\s|;|$)} $line] {
                if {![dict exists $levels $layer]} continue
                set level [dict get $levels $layer]
                set wire [regexp {^\s*(?:TAPER\s+)?\([^)]*\)\s*\(} $rest]
                if {$section eq "NETS" && $level < $low && !$wire} {
                    dict incr used "$section $layer pin access"
                    continue
                }
                dict incr used "$section $layer"
                if {$layer eq $chip_layer || $level > $high} {
                    dict set wrong "$section on $layer" 1
                } elseif {$section ne "SPECIALNETS" && $level < $low} {
                    dict set wrong "$section on $layer" 1
                }
            }
        }
    }
    set summary [join [lmap {key count} $used { format "%s %d" $key $count }] {, }]
    if {[dict size $wrong]} {
        result FAIL layers "[join [dict keys $wrong] {, }] ($summary)"
    } else {
        result PASS layers "nothing on $chip_layer, signals and pins on $lowest_signal_layer to $highest_layer ($summary)"
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
