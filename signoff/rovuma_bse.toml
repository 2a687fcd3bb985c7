# ==== rovuma_bse.toml  Sign-off configuration of the engine =================
include  = "signoff/rovuma_bse.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rovuma_bse.v"
def   = "build/flow/final/rovuma_bse.def"
gds   = "build/flow/final/rovuma_bse.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- ports

# scan shift: functional ports keep their budgets, scan ports get a fifth of the period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "step_strobe"
modes     = ["shift"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = "dac_*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

# drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
