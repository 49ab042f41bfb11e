# Sign-off of the top level with its four channel partitions
include = "signoff/turriff_rhe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/turriff_rhe/1_synth.v"
def = "build/turriff_rhe/final.def"
gds = "build/turriff_rhe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/turriff_rhe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turriff_rhe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rhe_channel"
lef = "build/rhe_channel/views/rhe_channel.lef"
gds = "build/rhe_channel/final.gds"
lib = { slow = "build/rhe_channel/views/rhe_channel_slow.lib", typical = "build/rhe_channel/views/rhe_channel_typ.lib", fast = "build/rhe_channel/views/rhe_channel_fast.lib" }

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
