# ------------------------------------------------------------------
# scan_replace.tcl  every flop swapped for its scan twin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]

# The twin has two more pins, so the cell is made anew under the old name
# and takes over every net and the group of the old one. Its scan pins stay
# open until the stitch, which follows the placement, because a scan_en net
# with every flop on it would pull the timing-driven placement together.
set twin [dict create {*}$scan_twins]
foreach {plain scan} $scan_twins {
    if {[$db findMaster $scan] eq "NULL"} {
        error "scan twin $scan of $plain is missing"
    }
}


set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin $master_name]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *slgcp* $master_name]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block [$db findMaster [dict get $twin $master_name]] $name]
    foreach {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $new
    }
    incr swapped
}

puts "scan replace: $swapped flops swapped"
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 20]"
}

save_stage 2_2_scan
