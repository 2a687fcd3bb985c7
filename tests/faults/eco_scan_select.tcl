# ------------------------------------------------------------------
# eco_scan_select.tcl  deliberate test fault: scan data mux off scan enable
# ------------------------------------------------------------------

set def_file [lindex $argv 0]
set pin      "( spare_spine_2_mux2_3 S )"
set net      eco_status_read

set channel [open $def_file]
set text [read $channel]
close $channel

# The fix's scan data multiplexer of response bit 3 takes its select from a
# functional net in place of the scan enable
set at [string first $pin $text]
if {$at < 0} {
    puts stderr "no $pin in $def_file"
    exit 1
}
set text [string replace $text $at [expr {$at + [string length $pin] - 1}] ""]
set head "- $net ("
set at [string first $head $text]
if {$at < 0} {
    puts stderr "no net $net in $def_file"
    exit 1
}
set text [string replace $text $at [expr {$at + [string length $head] - 1}] "- $net $pin ("]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "moved $pin to $net"
