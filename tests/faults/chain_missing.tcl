# ------------------------------------------------------------------
# chain_missing.tcl  deliberate test fault: seven scan chains in the DEF
# ------------------------------------------------------------------

set def_file [lindex $argv 0]
set port     {scan_in[7]}

set channel [open $def_file]
set text [read $channel]
close $channel

# The last scan input keeps its net but drives nothing, as if the stitch had
# built one chain fewer
set nets [string first "\nNETS " $text]
set start [string first "\n    - $port ( PIN $port )" $text $nets]
if {$nets < 0 || $start < 0} {
    puts stderr "no net of $port in $def_file"
    exit 1
}
set end [string first "\n" $text [expr {$start + 1}]]
set line [string range $text $start [expr {$end - 1}]]
if {![regexp {^(.*\( PIN \S+ \))((?: \( \S+ \S+ \))+)(.*)$} $line -> head loads tail]} {
    puts stderr "unparsed net of $port: [string trim $line]"
    exit 1
}
set text [string replace $text $start [expr {$end - 1}] "$head$tail"]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "$port no longer drives [string trim $loads]"
