# Top netlist with the reset input of u_channel2 left unconnected, which the four-state reset check of
# the top netlist must refuse:
#   make reset-xcheck-top RESET_XCHECK_TOP_EDIT=tests/cases/reset_xcheck_channel2_reset_cut.sed
/^ *rhe_channel u_channel2 /,/;/ s/\.rst_n([^)]*)/.rst_n()/
