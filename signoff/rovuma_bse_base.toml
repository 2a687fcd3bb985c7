# ==== rovuma_bse_base.toml  Sign-off configuration shared by the engine's runs ====
include  = "signoff/rovuma_bse_common.toml"

[vars]
synthesis = "build/flow/synth/rovuma_bse.v"
layout    = "build/flow/final"

[files]
synth = "$synthesis"
def   = "$layout/rovuma_bse.def"
gds   = "$layout/rovuma_bse.gds"

# ---------------------------------------------------------------- faults

# Each own check runs alone on its planted fault. The build is larger than
# the copy takes whole, so each fault names the built files it reads.

# scan shift: chain 5 cut in the middle of the final netlist
[[fault]]
name    = "scan_chain_cut"
build   = "tclsh tests/faults/scan_chain_cut.tcl build/flow/final/rovuma_bse.v build/flow/scan_chains.txt"
command = "SIMULATE_THREADS=1 make check-scan-shift"
needs   = ["build/flow/final/rovuma_bse.v", "build/flow/models/sg13g2_stdcell.v", "build/flow/scan_chains.txt"]
says    = "scan shift failed"

# scan shift: two neighbouring flops of chain 3 swapped in the chain listing
[[fault]]
name    = "scan_flops_swapped"
build   = "tclsh tests/faults/scan_flops_swapped.tcl build/flow/scan_chains.txt"
command = "SIMULATE_THREADS=1 make check-scan-shift"
needs   = ["build/flow/final/rovuma_bse.v", "build/flow/models/sg13g2_stdcell.v", "build/flow/scan_chains.txt"]
says    = "holds the bits of position"

# reset x-check: dac_tlast register without its reset in the final netlist
[[fault]]
name    = "reset_removed"
build   = "tclsh tests/faults/reset_removed.tcl build/flow/final/rovuma_bse.v"
command = "SIMULATE_THREADS=1 make check-reset"
needs   = ["build/flow/final/rovuma_bse.v", "build/flow/models/sg13g2_stdcell.v"]
says    = "dac_tlast is x"

# floorplan: west SRAM flipped, pins to the north
[[fault]]
name    = "sram_flipped"
build   = "tclsh tests/faults/sram_flipped.tcl build/flow/final/rovuma_bse.def"
command = "make check-floorplan-final"
needs   = ["build/flow/final/rovuma_bse.def", "build/flow/2_3_pdn.def"]
says    = "MX (target R0)"

# floorplan: host pin on the east edge
[[fault]]
name    = "pin_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl build/flow/final/rovuma_bse.def"
command = "make check-floorplan-final"
needs   = ["build/flow/final/rovuma_bse.def", "build/flow/2_3_pdn.def"]
says    = "host_in_tvalid on the east edge"

# floorplan: seven chains, scan_in[7] drives nothing
[[fault]]
name    = "chain_missing"
build   = "tclsh tests/faults/chain_missing.tcl build/flow/final/rovuma_bse.def"
command = "make check-floorplan-final"
needs   = ["build/flow/final/rovuma_bse.def", "build/flow/2_3_pdn.def"]
says    = "chain 7 breaks after scan_in[7]"

# floorplan check: a spare flop spliced into scan chain 0 of the final DEF
[[fault]]
name    = "spare_on_chain"
build   = "tclsh tests/faults/spare_on_chain.tcl build/flow/final/rovuma_bse.def build/flow/scan_chains.txt"
command = "make check-floorplan-final"
needs   = ["build/flow/final/rovuma_bse.def", "build/flow/2_3_pdn.def", "build/flow/scan_chains.txt"]
says    = "spare flop spare_dac_0_flop_0 on chain 0"

# insertion delay: clk_core root buffer at the smallest size, slow corner
[[fault]]
name    = "clock_root_downsized"
build   = "tclsh tests/faults/clock_root_downsized.tcl build/flow/final/rovuma_bse.def"
command = "make check-insertion-slow"
needs   = ["build/flow/final/rovuma_bse.def", "build/flow/views/rovuma_bse_rcmax.spef"]
says    = "FAIL  clk_core  slow"

# throughput: one slot every 16 cycles, so that a step takes more than 720
[[fault]]
patch = "tests/faults/slot_pace_halved.patch"
fails = "bench:run/test=workload"

# sequencer unit test: overrun flag left alone at a saturated count
[[fault]]
name    = "overrun_flag_saturated"
patch   = "tests/faults/overrun_flag_saturated.patch"
command = "make check-sequencer"
says    = "SEQUENCER FAIL saturated overrun"

# AMBIENT test: the lanes' load enable gated with the link reset
[[fault]]
name    = "ambient_load_link_reset"
patch   = "tests/faults/ambient_load_link_reset.patch"
command = "make check-ambient-reset"
says    = "lane copies of AMBIENT differ from the readback"

# views: the scan DEF writer refuses a chain listing with a gap
[[fault]]
name    = "scan_listing_gap"
build   = "tclsh tests/faults/scan_chain_gap.tcl build/flow/scan_chains.txt"
command = "python3 scripts/scan_def.py --chains build/flow/scan_chains.txt --netlist build/flow/final/rovuma_bse.v --def build/flow/final/rovuma_bse.def --top rovuma_bse --output build/flow/scan_check.def"
needs   = ["build/flow/scan_chains.txt", "build/flow/final/rovuma_bse.v", "build/flow/final/rovuma_bse.def"]
says    = "gap in its positions"

# views: host_in_tvalid moved to Metal4 in the LEF
[[fault]]
name    = "lef_pin_layer"
build   = "tclsh tests/faults/lef_pin_layer.tcl build/flow/views/rovuma_bse.lef"
command = "make view-check-pins"
needs   = ["build/flow/views/rovuma_bse.lef", "build/flow/views/rovuma_bse.v", "build/flow/views/rovuma_bse.gds"]
says    = "host_in_tvalid on Metal4, not Metal3"

# views: one setup entry of the slow model 0.1 ns later
[[fault]]
name    = "liberty_setup_raised"
build   = "tclsh tests/faults/liberty_setup_raised.tcl build/flow/views/rovuma_bse_slow.lib"
command = "make view-check-liberty-slow"
needs   = ["build/flow/views/rovuma_bse_slow.lib", "build/flow/views/rovuma_bse_rcmax.spef", "build/flow/final/rovuma_bse.def"]
says    = "FAIL  host_inputs   slow  setup"
