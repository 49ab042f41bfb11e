# Synthesis of rhe_channel: gatesyn tools/synth.tcl OUT_DIR GRADE_SDC SDC RTL_FILES..

lassign $argv out_dir grade_file sdc_file
set rtl_files [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

# Slow corner, cells first: the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Cells kept out of the netlist
# Scan flops come in by the layout's swap, and clock gates only where the RTL places
# rhe_clock_gate. No pad library is read, so no pad cell can appear.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# Registers stay as the RTL writes them, in true polarity, for the sign-off check and the scan chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_reset_inputs rst_n

read_rtl -top rhe_channel {*}$rtl_files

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

# Counts for the run records
set flops [llength [lsearch -all -exact [lmap cell [all_registers -cells -edge_triggered] {get_property $cell is_macro}] 0]]
set counts [dict create cells 0 logic 0 flops $flops cell_area 0.0 sram_area 0.0]
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    dict set counts sram_area [expr {[dict get $counts sram_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {![get_property $cell is_buffer] && ![string match *tie* [get_property $cell ref_name]]} {
    dict incr counts logic
  }
}
set summary [open $out_dir/summary.rpt w]
dict for {name value} $counts {
  puts $summary [format "%-10s %s" $name $value]
}
close $summary

write_netlist $out_dir/rhe_channel.v
