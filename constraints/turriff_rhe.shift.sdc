# turriff_rhe, scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_mode high switches every clock mux to scan_clk and holds the resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high for the whole shift, so only the chain paths are timed.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# scan ports
# The tester drives and samples the chains a quarter period from the shift edge.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# Nothing on the functional ports is sampled during shift: the DFI command strobes are clamped, and the
# host and pass-through interfaces and the resets are held idle by the tester. Their paths are only
# bounded by the shift period and have no hold check.
set functional_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready trace_in_* ch*_dfi_rddata[*]
                                  ch*_dfi_rddata_valid[*] ch*_dfi_init_complete *_rst_n}]
set_max_delay -ignore_clock_latency 40.0 -from $functional_inputs
set_false_path -hold -from $functional_inputs
# functional outputs, as the inputs
set functional_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] trace_out_*
                                   ch*_dfi_address[*] ch*_dfi_bank[*] ch*_dfi_cs_n[*] ch*_dfi_ras_n[*]
                                   ch*_dfi_cas_n[*] ch*_dfi_we_n[*] ch*_dfi_cke[*] ch*_dfi_odt[*]
                                   ch*_dfi_reset_n[*] ch*_dfi_wrdata_en[*] ch*_dfi_wrdata[*]
                                   ch*_dfi_rddata_en[*] ch*_dfi_init_start}]
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs
# Each partition ties dfi_wrdata_mask to 0, as in the functional mode.
set_case_analysis 0 [get_ports {ch*_dfi_wrdata_mask[*]}]
