# ==== rovuma_bse_common.toml  Engine sign-off settings of both parts ======
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
to     = ["u_host_link.core_reset_sync.stage1"]
reason = "core reset: synchronized at assertion and release in clk_fab through a two-flop synchronizer, which closes the host port before the core sees it"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_fab_n"]
to     = ["u_host_link.fab_reset_sync.stage1"]
reason = "fabric reset: synchronized at assertion and release in clk_fab through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.core_reset_sync.stage2", "u_host_link.fab_reset_sync.stage2", "u_host_link.link_rst_n"]
reason = "both resets pass from their clk_fab synchronizers into clk_core, and the link reset returns into clk_fab, each through a two-flop synchronizer"
