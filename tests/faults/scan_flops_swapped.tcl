# ------------------------------------------------------------------
# scan_flops_swapped.tcl  deliberate test fault: two flops of chain 3 swapped
# ------------------------------------------------------------------

lassign $argv chains_file
set chain 3

set channel [open $chains_file]
set lines [split [read $channel] "\n"]
close $channel

# Middle flop of the chain and the one after it
set members {}
set index 0
foreach line $lines {
    if {![string match "#*" $line] && [llength $line] == 4} {
        lassign $line number position instance clock
        if {$number == $chain && ![string match *-lockup $clock]} {
            lappend members $index
        }
    }
    incr index
}
if {[llength $members] < 3} {
    puts stderr "chain $chain has [llength $members] flops in $chains_file"
    exit 1
}
set middle [expr {[llength $members] / 2}]
set first  [lindex $members $middle]
set second [lindex $members [expr {$middle + 1}]]

# The instances trade places, and the positions stay
lassign [lindex $lines $first] number first_position first_instance first_clock
lassign [lindex $lines $second] number second_position second_instance second_clock
lset lines $first "$chain $first_position $second_instance $second_clock"
lset lines $second "$chain $second_position $first_instance $first_clock"

set channel [open $chains_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "chain $chain: $first_instance and $second_instance swapped at positions $first_position and $second_position"
