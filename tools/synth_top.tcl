# Synthesis of turriff_rhe around the hardened partition: gatesyn tools/synth_top.tcl NETLIST GRADE_SDC SDC VIEWS_DIR RTL_FILES..

lassign $argv netlist grade_file sdc_file views_dir
set out_dir [file dirname $netlist]/synth
set rtl_files [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 3

# Slow corner, cells first: the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $views_dir/rhe_channel_slow.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $views_dir/rhe_channel.lef

# Cells kept out of the netlist
# Scan flops come in by the layout's swap and lockup latches by the stitch, clock gates only where
# the RTL places rhe_clock_gate.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# Registers stay as the RTL writes them, in true polarity, for the sign-off check and the scan chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_reset_inputs {dfi_rst_n host_rst_n trace_rst_n}

# The partition is placed as a hardened block with its own views
read_rtl -top turriff_rhe -blackbox rhe_channel {*}$rtl_files

# An SDC file that gatesyn reads keeps its variables to itself and sees copies of the script's,
# so the grade file is sourced here rather than read as constraints.
source $grade_file
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt
write_netlist $netlist
