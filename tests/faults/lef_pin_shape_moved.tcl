# ------------------------------------------------------------------
# lef_pin_shape_moved.tcl  deliberate test fault: one LEF pin shape moved
# ------------------------------------------------------------------

set lef_file [lindex $argv 0]
set pin      dac_tlast

set channel [open $lef_file]
set text [read $channel]
close $channel

# The pin's first rectangle, one Metal3 track (0.42 um) up the east edge
set start [string first "\n  PIN $pin\n" $text]
set end   [string first "\n  END $pin\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "no pin $pin in $lef_file"
    exit 1
}
set block [string range $text $start $end]
if {![regexp -indices {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $block all x1 y1 x2 y2]} {
    puts stderr "pin $pin has no RECT in $lef_file"
    exit 1
}
set rect [format "RECT  %s %s %s %s" [string range $block {*}$x1] \
    [format %.3f [expr {[string range $block {*}$y1] + 0.42}]] [string range $block {*}$x2] \
    [format %.3f [expr {[string range $block {*}$y2] + 0.42}]]]
set moved [string replace $block [lindex $all 0] [lindex $all 1] $rect]

set channel [open $lef_file w]
puts -nonewline $channel [string replace $text $start $end $moved]
close $channel
puts "moved $pin: $rect"
