# ------------------------------------------------------------------
# eco_spare_unlisted.tcl  deliberate test fault: stitched spare not listed
# ------------------------------------------------------------------

set listing_file [lindex $argv 0]

set channel [open $listing_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# The chain listing loses the spare flop that the fix put on a chain, so the
# floorplan check must take it for a spare left on a chain
set kept {}
set dropped {}
foreach line $lines {
    if {![string match "#*" $line] && [string match spare_* [lindex $line 2]]} {
        lappend dropped [lindex $line 2]
        continue
    }
    lappend kept $line
}
if {![llength $dropped]} {
    puts stderr "no spare flop in $listing_file"
    exit 1
}

set channel [open $listing_file w]
puts $channel [join $kept \n]
close $channel
puts "dropped $dropped from the chain listing"
