# turriff_rhe, functional mode

source /opt/signoff/sdc.tcl

# Speed grade
# The dfi_clk period and its setup uncertainty come from the grade file (constraints/dfi_grade_*.sdc),
# which must be read first. Without it the clock would be missing, so reading stops here.
if {![info exists dfi_period] || ![info exists dfi_setup_uncertainty]} {
  error "turriff_rhe.func.sdc: no dfi_clk grade was read, read constraints/dfi_grade_GRADE.sdc first"
}

# dfi_clk
create_clock -name dfi_clk -period $dfi_period [get_ports dfi_clk]
set_clock_uncertainty -setup $dfi_setup_uncertainty [get_clocks dfi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dfi_clk]

# host_clk
create_clock -name host_clk -period 10.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# trace_clk
create_clock -name trace_clk -period 8.0 [get_ports trace_clk]
set_clock_uncertainty -setup 0.24 [get_clocks trace_clk]
set_clock_uncertainty -hold 0.05 [get_clocks trace_clk]

# Holding scan_mode low makes each clock mux pass its functional clock and keeps scan_clk out of this mode.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation, so only the functional data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# interface ports
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set trace_inputs [get_ports {trace_in_valid trace_in_data[*]}]
set trace_outputs [get_ports {trace_out_valid trace_out_data[*]}]
set dfi_inputs [get_ports {ch*_dfi_rddata[*] ch*_dfi_rddata_valid[*] ch*_dfi_init_complete}]
set dfi_outputs [get_ports {ch*_dfi_address[*] ch*_dfi_bank[*] ch*_dfi_cs_n[*] ch*_dfi_ras_n[*]
                            ch*_dfi_cas_n[*] ch*_dfi_we_n[*] ch*_dfi_cke[*] ch*_dfi_odt[*]
                            ch*_dfi_reset_n[*] ch*_dfi_wrdata_en[*] ch*_dfi_wrdata[*]
                            ch*_dfi_wrdata_mask[*] ch*_dfi_rddata_en[*] ch*_dfi_init_start}]

set dfi_outside [at_mean_arrival dfi_clk]
set host_outside [at_mean_arrival host_clk]
set trace_outside [at_mean_arrival trace_clk]

# host stream
set_input_delay {*}$host_outside -max 5.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 5.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# pass-through bus
set_input_delay {*}$trace_outside -max 4.4 $trace_inputs
set_input_delay {*}$trace_outside -min 0.0 $trace_inputs
set_output_delay {*}$trace_outside -max 4.4 $trace_outputs
set_output_delay {*}$trace_outside -min 0.0 $trace_outputs

# DFI of the four channels
set_input_delay {*}$dfi_outside -max 2.9 $dfi_inputs
set_input_delay {*}$dfi_outside -min 0.0 $dfi_inputs
set_output_delay {*}$dfi_outside -max 3.3 $dfi_outputs
set_output_delay {*}$dfi_outside -min 0.0 $dfi_outputs
# No byte is ever masked: each partition ties dfi_wrdata_mask to 0, and its timing model has no arc to
# those pins. The case analysis states the constant, which leaves no untimed output behind.
set_case_analysis 0 [get_ports {ch*_dfi_wrdata_mask[*]}]

# resets
# Each reset is asserted asynchronously and released through a reset synchronizer in its own domain, so its
# input carries no clock. It is bounded by one period of that domain instead, and has no hold check.
set_max_delay -ignore_clock_latency $dfi_period -from [get_ports dfi_rst_n]
set_false_path -hold -from [get_ports dfi_rst_n]
# host_rst_n, as dfi_rst_n on its own clock
set_max_delay -ignore_clock_latency 10.0 -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]
# trace_rst_n, as dfi_rst_n on its own clock
set_max_delay -ignore_clock_latency 8.0 -from [get_ports trace_rst_n]
set_false_path -hold -from [get_ports trace_rst_n]

# scan ports
# scan_en holds every flop on its functional input in this mode, so the value of scan_in never reaches
# a register. It is held at 0 to keep the chain inputs out of the timing.
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out shows the last flop of each chain, which no one samples in this mode. It is bounded by the
# shortest period, as the resets are, and has no hold check.
set_max_delay -ignore_clock_latency $dfi_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings between dfi_clk and host_clk
# The clocks are unrelated. Gray pointers and reset releases cross into synchronizers, and a FIFO or result
# buffer entry is read only after its pointer has crossed. The data delay is bounded by the shorter period,
# which keeps the bits of a pointer within one sample of each other, and there is no hold check.
set_max_delay -ignore_clock_latency $dfi_period -from [get_clocks dfi_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks host_clk]
# host_clk to dfi_clk, as above
set_max_delay -ignore_clock_latency $dfi_period -from [get_clocks host_clk] -to [get_clocks dfi_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks dfi_clk]

# crossing from host_clk to trace_clk
# The only path is the scan chain hop from the host flops to the pass-through flops, through a lockup
# latch (scan_lockup_*) that exists once the chains are stitched. It is not shifted in this mode, so it
# is bounded by the shorter period like the other crossings and has no hold check.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks host_clk] -to [get_clocks trace_clk]
  set_false_path -hold -from [get_clocks host_clk] -to [get_clocks trace_clk]
}
