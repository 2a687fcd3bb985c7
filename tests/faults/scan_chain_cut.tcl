# ------------------------------------------------------------------
# scan_chain_cut.tcl  deliberate test fault: chain 5 cut in the netlist
# ------------------------------------------------------------------

lassign $argv netlist_file chains_file
set chain 5

# Middle flop of the chain
set members {}
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 4} continue
    lassign $line number position instance clock
    if {$number == $chain && ![string match *-lockup $clock]} {
        lappend members $instance
    }
}
close $channel
if {[llength $members] < 3} {
    puts stderr "chain $chain has [llength $members] flops in $chains_file"
    exit 1
}
set flop [lindex $members [expr {[llength $members] / 2}]]

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Scan input of that flop tied low, so that no bit from scan_in passes it
set start [string first " \\$flop " $text]
if {$start < 0} {
    puts stderr "no instance $flop in $netlist_file"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SCD\([^()]*\)} $statement {.SCD(1'b0)} cut]} {
    puts stderr "$flop has no scan input"
    exit 1
}
set text [string replace $text $start $end $cut]

set channel [open $netlist_file w]
puts -nonewline $channel $text
close $channel
puts "chain $chain cut at $flop, flop [expr {[llength $members] / 2}] of [llength $members]"
