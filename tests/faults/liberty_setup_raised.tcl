# ------------------------------------------------------------------
# liberty_setup_raised.tcl  deliberate test fault: one setup table raised
# ------------------------------------------------------------------

set lib_file [lindex $argv 0]
set pin      host_in_tlast
set raise    0.1

set channel [open $lib_file]
set text [read $channel]
close $channel

# First entry of the pin's rising setup table, 0.1 ns later
set start [string first "pin(\"$pin\")" $text]
set setup [string first "timing_type : setup_rising;" $text $start]
set table [string first "values(\"" $text $setup]
if {$start < 0 || $setup < 0 || $table < 0} {
    puts stderr "no setup table of $pin in $lib_file"
    exit 1
}
set first [expr {$table + 8}]
set last  [expr {[string first "," $text $first] - 1}]
set value [string range $text $first $last]
if {![string is double -strict $value]} {
    puts stderr "unparsed setup entry '$value' of $pin in $lib_file"
    exit 1
}

set channel [open $lib_file w]
puts -nonewline $channel [string replace $text $first $last [format %.5f [expr {$value + $raise}]]]
close $channel
