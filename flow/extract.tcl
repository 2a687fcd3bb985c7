# ------------------------------------------------------------------
# extract.tcl  routed parasitics at maximum and minimum RC
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings route.tcl]

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# One nominal extraction with the kit's rules and the LEF's via resistance
set spef_dir $::env(SPEF_DIR)
set name     $::env(SPEF_NAME)
file mkdir $spef_dir
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
set nominal $spef_dir/${name}_rcnom.spef.part
write_spef $nominal

# Each corner's copy with its capacitance scaled
foreach corner [dict keys $rc_spread] {
    set rc    [dict get $rc_spread $corner rc]
    set scale [dict get $rc_spread $corner scale]
    set in  [open $nominal]
    set out [open $spef_dir/${name}_rc$rc.spef.part w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $scale PF"
            set scaled 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
        error "$nominal has no line *C_UNIT 1 PF"
    }
    file rename -force $spef_dir/${name}_rc$rc.spef.part $spef_dir/${name}_rc$rc.spef
}
# The nominal extraction is kept for the power estimate at typical
file rename -force $nominal $spef_dir/${name}_rcnom.spef
