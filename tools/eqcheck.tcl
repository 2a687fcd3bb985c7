# ------------------------------------------------------------------
# eqcheck.tcl  netlists of a layout stage for the proof
# ------------------------------------------------------------------

read_db $::env(EQUIVALENCE_DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(EQUIVALENCE_NETLIST)]} {
    write_verilog $::env(EQUIVALENCE_NETLIST)
}

# The stitch drives the scan outputs from the chains while the RTL ties
# them low, so the proof takes a copy without them.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "no scan output in [file tail $::env(EQUIVALENCE_DATABASE)]"
}

# ------------------------------------------------------------------
# Registers on flops of other names
# ------------------------------------------------------------------
# eqcheck pairs a register with the flop of its name. Its job file has no
# key for a name map, and a map line in a hint file left the register
# unpaired, so the copy gives each mapped flop the name of its register.
# Registers stay free in mode replace, so a wrong pair cannot pass.
if {[info exists ::env(EQUIVALENCE_REGISTER_MAP)]} {
    set map [open $::env(EQUIVALENCE_REGISTER_MAP)]
    set pairs 0
    while {[gets $map line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 2} {
            error "register map: unparsed line '$line'"
        }
        lassign $line register name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "register map: no instance $name in [file tail $::env(EQUIVALENCE_DATABASE)]"
        }
        set master [$inst getMaster]
        if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
            error "register map: $name ([$master getName]) is no flop"
        }
        # Bus bits keep the escaped brackets of the database's own names
        if {![$inst rename [string map {[ \\[ ] \\]} $register]]} {
            error "register map: $name cannot take the name $register, which is in use"
        }
        puts "equivalence: register $register on $name"
        incr pairs
    }
    close $map
    if {$pairs == 0} {
        puts "equivalence: every register keeps its name"
    }
}

write_verilog $::env(EQUIVALENCE_CANDIDATE)
puts "equivalence: $removed scan outputs taken off the candidate"

# ------------------------------------------------------------------
# Clock gates that the reference lacks
# ------------------------------------------------------------------
# The clock tree gives a gate a copy for each region of its flops, and the
# fix clocks its flop from a spare gate. eqcheck takes each such gate for a
# register without partner, cannot split the design into parts and leaves
# the multiplier of u_solver open. A second netlist therefore moves the
# loads of each such gate onto the reference's gate with the same enable
# and clock, traced through buffers and inverters. The macro proves that
# netlist against the reference and the candidate against that netlist.
read_liberty $::env(EQUIVALENCE_LIBERTY)

proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
        if {$cell eq "" || $cell eq "NULL"} break
        if {[$cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![$cell is_buffer]} {
            break
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} break
        set net $input
    }
    return [list [$net getName] $inverted]
}

# Gates of the reference, by the masters that have a gated clock pin
set gate_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master findMTerm GCLK] ne "NULL"} {
            lappend gate_masters [$master getName]
        }
    }
}
set reference [open $::env(EQUIVALENCE_REFERENCE)]
set text [read $reference]
close $reference
set reference_gates [dict create]
foreach {match name} [regexp -all -inline "(?:[join $gate_masters |])\\s+\\\\?(\\S+)\\s*\\(" $text] {
    dict set reference_gates $name 1
}
unset text

# Gates of the layout by enable and clock
set keepers [dict create]
set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set key [concat [source_of [[$inst findITerm GATE] getNet]] [source_of [[$inst findITerm CLK] getNet]]]
    if {[dict exists $reference_gates [string map {\\[ [ \\] ]} [$inst getName]]]} {
        dict lappend keepers $key $inst
    } else {
        lappend added [list $inst $key]
    }
}

# A copy goes to the gate whose name it extends, else to the first by name
set folded 0
foreach entry $added {
    lassign $entry inst key
    set name [$inst getName]
    if {![dict exists $keepers $key]} {
        puts "equivalence: clock gate $name has no gate of the reference with its enable and clock"
        continue
    }
    set keeper [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $keepers $key]] 0]
    foreach gate [dict get $keepers $key] {
        if {[string first "[$gate getName]_" $name] == 0} {
            set keeper $gate
        }
    }
    set output [[$inst findITerm GCLK] getNet]
    set target [[$keeper findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $target
    }
    if {[string first "[$keeper getName]_" $name] != 0} {
        puts "equivalence: clock gate $name folded into [$keeper getName]"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr folded
}

if {$folded > 0} {
    write_verilog $::env(EQUIVALENCE_FOLDED)
}
puts "equivalence: $folded clock gates folded into the reference's gates"
