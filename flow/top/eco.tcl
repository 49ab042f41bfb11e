# turriff_rhe ECO on the routed layout: setup at sign-off's maximum RC

source [file dirname [info script]]/settings.tcl

open_stage route {slow fast}
set_flow_margins
set_dont_touch [get_nets -of_objects [get_ports $partition_port_nets]]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Sign-off's slow corner
# The flow repairs on nominal wires, and sign-off times the slow corner at 1.12 times the extracted
# capacitance. The routed layout's parasitics at that scale replace the nominal ones for the setup
# repair.
read_spef $build_dir/route.slow.spef
report_worst_slack -max

# Repair by sizing
# Cells are only sized. The rows are full of decap, so the decap around each sized cell makes room
# for it, and only the nets of the cells that change or that legalization moves are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning
source [file dirname [info script]]/../decap.tcl
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend sized $inst
  }
}
puts "eco: [llength $sized] cells sized, [clear_decap_near $sized 5.0] decap cells make room for them"
detailed_placement
check_placement -verbose

set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $changed cells sized or moved, [dict size $nets] nets routed again"

# Route again
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
set antenna_faults [check_antennas -report_file $reports/eco_antennas.rpt]
puts "antenna violations: $antenna_faults"

# Reports on extracted parasitics
extract_stage eco
read_modes
set_flow_margins
report_worst_slack -max > $reports/eco_summary.rpt
report_tns >> $reports/eco_summary.rpt
report_worst_slack -min >> $reports/eco_summary.rpt
report_tns -min >> $reports/eco_summary.rpt
report_design_area >> $reports/eco_summary.rpt
set misses [report_scene_slacks $reports/eco_summary.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/eco_setup.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format full_clock_expanded \
    > $reports/eco_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

if {$violations || $antenna_faults} {
  error "$violations router violations and $antenna_faults antenna violations are left"
}
foreach miss $misses {
  puts "timing miss after the ECO: $miss"
}
