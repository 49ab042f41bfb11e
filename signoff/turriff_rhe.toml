# Sign-off of the top level with its four channel partitions
include = ["signoff/turriff_rhe.limits.toml", "signoff/turriff_rhe.power.toml", "signoff/turriff_rhe.partition_power.toml",
           "signoff/turriff_rhe.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/dfi_grade_1100.sdc", "constraints/turriff_rhe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turriff_rhe.shift.sdc"]

[[macro]]
name = "rhe_channel"
lef = "build/rhe_channel/views/rhe_channel.lef"
gds = "build/rhe_channel/final.gds"
lib = { slow = "build/rhe_channel/views/rhe_channel_slow.lib", typical = "build/rhe_channel/views/rhe_channel_typ.lib", fast = "build/rhe_channel/views/rhe_channel_fast.lib" }
