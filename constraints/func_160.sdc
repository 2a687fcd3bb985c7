# ------------------------------------------------------------------
# func_160.sdc  functional mode of the 160 MHz part
# ------------------------------------------------------------------
set core_period_ns             6.25
set core_setup_uncertainty_ns  0.1875

source [file join [file dirname [info script]] func.sdc]
