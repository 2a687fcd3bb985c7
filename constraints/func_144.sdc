# ------------------------------------------------------------------
# func_144.sdc  functional mode of the 144 MHz part
# ------------------------------------------------------------------
set core_period_ns             6.944
set core_setup_uncertainty_ns  0.2083

source [file join [file dirname [info script]] func.sdc]
