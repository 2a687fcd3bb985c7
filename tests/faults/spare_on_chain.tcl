# ------------------------------------------------------------------
# spare_on_chain.tcl  deliberate test fault: a spare flop in chain 0
# ------------------------------------------------------------------

set def_file    [lindex $argv 0]
set chain_file  [lindex $argv 1]

# Second flop of chain 0 from the stitch record
set flop ""
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^0 1 (\S+) } $line -> flop]} break
}
close $channel
if {$flop eq ""} {
    puts stderr "no chain 0 position 1 in $chain_file"
    exit 1
}
set flop [string map {[ \\[ ] \\]} $flop]

set channel [open $def_file]
set text [read $channel]
close $channel

set spare spare_dac_0_flop_0
set nets [string first "\nNETS " $text]
if {$nets < 0 || [string first "\n    - $spare sg13g2_" $text] < 0} {
    puts stderr "no $spare in $def_file"
    exit 1
}

# The spare leaves its tie net, takes the chain's bit on its scan input and
# passes it on from its output
set tie_pin   "( $spare SCD )"
set chain_pin "( $flop SCD )"
set at [string first " $tie_pin" $text $nets]
if {$at < 0} {
    puts stderr "$spare has no SCD connection"
    exit 1
}
set text [string replace $text $at [expr {$at + [string length $tie_pin]}] ""]
set at [string first $chain_pin $text $nets]
if {$at < 0} {
    puts stderr "no net reaches $flop SCD"
    exit 1
}
set text [string replace $text $at [expr {$at + [string length $chain_pin] - 1}] $tie_pin]

if {![regexp -start $nets {\nNETS (\d+) ;} $text all count]} {
    puts stderr "unparsed NETS line in $def_file"
    exit 1
}
set text [string replace $text [expr {$nets + 1}] [expr {$nets + [string length $all] - 1}] "NETS [expr {$count + 1}] ;"]
set end [string first "\nEND NETS" $text]
set text [string replace $text $end $end "\n    - fault_spare_scan ( $spare Q ) $chain_pin + USE SIGNAL ;\n"]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "$spare spliced into chain 0 ahead of $flop"
