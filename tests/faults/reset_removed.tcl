# ------------------------------------------------------------------
# reset_removed.tcl  deliberate test fault: dac_tlast register without reset
# ------------------------------------------------------------------

set netlist_file [lindex $argv 0]
set register     {u_dac_stream.out_last$}
set reset_source {u_core_reset.rst_n$}

set channel [open $netlist_file]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr $message
    exit 1
}

# Cell statement around a position: {start end master name {pin net ...}}
proc statement_at {position} {
    set start [expr {[string last ";" $::text $position] + 1}]
    set end   [string first ";" $::text $position]
    set body  [string range $::text $start $end]
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $body -> master name]} {
        fail "unparsed statement at $position"
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        lappend pins $pin $net
    }
    return [list $start $end $master $name $pins]
}

# Net as written in the netlist, escaped names with their trailing space
proc driver {net} {
    foreach pin {X Y Q} {
        set found [string first ".$pin\($net\)" $::text]
        if {$found >= 0} {
            return [statement_at $found]
        }
    }
    return ""
}

proc is_repeater {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          [string match sg13g2_dlygate* $master]}
}

# Back through repeaters: {statement inversions}
proc source_of {net} {
    set inversions 0
    while {[set cell [driver $net]] ne "" && [is_repeater [lindex $cell 2]]} {
        if {[string match sg13g2_inv_* [lindex $cell 2]]} {
            incr inversions
        }
        set net [dict get [lindex $cell 4] A]
    }
    return [list $cell $inversions]
}

# Register and the gate that feeds its D pin
set flop ""
set found 0
while {$flop eq "" && [set found [string first " \\$register" $text [expr {$found + 1}]]] >= 0} {
    set cell [statement_at $found]
    if {[string match sg13g2_sdf* [lindex $cell 2]]} {
        set flop $cell
    }
}
if {$flop eq ""} {
    fail "no register $register in $netlist_file"
}
lassign [source_of [dict get [lindex $flop 4] D]] gate
if {$gate eq "" || [string match sg13g2_sdf* [lindex $gate 2]]} {
    fail "no gate at the D pin of [lindex $flop 3]"
}

# The synchronous reset enters that gate from the core reset register. Its
# pin is tied to the level of a released reset, which is high at the
# register's output.
lassign $gate start end master name pins
set body [string range $text $start $end]
set tied 0
foreach {pin net} $pins {
    if {$pin in {X Y}} continue
    lassign [source_of $net] cell inversions
    if {$cell ne "" && [string first "\\$reset_source" [lindex $cell 3]] == 0} {
        set level [expr {$inversions % 2 ? "1'b0" : "1'b1"}]
        set body [string map [list ".$pin\($net\)" ".$pin\($level\)"] $body]
        puts "[lindex $flop 3]: pin $pin of $master $name tied to $level"
        incr tied
    }
}
if {!$tied} {
    fail "no reset pin on $name at the D pin of [lindex $flop 3]"
}
set text [string replace $text $start $end $body]

set channel [open $netlist_file w]
puts -nonewline $channel $text
close $channel
