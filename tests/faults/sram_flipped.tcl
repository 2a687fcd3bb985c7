# ------------------------------------------------------------------
# sram_flipped.tcl  deliberate test fault: one SRAM flipped in the DEF
# ------------------------------------------------------------------

set def_file [lindex $argv 0]
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

set channel [open $def_file]
set text [read $channel]
close $channel

# First SRAM of the west column, mirrored about its horizontal axis so that
# its pins face north
set pattern "\n(\\s*- \\S+ $sram \\+ FIXED \\( -?\\d+ -?\\d+ \\)) N ;"
if {![regexp -indices $pattern $text whole head]} {
    puts stderr "no SRAM in orientation N in $def_file"
    exit 1
}
lassign $whole start end
set line [string range $text {*}$head]
set text [string replace $text $start $end "\n$line FS ;"]

set channel [open $def_file w]
puts -nonewline $channel $text
close $channel
puts "flipped: [string trim $line] FS"
