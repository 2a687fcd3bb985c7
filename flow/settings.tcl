# ------------------------------------------------------------------
# settings.tcl  layout settings of rovuma_bse by stage
# ------------------------------------------------------------------

# One file a stage, so that a change reruns only the stages that read it
foreach stage {kit floorplan pdn scan place cts route finish} {
    source [file join [file dirname [info script]] settings $stage.tcl]
}
