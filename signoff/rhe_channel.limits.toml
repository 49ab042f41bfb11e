# rhe_channel: one DRAM channel of Turriff-RHE, hardened once and placed four times.
# Targets from the Turriff-RHE requirements (Targets). The partition's port budgets,
# crossings, utilization, skew and insertion are kept in the project's own files.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the partition's 31,742 cells at its first synthesis,
                                   # to which the planned 17,000 was corrected with V at its least

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 2.5% static drop

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # partition grid on Metal5 and TopMetal1

# shift first: in scan shift the clock on port dfi_clk is named scan_clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "dfi_clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.2182]

# Partition outline, fixed at RTL freeze: 1.5 times as tall as wide at 53% utilization
# of the routed cells and SRAMs, a core of 1,044.48 x 1,564.92 um within its die.
[[goal]]
figure = "die_area_um2"
max = 1660000
