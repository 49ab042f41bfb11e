# dfi_clk at the 1,100 MT/s grade, read ahead of the functional constraints

set dfi_period 7.272
set dfi_setup_uncertainty 0.2182
