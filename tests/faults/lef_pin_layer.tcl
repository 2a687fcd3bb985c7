# ------------------------------------------------------------------
# lef_pin_layer.tcl  deliberate test fault: one LEF pin on Metal4
# ------------------------------------------------------------------

set lef_file [lindex $argv 0]
set pin      host_in_tvalid

set channel [open $lef_file]
set text [read $channel]
close $channel

# The pin's block, every layer name in it moved one metal up
set start [string first "\n  PIN $pin\n" $text]
set end   [string first "\n  END $pin\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "no pin $pin in $lef_file"
    exit 1
}
set block [string range $text $start $end]
set moved [string map {"LAYER Metal3 " "LAYER Metal4 "} $block]
if {$moved eq $block} {
    puts stderr "pin $pin has no shape on Metal3 in $lef_file"
    exit 1
}

set channel [open $lef_file w]
puts -nonewline $channel [string replace $text $start $end $moved]
close $channel
