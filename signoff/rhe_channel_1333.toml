# Sign-off of the channel partition at the DDR3-1333 grade, on the same layout as the 1,100 MT/s grade
include = ["signoff/rhe_channel_1333.limits.toml", "signoff/rhe_channel.power.toml", "signoff/rhe_channel.common.toml"]
design = "designs/rhe_channel_1333.json"

# The grade file sets the dfi_clk period and setup uncertainty that the partition's constraints read.
[[mode]]
name = "func"
sdc = ["constraints/dfi_grade_1333.sdc", "constraints/rhe_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhe_channel.shift.sdc"]

# Top-facing ports: both levels register them, so 60% of the 6.000 ns period lies outside
[[timing.port]]
name = "*"
input_ns = [0.0, 3.600]
output_ns = [0.0, 3.600]
driver = "sg13g2_buf_4"
load_ff = 10
