# ------------------------------------------------------------------
# clock_root_downsized.tcl  deliberate test fault: weakest clk_core root buffer
# ------------------------------------------------------------------

set def_file [lindex $argv 0]
set clock    clk_core
set weakest  sg13g2_buf_1

set channel [open $def_file]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr $message
    exit 1
}

# Buffer that the clock port drives, the root of the tree
set nets [string first "\nNETS " $text]
set start [string first "\n    - $clock ( PIN $clock )" $text $nets]
if {$nets < 0 || $start < 0} {
    fail "no net of the port $clock in $def_file"
}
set line [string range $text $start [string first "\n" $text [expr {$start + 1}]]]
set root ""
foreach {match instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
    if {$instance eq "PIN"} continue
    set component [string first "\n    - $instance sg13g2_buf_" $text]
    if {$component >= 0 && $component < $nets} {
        set root $instance
        break
    }
}
if {$root eq ""} {
    fail "the port $clock drives no buffer"
}

# The root keeps its place and its routed trunk to the next level, which
# the weakest buffer then drives
set end [string first "\n" $text [expr {$component + 1}]]
set statement [string range $text $component $end]
regexp {sg13g2_buf_\d+} $statement master
set text [string replace $text $component $end [string map [list $master $weakest] $statement]]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "clock root $root: $master to $weakest"
