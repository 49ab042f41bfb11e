# turriff_rhe_1333: the top level at the DDR3-1333 speed grade (dfi_clk 166.67 MHz).
# Targets from the Turriff-RHE requirements (Targets, Function), with the faster grade's dfi_clk.
# Crossings, utilization, skew, insertion and hold-repair area are kept in the project's own files.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # ceiling: twice the planned 13,000 of the top's own

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% static drop

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # top grid on TopMetal1 and TopMetal2

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "dfi_clk"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "trace_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# host stream, north edge
[[timing.port]]
name = "host_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "host_out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# pass-through bus, west in and east out
[[timing.port]]
name = "trace_in_*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trace_out_*"
modes = ["func"]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

# DFI of each channel, south edge under its partition
[[timing.port]]
name = "ch*_dfi_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained hammer throughput at the DDR3-1333 timings: the 45 ns four-activate window
# (30 nCK) kept full, 16 activates per 30 DFI cycles in each channel
[[goal]]
figure = "bench_activates_per_kcycle"
min = 533

# The outline of the 1,100 MT/s grade, so that either grade drops into the same floorplan.
[[goal]]
figure = "die_area_um2"
max = 8860000
