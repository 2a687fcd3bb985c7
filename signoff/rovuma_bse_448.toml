# ==== rovuma_bse_448.toml  Sign-off of the seven-lane derivative ==========
include = ["signoff/rovuma_bse_448.limits.toml", "signoff/rovuma_bse_common.toml"]
name    = "rovuma_bse_448"
design  = "design_448.json"

[vars]
synthesis = "build/flow448/synth/rovuma_bse_448.v"
layout    = "build/flow448/final"

[files]
synth = "$synthesis"
def   = "$layout/rovuma_bse_448.def"
gds   = "$layout/rovuma_bse_448.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func_160.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# IHP's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

# Power and IR drop at the operating point, over the same ten steps of the
# workload as the six-lane parts
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# 388 nJ a step scaled by 448 / 384 slots, in a 4.5 us step
[[goal]]
figure = "power_mw"
max = 100.6

# The outline fixed from the seven-lane scan netlist at 46% and W = 1.3 H:
# die 2,707.20 x 2,082.78 um
[[goal]]
figure = "die_area_um2"
min = 5638400
max = 5638600

# ---------------------------------------------------------------- faults

# The own checks of the derivative, each alone on its planted fault in the
# derivative's build, which each fault names as it reads it.

# scan shift: chain 5 cut in the middle of the final netlist
[[fault]]
name    = "scan_chain_cut"
build   = "tclsh tests/faults/scan_chain_cut.tcl build/flow448/final/rovuma_bse_448.v build/flow448/scan_chains.txt"
command = "SIMULATE_THREADS=1 make LANES=7 check-scan-shift"
needs   = ["build/flow448/final/rovuma_bse_448.v", "build/flow448/models/sg13g2_stdcell.v", "build/flow448/scan_chains.txt"]
says    = "scan shift failed"

# scan shift: two neighbouring flops of chain 3 swapped in the chain listing
[[fault]]
name    = "scan_flops_swapped"
build   = "tclsh tests/faults/scan_flops_swapped.tcl build/flow448/scan_chains.txt"
command = "SIMULATE_THREADS=1 make LANES=7 check-scan-shift"
needs   = ["build/flow448/final/rovuma_bse_448.v", "build/flow448/models/sg13g2_stdcell.v", "build/flow448/scan_chains.txt"]
says    = "holds the bits of position"

# reset x-check: dac_tlast register without its reset in the final netlist
[[fault]]
name    = "reset_removed"
build   = "tclsh tests/faults/reset_removed.tcl build/flow448/final/rovuma_bse_448.v"
command = "SIMULATE_THREADS=1 make LANES=7 check-reset"
needs   = ["build/flow448/final/rovuma_bse_448.v", "build/flow448/models/sg13g2_stdcell.v"]
says    = "dac_tlast is x"

# floorplan: west SRAM flipped, pins to the north
[[fault]]
name    = "sram_flipped"
build   = "tclsh tests/faults/sram_flipped.tcl build/flow448/final/rovuma_bse_448.def"
command = "make LANES=7 check-floorplan-final"
needs   = ["build/flow448/final/rovuma_bse_448.def", "build/flow448/2_3_pdn.def"]
says    = "MX (target R0)"

# floorplan: host pin on the east edge
[[fault]]
name    = "pin_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl build/flow448/final/rovuma_bse_448.def"
command = "make LANES=7 check-floorplan-final"
needs   = ["build/flow448/final/rovuma_bse_448.def", "build/flow448/2_3_pdn.def"]
says    = "host_in_tvalid on the east edge"

# floorplan: seven chains, scan_in[7] drives nothing
[[fault]]
name    = "chain_missing"
build   = "tclsh tests/faults/chain_missing.tcl build/flow448/final/rovuma_bse_448.def"
command = "make LANES=7 check-floorplan-final"
needs   = ["build/flow448/final/rovuma_bse_448.def", "build/flow448/2_3_pdn.def"]
says    = "chain 7 breaks after scan_in[7]"

# floorplan check: a spare flop spliced into scan chain 0 of the final DEF
[[fault]]
name    = "spare_on_chain"
build   = "tclsh tests/faults/spare_on_chain.tcl build/flow448/final/rovuma_bse_448.def build/flow448/scan_chains.txt"
command = "make LANES=7 check-floorplan-final"
needs   = ["build/flow448/final/rovuma_bse_448.def", "build/flow448/2_3_pdn.def", "build/flow448/scan_chains.txt"]
says    = "spare flop spare_dac_0_flop_0 on chain 0"

# insertion delay: clk_core root buffer at the smallest size, slow corner
[[fault]]
name    = "clock_root_downsized"
build   = "tclsh tests/faults/clock_root_downsized.tcl build/flow448/final/rovuma_bse_448.def"
command = "make LANES=7 check-insertion-slow"
needs   = ["build/flow448/final/rovuma_bse_448.def", "build/flow448/views/rovuma_bse_448_rcmax.spef"]
says    = "FAIL  clk_core  slow"

# throughput: one slot every 16 cycles, so that a step takes more than 720
[[fault]]
patch = "tests/faults/slot_pace_halved.patch"
fails = "bench:run/test=workload"

# sequencer unit test: overrun flag left alone at a saturated count
[[fault]]
name    = "overrun_flag_saturated"
patch   = "tests/faults/overrun_flag_saturated.patch"
command = "make LANES=7 check-sequencer"
says    = "SEQUENCER FAIL saturated overrun"

# AMBIENT test: the lanes' load enable gated with the link reset
[[fault]]
name    = "ambient_load_link_reset"
patch   = "tests/faults/ambient_load_link_reset.patch"
command = "make LANES=7 check-ambient-reset"
says    = "lane copies of AMBIENT differ from the readback"

# views: the scan DEF writer refuses a chain listing with a gap
[[fault]]
name    = "scan_listing_gap"
build   = "tclsh tests/faults/scan_chain_gap.tcl build/flow448/scan_chains.txt"
command = "python3 scripts/scan_def.py --chains build/flow448/scan_chains.txt --netlist build/flow448/final/rovuma_bse_448.v --def build/flow448/final/rovuma_bse_448.def --top rovuma_bse_448 --output build/flow448/scan_check.def"
needs   = ["build/flow448/scan_chains.txt", "build/flow448/final/rovuma_bse_448.v", "build/flow448/final/rovuma_bse_448.def"]
says    = "gap in its positions"

# views: host_in_tvalid moved to Metal4 in the LEF
[[fault]]
name    = "lef_pin_layer"
build   = "tclsh tests/faults/lef_pin_layer.tcl build/flow448/views/rovuma_bse_448.lef"
command = "make LANES=7 view-check-pins"
needs   = ["build/flow448/views/rovuma_bse_448.lef", "build/flow448/views/rovuma_bse_448.v", "build/flow448/views/rovuma_bse_448.gds"]
says    = "host_in_tvalid on Metal4, not Metal3"

# views: one setup entry of the slow model 0.1 ns later
[[fault]]
name    = "liberty_setup_raised"
build   = "tclsh tests/faults/liberty_setup_raised.tcl build/flow448/views/rovuma_bse_448_slow.lib"
command = "make LANES=7 view-check-liberty-slow"
needs   = ["build/flow448/views/rovuma_bse_448_slow.lib", "build/flow448/views/rovuma_bse_448_rcmax.spef", "build/flow448/final/rovuma_bse_448.def"]
says    = "FAIL  host_inputs   slow  setup"
