# ------------------------------------------------------------------
# eqcheck.tcl  netlists of a layout stage for the proof
# ------------------------------------------------------------------

read_db $::env(EQUIVALENCE_DATABASE)
write_verilog $::env(EQUIVALENCE_NETLIST)

# The stitch drives the scan outputs from the chains while the RTL ties
# them low, so the proof takes a copy without them.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "no scan output in [file tail $::env(EQUIVALENCE_DATABASE)]"
}
write_verilog $::env(EQUIVALENCE_CANDIDATE)
puts "equivalence: $removed scan outputs taken off the candidate"
