# ------------------------------------------------------------------
# pin_wrong_edge.tcl  deliberate test fault: west pin moved east
# ------------------------------------------------------------------

set def_file [lindex $argv 0]
set pin      host_in_tvalid

set channel [open $def_file]
set text [read $channel]
close $channel

if {![regexp {DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $text -> die_lx die_ux]} {
    puts stderr "no DIEAREA in $def_file"
    exit 1
}

# The pin keeps its height and shape, mirrored onto the east edge
set start [string first "\n    - $pin + NET" $text]
if {$start < 0} {
    puts stderr "no pin $pin in $def_file"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regexp {PLACED \( (-?\d+) (-?\d+) \)} $statement placed x y]} {
    puts stderr "pin $pin is not placed"
    exit 1
}
set moved "PLACED ( [expr {$die_lx + $die_ux - $x}] $y )"
set text [string replace $text $start $end [string map [list $placed $moved] $statement]]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "$pin: $placed to $moved"
