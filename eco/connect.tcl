# ------------------------------------------------------------------
# connect.tcl  overrun flag fix, spare cell connections
# ------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_DIR)

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------
proc path_of {inst} { string map {\\ {}} [$inst getName] }

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The flop of an RTL register, by the name that synthesis gives it
proc register {name} {
    set found {}
    foreach inst $::instances {
        if {[string first "$name\$_" [path_of $inst]] == 0 &&
            [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] flops match"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[path_of $inst]/$pin is not connected"
    }
    return $net
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set instances [$block getInsts]

# ------------------------------------------------------------------
# Signals of the fix
# ------------------------------------------------------------------
set signal [dict create]
foreach bit {0 1 2 3 4 5 6 7} {
    dict set signal address$bit [pin_net [register "u_decoder.addr_held\[$bit\]"] Q]
}
dict set signal state0        [pin_net [register "u_decoder.state\[0\]"] Q]
dict set signal state1        [pin_net [register "u_decoder.state\[1\]"] Q]
dict set signal run           [pin_net [register u_decoder.run_bit] Q]
dict set signal clear         [pin_net [register u_decoder.clear_pulse] Q]
dict set signal busy          [pin_net [register u_sequencer.busy] Q]
dict set signal strobe_before [pin_net [register u_sequencer.strobe_previous] Q]
dict set signal strobe        [pin_net [register u_sequencer.strobe_previous] D]
dict set signal count_enable  [pin_net [$block findInst u_sequencer.overrun_gate.gate] GATE]
foreach bit {3 8 9} {
    set flop [register "u_decoder.response_data\[$bit\]"]
    dict set response $bit $flop
    dict set signal scan_enable$bit [pin_net $flop SCE]
    dict set signal chain$bit       [pin_net $flop SCD]
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# The clusters of the spine beside the decoder: spine_1 south of the
# response registers, by the state and the upper address bits, spine_2
# north of them, by the strobe, run, clear and count gate registers
set cluster_south spine_1
set cluster_north spine_2

# Free spare cells of a cluster and kind, from the listing of the layout
set listing [open $::env(SPARE_LISTING)]
gets $listing
set spares [dict create]
while {[gets $listing line] >= 0} {
    lassign $line name master
    if {![regexp {^spare_([a-z0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
        error "spare listing: unparsed line '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "spare cell $name ($master) is not in the layout"
    }
    dict lappend spares $cluster,$kind $inst
}
close $listing

# A spare is free while every input is on a tie net and no output is used
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$pin in {CLK SCE}} {
            continue
        } elseif {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}

# The router reaches a Metal1 pin by a via to Metal2, so a spare whose pins
# lie under other nets' Metal2 may have no way in. Each kind is taken in
# the order of the Metal2 area over its signal pins, least first.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set window {}
foreach key [dict keys $spares] {
    if {![regexp "^($cluster_south|$cluster_north)," $key]} continue
    foreach inst [dict get $spares $key] {
        set box [$inst getBBox]
        if {$window eq {}} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $window x0 y0 x1 y1
        set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
proc in_window {x0 y0 x1 y1} {
    lassign $::window wx0 wy0 wx1 wy1
    expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}
}
set covers {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            foreach box [$via getBoxes] {
                set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                if {[$box getTechLayer] eq $metal2 && [in_window {*}$rect]} {
                    lappend covers $rect
                }
            }
        } elseif {[$shape getTechLayer] eq $metal2} {
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[in_window {*}$rect]} {
                lappend covers $rect
            }
        }
    }
}

proc pin_cover {inst} {
    set margin 200
    set area 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set x0 [expr {[$rect xMin] - $margin}]
            set y0 [expr {[$rect yMin] - $margin}]
            set x1 [expr {[$rect xMax] + $margin}]
            set y1 [expr {[$rect yMax] + $margin}]
            foreach box $::covers {
                lassign $box bx0 by0 bx1 by1
                set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
                set dy [expr {min($y1, $by1) - max($y0, $by0)}]
                if {$dx > 0 && $dy > 0} {
                    set area [expr {$area + $dx * $dy}]
                }
            }
        }
    }
    return $area
}

proc take_spare {cluster kind} {
    set best {}
    foreach inst [dict get $::spares $cluster,$kind] {
        if {![is_free $inst] || [dict exists $::taken [$inst getName]]} continue
        set cover [pin_cover $inst]
        if {$best eq {} || $cover < [lindex $best 1]} {
            set best [list $inst $cover]
        }
    }
    if {$best eq {}} {
        error "cluster $cluster has no free $kind"
    }
    set inst [lindex $best 0]
    dict set ::taken [$inst getName] 1
    return $inst
}
set taken [dict create]

# ------------------------------------------------------------------
# Core reset near the north cluster
# ------------------------------------------------------------------
# The reset is a tree of inverters and buffers below the last reset flop;
# the flag takes the active-high branch (rst_n) nearest its cluster that has
# a sink to spare under the fanout limit of 8
set north_gate [lindex [dict get $spares $cluster_north,gate] 0]
set north_centre [centre_of [$north_gate getBBox]]
set reset_nets {}
set queue [list [list [pin_net [register u_core_reset.rst_n] Q] 1]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net high
    set queue [lrange $queue 1 end]
    lappend reset_nets [list $net $high]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend queue [list [pin_net [$iterm getInst] X] $high]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend queue [list [pin_net [$iterm getInst] Y] [expr {!$high}]]
        }
    }
}
set best {}
foreach entry $reset_nets {
    lassign $entry net high
    if {!$high || [sink_count $net] >= 8} continue
    set reach [distance [centre_of [$net getTermBBox]] $north_centre]
    if {$best eq {} || $reach < [lindex $best 1]} {
        set best [list $net $reach]
    }
}
if {$best eq {}} {
    error "no active-high core reset net with a free sink"
}
dict set signal reset_n [lindex $best 0]

# Scan enable for the new multiplexers: the net of the north spare gate's
# own SCE, which lies in the cluster
dict set signal scan_enable [pin_net $north_gate SCE]

# A constant 1: the north cluster's tie-high net with the fewest loads
set best {}
foreach net [$block getNets] {
    if {![string match "spare_${cluster_north}_tiehi_*_net" [$net getName]]} continue
    if {$best eq {} || [sink_count $net] < [sink_count $best]} {
        set best $net
    }
}
if {$best eq {} || [sink_count $best] >= 8} {
    error "no tie-high net of $cluster_north with a free load"
}
dict set signal tie_high $best

# ------------------------------------------------------------------
# The fix
# ------------------------------------------------------------------
# Each row: cluster, kind, output net, input pins and their signals. A pin
# not listed keeps its tie (mux2 A1 low, a21o A2 high).
set fix {
    south nor2  high_zero      {A address7 B address6}
    south inv   state0_n       {A state0}
    south nor2  read_state     {A state0_n B state1}
    south nand2 read_high_near {A high_zero B read_state}
    south buf   read_high_n    {A read_high_near}

    north nand2 run_busy_n     {A run B busy}
    north nor2  overrun_armed  {A run_busy_n B strobe_before}
    north nand2 overrun_n      {A overrun_armed B strobe}
    north nand2 flag_keep      {A overrun_n B clear}
    north nand2 flag_next_n    {A flag_keep B reset_n}
    north inv   flag_next      {A flag_next_n}

    north nor2  middle_zero    {A address5 B address4}
    north nor2  read_low       {A address3 B read_high_n}
    north nand2 register_n     {A middle_zero B read_low}
    north nor2  low_zero       {A address2 B address1}
    north nand2 status_low_n   {A low_zero B address0}
    north nor2  status_read    {A status_low_n B register_n}
    north nand2 info_high_n    {A address2 B address1}
    north nor2  info_low       {A info_high_n B address0}
    north inv   info_low_n     {A info_low}
    north nor2  info_read      {A info_low_n B register_n}

    north a21o  status_select  {A1 status_read B1 scan_enable3}
    north a21o  info_select    {A1 info_read B1 scan_enable8}
    north mux2  status_data    {A0 overrun_flag A1 chain3 S scan_enable}
    north mux2  info_data8     {A1 chain8 S scan_enable}
    north mux2  info_data9     {A0 tie_high A1 chain9 S scan_enable}
}

# Address bit 0 reaches its two gates in spine_2 from its register (none),
# through a spare buffer of spine_2 (spare), or from the output of the
# buffer on the register's net that lies nearest spine_2 (copy)
switch $::env(ECO_ADDRESS_BUFFER) {
    none {}
    spare {
        set fix [string map {{B address0} {B address0_buffered}} $fix]
        lappend fix north buf address0_buffered {A address0}
    }
    copy {
        set best {}
        foreach iterm [[dict get $signal address0] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set reach [distance [centre_of [$inst getBBox]] $north_centre]
            if {$best eq {} || $reach < [lindex $best 1]} {
                set best [list $inst $reach]
            }
        }
        if {$best eq {}} {
            error "address bit 0 drives no buffer"
        }
        dict set signal address0 [pin_net [lindex $best 0] X]
        puts "eco: address bit 0 taken from [[lindex $best 0] getName]"
    }
    default {
        error "ECO_ADDRESS_BUFFER: none, spare or copy, not $::env(ECO_ADDRESS_BUFFER)"
    }
}

# Pins that each touched net gains and loses, by net name
set created [dict create]
set gained  [dict create]
set lost    [dict create]
proc touch {net kind {iterm {}}} {
    set name [$net getName]
    if {$kind eq "new"} {
        dict set ::created $name 1
    } elseif {![dict exists $::created $name]} {
        dict lappend ::$kind $name $iterm
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    if {$net eq "NULL"} {
        error "net eco_$name exists"
    }
    dict set ::signal $name $net
    touch $net new
    return $net
}

# Spare cells and their tie nets are held from repair: the hold is lifted
# for the change and put back after it
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        touch $old lost $iterm
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    touch $net gained $iterm
}

# Output nets first, so that any row may read any other
set cells {}
foreach {side kind output pins} $fix {
    set inst [take_spare [set cluster_$side] $kind]
    lappend cells $inst $kind $output $pins
    new_net $output
}
foreach name {overrun_flag flag_clock} {
    new_net $name
}

set output_pin {inv Y nand2 Y nor2 Y a21o X mux2 X buf X}
foreach {inst kind output pins} $cells {
    foreach {pin name} $pins {
        rewire $inst $pin [dict get $signal $name]
    }
    rewire $inst [dict get $output_pin $kind] [dict get $signal $output]
}

# Flag flop behind the cluster's spare gate, whose enable is the overrun
# count's: the flop loads with the count, reset and clear included
set flop [take_spare $cluster_north flop]
rewire $north_gate GATE [dict get $signal count_enable]
rewire $north_gate GCLK [dict get $signal flag_clock]
rewire $flop CLK [dict get $signal flag_clock]
rewire $flop D   [dict get $signal flag_next]
rewire $flop Q   [dict get $signal overrun_flag]

# The response registers' scan multiplexers carry the new values: the scan
# enable pin selects the scan data pin in shift or at a STATUS or INFO
# read, and the scan data pin takes the chain in shift and the new value
# otherwise. The read multiplexer's path into D, the slowest of the
# decoder, stays as it was.
foreach {bit select data} {3 status_select status_data 8 info_select info_data8 9 info_select info_data9} {
    rewire [dict get $response $bit] SCE [dict get $signal $select]
    rewire [dict get $response $bit] SCD [dict get $signal $data]
}

# ------------------------------------------------------------------
# Flag register on a scan chain
# ------------------------------------------------------------------
# The chain link of clk_core whose two flops lie nearest the flag takes it
# in between: the first flop's output feeds the flag's scan data pin, and
# the flag's output the second flop's
proc pin_centre {inst pin} {
    centre_of [[$inst findITerm $pin] getBBox]
}

# The driver of a chain link, which may be buffers or an even number of
# inverters after the flop
proc link_driver {net flop} {
    set first {}
    set inverted 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq {}} {
            return {}
        }
        if {$first eq {}} {
            set first $driver
        }
        set inst [$driver getInst]
        if {$inst eq $flop} {
            return [expr {$inverted ? {} : $first}]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return {}
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return {}
}

set listing [open $::env(SCAN_CHAINS)]
gets $listing
set chain_rows {}
while {[gets $listing line] >= 0} {
    if {[llength $line] != 4} {
        error "scan chain listing: unparsed line '$line'"
    }
    lappend chain_rows $line
}
close $listing

set flag_d   [pin_centre $flop SCD]
set flag_q   [pin_centre $flop Q]
set best {}
foreach first [lrange $chain_rows 0 end-1] second [lrange $chain_rows 1 end] {
    lassign $first  chain_a position_a name_a clock_a
    lassign $second chain_b position_b name_b clock_b
    if {$chain_a != $chain_b || $clock_a ne "clk_core" || $clock_b ne "clk_core"} continue
    set inst_a [$block findInst $name_a]
    set inst_b [$block findInst $name_b]
    if {$inst_a eq "NULL" || $inst_b eq "NULL"} {
        error "scan chain listing names $name_a or $name_b, which the layout lacks"
    }
    set link [pin_net $inst_b SCD]
    if {[dict exists $created [$link getName]]} continue
    set driver [link_driver $link $inst_a]
    if {$driver eq {}} {
        error "chain $chain_a: $name_b/SCD does not come from $name_a"
    }
    set cost [expr {[distance [centre_of [$driver getBBox]] $flag_d] + [distance $flag_q [pin_centre $inst_b SCD]]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $inst_a $inst_b $chain_a $position_a]
    }
}
if {$best eq {}} {
    error "no clk_core chain link for the flag register"
}
lassign $best cost chain_before chain_after flag_chain flag_after
rewire $flop SCD [pin_net $chain_after SCD]
rewire $flop SCE [dict get $signal scan_enable]
rewire $chain_after SCD [dict get $signal overrun_flag]
puts [format "eco: flag register on chain %d after %s, before %s, %.1f um of links" $flag_chain \
          [$chain_before getName] [$chain_after getName] [expr {double($cost) / $dbu}]]

# The fix's chain listing: L4's, with the flag after its chain neighbour
set listing [open $out/scan_chains.txt w]
puts $listing "# chain position instance clock"
set shift 0
foreach row $chain_rows {
    lassign $row chain position name clock
    if {$chain == $flag_chain && $shift} {
        incr position
    }
    puts $listing "$chain $position $name $clock"
    if {$chain == $flag_chain && $name eq [path_of $chain_before]} {
        puts $listing "$chain [expr {$position + 1}] [path_of $flop] clk_core"
        set shift 1
    }
}
close $listing
if {!$shift} {
    error "the flag register's chain neighbour [path_of $chain_before] is not in the chain listing"
}

# ------------------------------------------------------------------
# Checks and listing
# ------------------------------------------------------------------
set touched [dict create]
foreach name [dict keys $created] {
    dict set touched $name new
}
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    if {[dict exists $created $name]} continue
    if {[dict exists $gained $name] && [dict exists $lost $name]} {
        dict set touched $name changed
    } elseif {[dict exists $gained $name]} {
        dict set touched $name gained
    } else {
        dict set touched $name lost
    }
}

# A tie net left without loads keeps its tie cell as its driver, so that no
# cell drops out of the netlist
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[dict get $touched $name] eq "lost" && [sink_count $net] == 0} {
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                error "net $name lost its loads but is driven by [[$iterm getInst] getName]"
            }
        }
        dict set touched $name emptied
    }
}

foreach name [dict keys $touched] {
    if {[dict get $touched $name] eq "emptied"} continue
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1 || [sink_count $net] == 0 || [sink_count $net] > 8} {
        error "net $name: $drivers drivers, [sink_count $net] sinks"
    }
}

set report [open $out/connections.rpt w]
puts $report [format "%-28s %-16s %-10s %-28s %s" cell master pin net change]
foreach {inst kind output pins} [concat $cells [list $flop flop flag {D flag_next CLK flag_clock Q overrun_flag} \
                                            $north_gate gate flag_clock {GATE count_enable GCLK flag_clock}]] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set change [expr {[dict exists $touched [$net getName]] ? [dict get $touched [$net getName]] : "kept"}]
        puts $report [format "%-28s %-16s %-10s %-28s %s" [$inst getName] [[$inst getMaster] getName] \
                          [[$iterm getMTerm] getName] [$net getName] $change]
    }
}
close $report

# Pins of the touched nets with their shapes: kept from L4, new, or lost
proc pin_rows {file net status iterm} {
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        puts $file "[$net getName] $status [[$iterm getInst] getName] [[$iterm getMTerm] getName] $direction\
                    [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
}
set pins [open $out/pins.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    foreach iterm [$net getITerms] {
        set status [expr {[dict get $touched $name] eq "new" || $iterm in $new_pins ? "new" : "kept"}]
        pin_rows $pins $net $status $iterm
    }
    if {[dict exists $lost $name]} {
        foreach iterm [dict get $lost $name] {
            pin_rows $pins $net lost $iterm
        }
    }
}
close $pins

set list [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $list "$name [dict get $touched $name]"
}
close $list
set kinds [dict create]
dict for {name kind} $touched {
    dict incr kinds $kind
}
puts "eco: [expr {[llength $cells] / 4}] gates, 1 flop and 1 clock gate connected, [dict size $touched] nets touched ($kinds)"

write_db  $out/1_connect.odb
write_def $out/1_connect.def
