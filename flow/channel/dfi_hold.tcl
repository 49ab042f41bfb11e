# DFI hold budget for hold repair on global routes
# Flat timing of the top reads the DFI ports of the four copies up to 30 ps worse for hold than the
# partition alone: the top's tree reaches the copies at different times, and the top counts its port
# budget from the mean of all registers (record "DFI hold across the hierarchy"). Hold repair sees
# the DFI min delays 60 ps tighter and adds delay on those paths alone; setup has over 2.5 ns to spare
# there. Max delays, the views and the final reports keep the constraints as written. Only the route
# stage uses it: at the tree stage the extra cells left global route short of a track beside the
# lowest SRAM.
set dfi_hold_extra 0.06

source /opt/signoff/sdc.tcl
set dfi_outside [at_mean_arrival dfi_clk]
# Same clock and reference pin as the constraints, so -add_delay replaces their min delay and keeps the max.
set_input_delay {*}$dfi_outside -min -add_delay [expr {-$dfi_hold_extra}] \
  [get_ports {dfi_rddata[*] dfi_rddata_valid[*] dfi_init_complete}]
set_output_delay {*}$dfi_outside -min -add_delay [expr {-$dfi_hold_extra}] \
  [get_ports {dfi_address[*] dfi_bank[*] dfi_cs_n[*] dfi_ras_n[*] dfi_cas_n[*] dfi_we_n[*] dfi_cke[*]
              dfi_odt[*] dfi_reset_n[*] dfi_rddata_en[*] dfi_init_start dfi_wrdata_en[*] dfi_wrdata[*]
              dfi_wrdata_mask[*]}]
