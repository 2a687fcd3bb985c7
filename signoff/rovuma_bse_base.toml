# ==== rovuma_bse_base.toml  Sign-off configuration shared by the engine's runs ====
include  = "signoff/rovuma_bse.limits.toml"
design   = "design.json"
patience = 3

[vars]
synthesis = "build/flow/synth/rovuma_bse.v"
layout    = "build/flow/final"

[files]
synth = "$synthesis"
def   = "$layout/rovuma_bse.def"
gds   = "$layout/rovuma_bse.gds"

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

# lockup latch where a chain passes from clk_fab to clk_core
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan stitch places a lockup latch where a chain passes from one clock to the other"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.rx_fifo.read_gray", "u_host_link.rx_fifo.write_gray", "u_host_link.tx_fifo.read_gray", "u_host_link.tx_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.rx_fifo.storage[*].entry"]
to     = ["u_decoder.beat_data", "u_decoder.beat_last"]
reason = "receive FIFO words, read in clk_core only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.tx_fifo.storage[*].entry"]
to     = ["u_host_link.out_skid", "u_host_link.out_word_pin", "u_host_link.response_open"]
reason = "transmit FIFO words, read in clk_fab only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset.reset_sync.stage1", "u_host_link.core_reset_sync.stage1", "u_host_link.core_reset_sync.stage2"]
reason = "core reset: synchronized in clk_core (assertion and release) and in clk_fab (asynchronous assertion, synchronous release)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_fab_n"]
to     = ["u_host_link.fab_reset_sync.stage1", "u_host_link.fab_reset_sync.stage2", "u_host_link.fab_reset_seen_sync.stage1"]
reason = "fabric reset: asynchronous assertion and synchronous release in clk_fab, synchronized into clk_core"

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
