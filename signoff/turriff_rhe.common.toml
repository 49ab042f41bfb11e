# Sign-off of the top level, the parts that both speed grades share
patience = 4

# One layout serves both grades
[files]
synth = "build/turriff_rhe/1_synth.v"
def = "build/turriff_rhe/final.def"
gds = "build/turriff_rhe/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports in shift, and drivers and loads of the clock, reset and test ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings between dfi_clk, host_clk and trace_clk, and the reset pins
[[crossing]]
scheme = "other"
from = ["u_host_reset_sync.stage[1]", "u_dfi_reset_sync.stage[1]"]
to = ["u_response_fifo.storage", "u_command_fifo.storage"]
reason = "the FIFO words are cleared only while both domains are in reset, so neither side reads or writes them when that clear changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.read_gray", "u_command_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray", "u_result_buffer.read_gray", "u_result_buffer.write_gray"]
reason = "Gray-coded FIFO pointers, each taken through a three-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["dfi_rst_n", "host_rst_n", "trace_rst_n"]
reason = "asynchronous reset pins, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_host_reset_sync.stage[1]", "u_host_up_sync.stage[1]"]
reason = "the host domain's reset state, seen in the dfi domain through a two-flop synchronizer that clears the dfi halves of the crossings synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.storage", "u_command_fifo.storage"]
reason = "FIFO words, read only where the synchronized Gray write pointer shows them written"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[decks]
# The kit's extra rules run on one core. On the final top (run top_drc_extra, patience 16) their deck
# had not finished after 3 hours 30 minutes, against about 17 minutes for the main rules, so they
# would not fit a whole run; a release of over 10,000 cells leaves them out too.
extra_rules = false
