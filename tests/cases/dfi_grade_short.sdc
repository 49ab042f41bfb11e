# Bad input for make channel-sram-timing-spoiled: dfi_clk 0.3 ns shorter than the DDR3-1333 grade, which
# the SRAM reads cannot meet
set dfi_period 5.700
set dfi_setup_uncertainty 0.180
