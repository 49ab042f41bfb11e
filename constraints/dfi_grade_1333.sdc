# dfi_clk at the DDR3-1333 grade, read ahead of the functional constraints

set dfi_period 6.000
set dfi_setup_uncertainty 0.180
