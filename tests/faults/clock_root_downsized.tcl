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

# Each buffer keeps its place and its routed wires. The root and every
# buffer that it drives become the weakest buffer, since the root alone
# can stay within the cap on a fast tree.
proc downsize {instance} {
    global text nets weakest
    set component [string first "\n    - $instance sg13g2_buf_" $text]
    if {$component < 0 || $component > $nets} {
        return ""
    }
    set end [string first "\n" $text [expr {$component + 1}]]
    set statement [string range $text $component $end]
    regexp {sg13g2_buf_\d+} $statement master
    set text [string replace $text $component $end [string map [list $master $weakest] $statement]]
    return $master
}

set master [downsize $root]
puts "clock root $root: $master to $weakest"

# Net that the root drives, up to its routing
set pin_at [string first " ( $root X )" $text $nets]
if {$pin_at < 0} {
    fail "no net driven by $root in $def_file"
}
set net_start [string last "\n    - " $text $pin_at]
set net_end [string first " + " $text $pin_at]
set semicolon [string first ";" $text $pin_at]
if {$net_end < 0 || ($semicolon >= 0 && $semicolon < $net_end)} {
    set net_end $semicolon
}
set second 0
foreach {match instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} [string range $text $net_start $net_end]] {
    if {$pin ne "A"} continue
    set master [downsize $instance]
    if {$master ne ""} {
        puts "clock buffer $instance: $master to $weakest"
        incr second
    }
}
if {$second == 0} {
    fail "the root $root drives no buffer"
}

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
