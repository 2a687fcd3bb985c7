# ------------------------------------------------------------------
# scan_chain_gap.tcl  deliberate test fault: one flop left out of a listing
# ------------------------------------------------------------------

set listing [lindex $argv 0]
set chain    3
set position 100

set channel [open $listing]
set lines [split [read $channel] \n]
close $channel

set at [lsearch -regexp $lines "^$chain $position "]
if {$at < 0} {
    puts stderr "no chain $chain position $position in $listing"
    exit 1
}
set dropped [lindex $lines $at]
set lines [lreplace $lines $at $at]

set channel [open $listing w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "dropped $dropped"
