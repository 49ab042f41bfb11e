# Sign-off of the top level at the DDR3-1333 grade, on the same layouts as the 1,100 MT/s grade
include = ["signoff/turriff_rhe_1333.limits.toml", "signoff/turriff_rhe.power.toml", "signoff/turriff_rhe_1333.partition_power.toml",
           "signoff/turriff_rhe.common.toml"]
design = "designs/turriff_rhe_1333.json"

# The grade file sets the dfi_clk period and setup uncertainty that the top's constraints read.
[[mode]]
name = "func"
sdc = ["constraints/dfi_grade_1333.sdc", "constraints/turriff_rhe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turriff_rhe.shift.sdc"]

# The partition's run at this grade, whose verdict the levels check reads
[[macro]]
name = "rhe_channel"
lef = "build/rhe_channel/views/rhe_channel.lef"
gds = "build/rhe_channel/final.gds"
lib = { slow = "build/rhe_channel/views/rhe_channel_slow.lib", typical = "build/rhe_channel/views/rhe_channel_typ.lib", fast = "build/rhe_channel/views/rhe_channel_fast.lib" }
report = "build/signoff/rhe_channel_1333/report.json"
