# ------------------------------------------------------------------
# eco_route_dropped.tcl  deliberate test fault: a fix net loses its route
# ------------------------------------------------------------------

set def_file [lindex $argv 0]
set net      eco_overrun_flag

set channel [open $def_file]
set text [read $channel]
close $channel

# The net's entry keeps its pins and loses every wire up to its end
set pattern "\n(\\s*- $net \[^\n\]*\\+ USE SIGNAL)\n\[^;\]*;"
if {![regexp -indices $pattern $text whole head]} {
    puts stderr "no routed entry of $net in $def_file"
    exit 1
}
lassign $whole start end
set line [string range $text {*}$head]
set text [string replace $text $start $end "\n$line ;"]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "dropped the route of $net"
