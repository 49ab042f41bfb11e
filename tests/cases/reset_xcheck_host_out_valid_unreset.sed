# Top netlist with the reset pin of host_tx's out_valid register tied inactive, which the four-state
# reset check of the top netlist must refuse:
#   make reset-xcheck-top RESET_XCHECK_TOP_EDIT=tests/cases/reset_xcheck_host_out_valid_unreset.sed
/^ *sg13g2_sdfrbpq_[0-9]* \\u_host_tx\.out_valid\$_DFFE_PP0P_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
