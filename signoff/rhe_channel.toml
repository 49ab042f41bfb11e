# Sign-off of the channel partition
include = ["signoff/rhe_channel.limits.toml", "signoff/rhe_channel.power.toml", "signoff/rhe_channel.common.toml"]
design = "designs/rhe_channel.json"

[[mode]]
name = "func"
sdc = ["constraints/dfi_grade_1100.sdc", "constraints/rhe_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhe_channel.shift.sdc"]

# Top-facing ports: both levels register them, so 60% of the 7.272 ns period lies outside
[[timing.port]]
name = "*"
input_ns = [0.0, 4.363]
output_ns = [0.0, 4.363]
driver = "sg13g2_buf_4"
load_ff = 10
