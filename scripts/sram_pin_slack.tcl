# ------------------------------------------------------------------
# sram_pin_slack.tcl  worst slack at every lane's SRAM pins
# ------------------------------------------------------------------
# Inputs from the environment: LEFS (technology first), ROUTED_DEF, LIBERTY
# (one corner's files), SPEF, SDC, CORNER (a name for the printout)

foreach name {LEFS ROUTED_DEF LIBERTY SPEF SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  sram_pins  $name is not set"
        exit 1
    }
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Pin groups of the macro
set groups {
    address  A_ADDR*
    data     A_DIN*
    mask     A_BM*
    enables  {A_MEN A_WEN A_REN}
    outputs  A_DOUT*
}

set missing 0
puts [format "%-8s %-5s %-9s %6s %10s %10s" corner lane group pins setup_ns hold_ns]
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    lappend macros [get_full_name $cell]
}
if {[llength $macros] != 6} {
    puts "FAIL  sram_pins  [llength $macros] SRAMs found, 6 expected"
    exit 1
}
foreach macro [lsort $macros] {
    regexp {u_lane\[(\d+)\]} $macro -> lane
    foreach {group patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $macro/$pattern]
        }
        if {[llength $pins] == 0} {
            puts "FAIL  sram_pins  no pins $patterns on $macro"
            incr missing
            continue
        }
        if {$group eq "outputs"} {
            set setup [get_property [lindex [find_timing_paths -from $pins -path_delay max] 0] slack]
            set hold  [get_property [lindex [find_timing_paths -from $pins -path_delay min] 0] slack]
        } else {
            set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
            set hold  [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
        }
        puts [format "%-8s %-5s %-9s %6d %10.3f %10.3f" $::env(CORNER) $lane $group [llength $pins] $setup $hold]
    }
}
exit [expr {$missing ? 1 : 0}]
