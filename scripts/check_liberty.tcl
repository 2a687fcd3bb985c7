# ------------------------------------------------------------------
# check_liberty.tcl  Liberty model against the routed block's timing
# ------------------------------------------------------------------

# The block is timed from its own ports with zero external delay: an
# input's setup is the worst data arrival plus setup time less the capture
# clock's arrival over the register checks it reaches (hold the reverse),
# and an output's clock-to-output is its data arrival from the clock pin's
# edge. This is what the model's tables hold, so both are compared at
# slews and loads on the tables' own points, where no interpolation enters.

# A model error of up to 10 ps takes at most a fifth of the margin that the
# 50 ps hold uncertainty gives a hold check at the chip.
set tolerance_ns 0.010

# Ports by group, each compared in every arc that the model has
set port_groups {
    clocks       {clk_core clk_fab}
    host_inputs  {host_in_tdata* host_in_tvalid host_in_tlast host_out_tready}
    host_outputs {host_out_tdata* host_out_tvalid host_out_tlast host_in_tready}
    step_strobe  {step_strobe}
    dac_tready   {dac_tready}
    dac_outputs  {dac_tdata* dac_tvalid dac_tlast}
    resets       {rst_core_n rst_fab_n}
    scan_in      {scan_in*}
    scan_out     {scan_out*}
}

# Ideal edges with no load, then a slew and a load on points that every
# table has. The load is set so that the model's total (its own pin and
# the load) lands on the table point.
set points {
    origin {slew 0.0    total ""}
    loaded {slew 0.3294 total 0.18}
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set passed 0
set failed 0

proc result {verdict name text} {
    puts [format "%-4s  %-13s %-5s %s" $verdict $name $::corner $text]
    if {$verdict eq "PASS"} {
        incr ::passed
    } else {
        incr ::failed
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed || !$::passed ? 1 : 0}]
}

# A check that raises an error could not be measured, which fails it
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result FAIL $name "not measured: $message"
    }
}

proc need_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_env {name} {
    need_value $name
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "$name: cannot read $file"
        }
    }
    return $::env($name)
}

# ------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------
# Every statement of the file must be a group, a simple or a complex
# attribute; anything else stops the check.
proc read_liberty_groups {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text

    set statement {(?:[^{};"]|"[^"]*")*[{};]}
    regsub -all $statement $text "" rest
    if {[string trim $rest] ne ""} {
        error "$file: unparsed text [string range [string trim $rest] 0 60]"
    }

    set groups [dict create 0 [dict create type root name "" parent "" attributes {} children {}]]
    set current 0
    set count 0
    set line 1
    foreach chunk [regexp -all -inline $statement $text] {
        set here [expr {$line + [regexp -all {\n} [string range $chunk 0 [string length $chunk]-[string length [string trimleft $chunk]]]]}]
        incr line [regexp -all {\n} $chunk]
        if {[regexp {^\s*\}\s*$} $chunk]} {
            if {$current == 0} {
                error "$file:$here: closing brace outside every group"
            }
            set current [dict get $groups $current parent]
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*\{\s*$} $chunk -> type arguments]} {
            incr count
            dict set groups $count [dict create type $type name [string trim [string trim $arguments] \"] \
                parent $current attributes {} children {}]
            dict set groups $current children [linsert [dict get $groups $current children] end $count]
            set current $count
        } elseif {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $chunk -> key value]} {
            dict set groups $current attributes $key [string trim $value \"]
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $chunk -> key value]} {
            dict set groups $current attributes $key $value
        } else {
            error "$file:$here: unparsed statement [string range [string trim $chunk] 0 60]"
        }
    }
    if {$current != 0} {
        error "$file ends inside a group"
    }
    return $groups
}

proc children_of {groups id type} {
    set found {}
    foreach child [dict get $groups $id children] {
        if {[dict get $groups $child type] eq $type} {
            lappend found $child
        }
    }
    return $found
}

proc attribute {groups id key {default ""}} {
    set attributes [dict get $groups $id attributes]
    if {[dict exists $attributes $key]} {
        return [dict get $attributes $key]
    }
    return $default
}

proc number_rows {text} {
    set rows {}
    foreach {match row} [regexp -all -inline {"([^"]*)"} $text] {
        set numbers {}
        foreach item [split $row ,] {
            set item [string trim $item]
            if {![string is double -strict $item]} {
                error "unparsed number '$item' in table"
            }
            lappend numbers $item
        }
        lappend rows $numbers
    }
    if {![llength $rows]} {
        error "empty table '$text'"
    }
    return $rows
}

# Position of x on an axis: the two points that bound it and the weight
# of the second, straight-line beyond the ends as a timer extrapolates
proc axis_position {axis x} {
    set count [llength $axis]
    if {$count == 1} {
        return {0 0 0.0}
    }
    set low 0
    for {set i 0} {$i < $count - 1} {incr i} {
        if {[lindex $axis $i] <= $x} {
            set low $i
        }
    }
    set high [expr {$low + 1}]
    set span [expr {[lindex $axis $high] - [lindex $axis $low]}]
    return [list $low $high [expr {($x - [lindex $axis $low]) / $span}]]
}

# Value of a table at the given values of its template's variables
proc table_value {table conditions} {
    set variables [dict get $table variables]
    set rows      [dict get $table rows]
    if {![llength $variables]} {
        return [lindex $rows 0 0]
    }
    foreach variable $variables {
        if {![dict exists $conditions $variable]} {
            error "no condition for the table variable $variable"
        }
    }
    set shape [list [llength [dict get $table index_1]]]
    if {[llength $variables] == 2} {
        set shape [list [llength [dict get $table index_1]] [llength [dict get $table index_2]]]
    }
    set found [expr {[llength $variables] == 2 ? [list [llength $rows] [llength [lindex $rows 0]]] : [list [llength [lindex $rows 0]]]}]
    if {$found ne $shape || [llength [lsort -unique [lmap row $rows {llength $row}]]] != 1} {
        error "a table of [llength $rows] rows does not fit its axes $shape"
    }
    lassign [axis_position [dict get $table index_1] [dict get $conditions [lindex $variables 0]]] row0 row1 row_weight
    if {[llength $variables] == 1} {
        set first [lindex $rows 0]
        return [expr {[lindex $first $row0] + $row_weight * ([lindex $first $row1] - [lindex $first $row0])}]
    }
    lassign [axis_position [dict get $table index_2] [dict get $conditions [lindex $variables 1]]] column0 column1 column_weight
    set corner00 [lindex $rows $row0 $column0]
    set corner01 [lindex $rows $row0 $column1]
    set corner10 [lindex $rows $row1 $column0]
    set corner11 [lindex $rows $row1 $column1]
    set near [expr {$corner00 + $column_weight * ($corner01 - $corner00)}]
    set far  [expr {$corner10 + $column_weight * ($corner11 - $corner10)}]
    return [expr {$near + $row_weight * ($far - $near)}]
}

# ------------------------------------------------------------------
# Model: pins, arcs and tables
# ------------------------------------------------------------------
# Arcs by pin: {kind clock-pin edge table}, where kind is setup, hold,
# late, early, tree_max or tree_min, and edge the data's (checks) or the
# output's (delays). The writer puts the early delays in the arc that
# carries an sdf_cond, as the model's header says.
proc read_model {file} {
    set groups [read_liberty_groups $file]
    set library [children_of $groups 0 library]
    if {[llength $library] != 1} {
        error "$file holds [llength $library] libraries"
    }
    set time_unit [attribute $groups $library time_unit]
    set load_unit [string map {" " ""} [string tolower [attribute $groups $library capacitive_load_unit]]]
    if {$time_unit ne "1ns" || $load_unit ne "1,pf"} {
        error "$file: units $time_unit and $load_unit, the check reads 1ns and 1,pf"
    }

    set templates [dict create scalar {variables {} index_1 {} index_2 {}}]
    foreach template [children_of $groups $library lu_table_template] {
        set variables {}
        foreach key {variable_1 variable_2} {
            if {[attribute $groups $template $key] ne ""} {
                lappend variables [attribute $groups $template $key]
            }
        }
        dict set templates [dict get $groups $template name] [dict create variables $variables \
            index_1 [lindex [number_rows [attribute $groups $template index_1 {"0"}]] 0] \
            index_2 [lindex [number_rows [attribute $groups $template index_2 {"0"}]] 0]]
    }

    set cells [children_of $groups $library cell]
    if {[llength $cells] != 1} {
        error "$file holds [llength $cells] cells"
    }
    set cell [lindex $cells 0]

    set pins [dict create]
    set pin_groups {}
    foreach pin [children_of $groups $cell pin] {
        lappend pin_groups [list $pin ""]
    }
    foreach bus [children_of $groups $cell bus] {
        foreach pin [children_of $groups $bus pin] {
            lappend pin_groups [list $pin [attribute $groups $bus direction]]
        }
    }
    foreach entry $pin_groups {
        lassign $entry pin bus_direction
        set name [dict get $groups $pin name]
        set arcs {}
        foreach timing [children_of $groups $pin timing] {
            set type    [attribute $groups $timing timing_type combinational]
            set clock   [attribute $groups $timing related_pin $name]
            set early   [expr {[attribute $groups $timing sdf_cond] ne ""}]
            foreach table [dict get $groups $timing children] {
                set table_type [dict get $groups $table type]
                set template_name [dict get $groups $table name]
                if {![dict exists $templates $template_name]} {
                    error "$name: unknown table template $template_name"
                }
                set template [dict get $templates $template_name]
                set table_data [dict create variables [dict get $template variables] \
                    index_1 [dict get $template index_1] index_2 [dict get $template index_2] \
                    rows [number_rows [attribute $groups $table values]]]
                foreach key {index_1 index_2} {
                    if {[attribute $groups $table $key] ne ""} {
                        dict set table_data $key [lindex [number_rows [attribute $groups $table $key]] 0]
                    }
                }
                switch -- $type/$table_type {
                    setup_rising/rise_constraint    -
                    recovery_rising/rise_constraint { lappend arcs [list setup $clock rise $table_data] }
                    setup_rising/fall_constraint    -
                    recovery_rising/fall_constraint { lappend arcs [list setup $clock fall $table_data] }
                    hold_rising/rise_constraint     -
                    removal_rising/rise_constraint  { lappend arcs [list hold $clock rise $table_data] }
                    hold_rising/fall_constraint     -
                    removal_rising/fall_constraint  { lappend arcs [list hold $clock fall $table_data] }
                    rising_edge/cell_rise {
                        lappend arcs [list [expr {$early ? "early" : "late"}] $clock rise $table_data]
                    }
                    rising_edge/cell_fall {
                        lappend arcs [list [expr {$early ? "early" : "late"}] $clock fall $table_data]
                    }
                    max_clock_tree_path/cell_rise   { lappend arcs [list tree_max $clock rise $table_data] }
                    min_clock_tree_path/cell_rise   { lappend arcs [list tree_min $clock rise $table_data] }
                    rising_edge/rise_transition     -
                    rising_edge/fall_transition     -
                    max_clock_tree_path/cell_fall   -
                    min_clock_tree_path/cell_fall   -
                    min_pulse_width/rise_constraint -
                    min_pulse_width/fall_constraint -
                    minimum_period/rise_constraint  -
                    minimum_period/fall_constraint  {}
                    default {
                        lappend arcs [list other $clock $type/$table_type {}]
                    }
                }
            }
        }
        set direction [attribute $groups $pin direction $bus_direction]
        dict set pins $name [dict create direction $direction \
            capacitance [attribute $groups $pin capacitance 0] arcs $arcs]
    }
    if {![dict size $pins]} {
        error "$file: the cell has no pins"
    }
    return [dict create pins $pins \
        voltage [attribute $groups $library nom_voltage] temperature [attribute $groups $library nom_temperature]]
}

# Nominal operating point of a Liberty file, from its header
proc library_corner {file} {
    set channel [open $file]
    set head [read $channel 65536]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([-0-9.eE+]+)} $head -> voltage] ||
        ![regexp {nom_temperature\s*:\s*([-0-9.eE+]+)} $head -> temperature]} {
        error "no nominal voltage and temperature in $file"
    }
    return [list $voltage $temperature]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
set corner "-"
if {[catch {
    set corner     [need_value CORNER]
    set model_file [need_env MODEL]
    set sdc_file   [need_env SDC]
    set libraries  [need_env LIBERTY]
    set model      [read_model $model_file]
    read_lef [need_env TECH_LEF]
    read_lef [need_env CELL_LEF]
    read_lef [need_env SRAM_LEF]
    read_def [need_env DEF]
    foreach library $libraries {
        read_liberty $library
    }
    read_spef [need_env SPEF]
} message]} {
    result FAIL inputs $message
    finish
}
set report_dir [expr {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne "" ? $::env(REPORT_DIR) : "build/checks/liberty"}]
file mkdir $report_dir

# The model's tables are indexed by the slew at its pins, so it was
# written from the SDC without driving cells, and the block is timed so.
# Text of an SDC with the files that it sources from its own folder read in
proc sdc_text {sdc} {
    set in [open $sdc]
    set lines {}
    foreach line [split [read $in] \n] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend lines [sdc_text [file join [file dirname $sdc] $name]]
        } else {
            lappend lines $line
        }
    }
    close $in
    join $lines \n
}

check constraints {
    set sdc_text [sdc_text $sdc_file]
    set boundary_file [file join $report_dir ${corner}_boundary.sdc]
    set out [open $boundary_file w]
    foreach line [split $sdc_text \n] {
        if {![string match *set_driving_cell* $line]} {
            puts $out $line
        }
    }
    close $out
    set ::clock_tree_built 1
    read_sdc $boundary_file
    set_propagated_clock [all_clocks]
    result PASS constraints "$sdc_file read without its driving cells"
}
if {$failed} {
    finish
}

# ------------------------------------------------------------------
# Corner and pins
# ------------------------------------------------------------------
check corner {
    lassign [library_corner [lindex $libraries 0]] voltage temperature
    set model_voltage     [dict get $model voltage]
    set model_temperature [dict get $model temperature]
    if {![string is double -strict $model_voltage] || ![string is double -strict $model_temperature]} {
        error "the model gives no nominal voltage and temperature"
    }
    set same [expr {abs($model_voltage - $voltage) < 1e-6 && abs($model_temperature - $temperature) < 1e-6}]
    result [expr {$same ? "PASS" : "FAIL"}] corner \
        "model at $model_voltage V, $model_temperature C; cells at $voltage V, $temperature C"
}

set block_ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set block_ports [$bterm getName] [string tolower [$bterm getIoType]]
}

check pins {
    set model_pins [dict get $model pins]
    set wrong {}
    dict for {name direction} $block_ports {
        if {![dict exists $model_pins $name]} {
            lappend wrong "$name missing from the model"
        } elseif {[dict get $model_pins $name direction] ne $direction} {
            lappend wrong "$name is [dict get $model_pins $name direction] in the model"
        }
    }
    foreach name [dict keys $model_pins] {
        if {![dict exists $block_ports $name]} {
            lappend wrong "$name is not a port of the block"
        }
    }
    if {![dict size $block_ports]} {
        lappend wrong "the block has no ports"
    }
    if {[llength $wrong]} {
        result FAIL pins "[llength $wrong] differences, such as [join [lrange $wrong 0 3] {; }]"
    } else {
        result PASS pins "[dict size $block_ports] ports, same names and directions"
    }
}

# ------------------------------------------------------------------
# Groups and clocks
# ------------------------------------------------------------------
set group_of [dict create]
dict for {group patterns} $port_groups {
    foreach name [lsort -dictionary [dict keys $block_ports]] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && ![dict exists $group_of $name]} {
                dict set group_of $name $group
            }
        }
    }
}

# Clock names by their source ports
set clock_of_pin [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_pin [get_full_name $source] [get_full_name $clock]
    }
}
set clock_names [lsort [dict values $clock_of_pin]]
if {![llength $clock_names]} {
    result FAIL clocks "the SDC defines no clock on a port"
    finish
}

# Every timed pin must be in a group. Output slews, the clock pins' pulse
# width and period limits and the falling edge's tree are left out.
check coverage {
    set outside {}
    dict for {name pin} [dict get $model pins] {
        foreach arc [dict get $pin arcs] {
            if {[lindex $arc 0] eq "other"} {
                lappend outside "$name [lindex $arc 2]"
            } elseif {![dict exists $group_of $name]} {
                lappend outside "$name in no group"
            }
        }
    }
    set outside [lsort -unique $outside]
    if {[llength $outside]} {
        result FAIL coverage "[llength $outside] model arcs not compared, such as [join [lrange $outside 0 3] {; }]"
    } else {
        result PASS coverage "every delay, check and rising clock tree arc of the model is compared"
    }
}

# ------------------------------------------------------------------
# Block figures
# ------------------------------------------------------------------
# figures: {point pin clock kind edge} -> value in ns
set block_figures [dict create]
set inputs  {}
set outputs {}
dict for {name group} $group_of {
    if {[dict exists $clock_of_pin $name]} continue
    if {[dict get $block_ports $name] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

proc set_point {point} {
    set slew [dict get $::points $point slew]
    set_input_transition $slew [all_inputs]
    foreach name $::outputs {
        set total [dict get $::points $point total]
        set load 0.0
        if {$total ne ""} {
            set load [expr {$total - [dict get $::model pins $name capacitance]}]
        }
        set_load $load [get_ports $name]
    }
}

# Each port is timed against one clock at a time, from zero. A port
# without a delay for some clock is no fault here, so that warning is off.
suppress_message STA 3442
proc clear_port_delays {} {
    foreach clock $::clock_names {
        unset_input_delay  -clock [get_clocks $clock] [get_ports $::inputs]
        unset_output_delay -clock [get_clocks $clock] [get_ports $::outputs]
    }
}

# The SDC bounds the resets and the scan ports by set_max_delay, which
# the model's checks leave out, so those register checks are timed plainly.
# Its hold false paths stay on the inputs, where the model follows them,
# but not on the outputs, whose early delays the model gives regardless.
check exceptions {
    foreach name $inputs {
        unset_path_exceptions -setup -from [get_ports $name]
    }
    foreach name $outputs {
        unset_path_exceptions -to [get_ports $name]
    }
    result PASS exceptions "delay bounds lifted from [llength $inputs] inputs, every exception from [llength $outputs] outputs"
}

# Setup and hold under the SDC's derates, which the model's checks hold
set not_checks {}
check inputs {
    if {![llength $inputs]} {
        error "no input in any group"
    }
    foreach point [dict keys $points] {
        set_point $point
        foreach clock $clock_names {
            clear_port_delays
            set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $inputs]
            foreach name $inputs {
                foreach {kind limit} {setup max hold min} {
                    foreach edge {rise fall} {
                        set ends [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] \
                            -path_delay $limit -group_path_count 100000 -endpoint_path_count 1]
                        foreach end $ends {
                            if {[$end is_unconstrained]} continue
                            if {![$end is_check]} {
                                lappend not_checks "$name to [get_full_name [[$end path] pin]]"
                                continue
                            }
                            set arrival [$end data_arrival_time]
                            set latency [$end target_clk_delay]
                            set margin  [$end margin]
                            set value [expr {1e9 * ($kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin)}]
                            set key [list $point $name $clock $kind $edge]
                            if {![dict exists $block_figures $key] || $value > [dict get $block_figures $key]} {
                                dict set block_figures $key $value
                            }
                        }
                    }
                }
            }
        }
    }
    if {[llength $not_checks]} {
        error "[llength $not_checks] ends that are no register check, such as [lrange $not_checks 0 2]"
    }
}

# Clock-to-output without derates, since the model's delays are nominal
# and the chip applies its own derates to them
unset_timing_derate
check outputs {
    if {![llength $outputs]} {
        error "no output in any group"
    }
    foreach point [dict keys $points] {
        set_point $point
        foreach clock $clock_names {
            clear_port_delays
            set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $outputs]
            foreach name $outputs {
                foreach {kind limit} {late max early min} {
                    foreach edge {rise fall} {
                        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] \
                            -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
                        foreach end $ends {
                            if {[$end is_unconstrained] || ![$end is_output_delay]} continue
                            dict set block_figures [list $point $name $clock $kind $edge] \
                                [expr {1e9 * [$end data_arrival_time]}]
                        }
                    }
                }
            }
        }
    }
}

# Clock tree, nominal as well: the earliest and latest arrival of the
# rising edge at the registers' clock pins (flops, latches and SRAMs, not
# clock gates), which is what the model's clock tree arcs give
proc rising_edge_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late fall_early fall_late]} {
            error "unparsed arrival of [get_full_name $pin]: $line"
        }
        if {$name ne $clock || $edge ne "^"} continue
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {$early ne "---"} {
                lappend found $early $late
            }
        }
    }
    if {![llength $found]} {
        error "no rising edge of $clock at [get_full_name $pin]"
    }
    return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

check clocks {
    set sinks [dict create]
    foreach clock $clock_names {
        dict set sinks $clock [all_registers -clock [get_clocks $clock] -clock_pins]
        if {![llength [dict get $sinks $clock]]} {
            error "$clock reaches no register"
        }
    }
    foreach point [dict keys $points] {
        set_point $point
        dict for {clock pins} $sinks {
            set clock_pin [lindex [dict keys [dict filter $clock_of_pin value $clock]] 0]
            set key_max [list $point $clock_pin $clock tree_max rise]
            set key_min [list $point $clock_pin $clock tree_min rise]
            foreach pin $pins {
                lassign [rising_edge_arrival $pin $clock] early late
                if {![dict exists $block_figures $key_max] || $late > [dict get $block_figures $key_max]} {
                    dict set block_figures $key_max $late
                }
                if {![dict exists $block_figures $key_min] || $early < [dict get $block_figures $key_min]} {
                    dict set block_figures $key_min $early
                }
            }
        }
    }
}

# ------------------------------------------------------------------
# Model figures at the same points
# ------------------------------------------------------------------
set model_figures [dict create]
check model {
    dict for {name pin} [dict get $model pins] {
        if {![dict exists $group_of $name]} continue
        foreach arc [dict get $pin arcs] {
            lassign $arc kind clock_pin edge table
            if {$kind eq "other"} continue
            if {![dict exists $clock_of_pin $clock_pin]} {
                error "$name is related to $clock_pin, which is no clock of the SDC"
            }
            set clock [dict get $clock_of_pin $clock_pin]
            foreach point [dict keys $points] {
                set slew  [dict get $points $point slew]
                set total [dict get $points $point total]
                if {$total eq ""} {
                    set total [dict get $pin capacitance]
                }
                set conditions [dict create related_pin_transition $slew constrained_pin_transition $slew \
                    input_net_transition $slew total_output_net_capacitance $total]
                set key [list $point $name $clock $kind $edge]
                if {[dict exists $model_figures $key]} {
                    error "$name has two $kind arcs to $clock_pin for a $edge edge"
                }
                dict set model_figures $key [table_value $table $conditions]
            }
        }
    }
}

# ------------------------------------------------------------------
# Comparison by group and figure
# ------------------------------------------------------------------
set rows {}
set summary [dict create]
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]] {
    lassign $key point name clock kind edge
    set group [dict get $group_of $name]
    set slot  [list $group $kind]
    dict lappend summary $slot $key
}

set kind_names {setup setup hold hold late clock_to_out_late early clock_to_out_early
                tree_max clock_tree_max tree_min clock_tree_min}
foreach group [dict keys $port_groups] {
    set seen 0
    foreach {kind label} $kind_names {
        set slot [list $group $kind]
        if {![dict exists $summary $slot]} continue
        set seen 1
        set worst ""
        set one_sided {}
        set count 0
        foreach key [dict get $summary $slot] {
            lassign $key point name clock figure edge
            set in_block [dict exists $block_figures $key]
            set in_model [dict exists $model_figures $key]
            if {!$in_block || !$in_model} {
                lappend one_sided "$name $clock $edge [expr {$in_block ? {only in the block} : {only in the model}}] ($point)"
                lappend rows [list $name $clock $kind $edge $point \
                    [expr {$in_model ? [format %.5f [dict get $model_figures $key]] : "-"}] \
                    [expr {$in_block ? [format %.5f [dict get $block_figures $key]] : "-"}] "-"]
                continue
            }
            set model_value [dict get $model_figures $key]
            set block_value [dict get $block_figures $key]
            set difference  [expr {$model_value - $block_value}]
            incr count
            lappend rows [list $name $clock $kind $edge $point \
                [format %.5f $model_value] [format %.5f $block_value] [format %+.5f $difference]]
            if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $name $clock $edge $point $model_value $block_value]
            }
        }
        if {[llength $one_sided]} {
            result FAIL $group "$label: [llength $one_sided] figures on one side only, such as [join [lrange $one_sided 0 2] {; }]"
            continue
        }
        lassign $worst difference name clock edge point model_value block_value
        set verdict [expr {abs($difference) <= $tolerance_ns ? "PASS" : "FAIL"}]
        result $verdict $group [format "%s: %d figures, worst %+.4f ns at %s %s %s %s (model %.4f, block %.4f), tolerance %.3f ns" \
            $label $count $difference $name $clock $edge $point $model_value $block_value $tolerance_ns]
    }
    if {!$seen} {
        result FAIL $group "no figure in the model or the block"
    }
}

# ------------------------------------------------------------------
# Per-pin report
# ------------------------------------------------------------------
set report_file [file join $report_dir liberty_$corner.rpt]
set channel [open $report_file w]
puts $channel "# Liberty model $model_file against the block at corner $corner (ns)"
puts $channel [format "%-20s %-9s %-8s %-5s %-7s %10s %10s %10s" pin clock figure edge point model block difference]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $channel [format "%-20s %-9s %-8s %-5s %-7s %10s %10s %10s" {*}$row]
}
close $channel
puts "report $report_file"

finish
