# rhe_channel, functional mode

# Speed grade
# The dfi_clk period and its setup uncertainty come from the grade file (constraints/dfi_grade_*.sdc),
# which must be read first. Without it the clock would be missing, so reading stops here.
if {![info exists dfi_period] || ![info exists dfi_setup_uncertainty]} {
  error "rhe_channel.func.sdc: no dfi_clk grade was read, read constraints/dfi_grade_GRADE.sdc first"
}

# Clock
create_clock -name dfi_clk -period $dfi_period [get_ports dfi_clk]
set_clock_uncertainty -setup $dfi_setup_uncertainty [get_clocks dfi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dfi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The top holds scan_mode and scan_en low outside scan shift, so both are constants here.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dfi_clk]

# DFI, south edge
set dfi_commands [get_ports {dfi_address[*] dfi_bank[*] dfi_cs_n[*] dfi_ras_n[*] dfi_cas_n[*] dfi_we_n[*]
                             dfi_cke[*] dfi_odt[*] dfi_reset_n[*] dfi_rddata_en[*] dfi_init_start}]
set dfi_write [get_ports {dfi_wrdata_en[*] dfi_wrdata[*] dfi_wrdata_mask[*]}]
set dfi_read [get_ports {dfi_rddata[*] dfi_rddata_valid[*] dfi_init_complete}]
set_output_delay {*}$outside -max 3.3 [concat $dfi_commands $dfi_write]
set_output_delay {*}$outside -min 0.0 [concat $dfi_commands $dfi_write]
set_input_delay {*}$outside -max 2.9 $dfi_read
set_input_delay {*}$outside -min 0.0 $dfi_read

# Top interface, north edge
# Both sides register these ports, so 60% of the period lies outside the partition.
set north_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]
                             phase_start phase_kind[*] flip_ready rst_n scan_mode scan_en scan_in[*]}]
set north_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*] phase_busy phase_done
                              flip_valid flip_data[*] scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.6 * $dfi_period}] $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max [expr {0.6 * $dfi_period}] $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs
