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
