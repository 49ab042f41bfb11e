# rhe_channel ECO on the routed layout: setup at sign-off's maximum RC

source [file dirname [info script]]/settings.tcl

open_stage route {slow fast}
set_flow_margins
set reports $build_dir/reports
file mkdir $reports

# Sign-off's slow corner
# The routed layout's parasitics at maximum RC, as sign-off times the slow corner (1.12 times the
# extracted capacitance), replace the nominal ones for the setup repair.
read_spef $build_dir/route.slow.spef
report_worst_slack -max

# Repair by sizing
# Cells are only sized, so every net keeps its route except those of the cells that change or that
# legalization moves, and only those are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning
detailed_placement
check_placement -verbose

set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
global_route -start_incremental
global_route -end_incremental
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
report_worst_slack -max > $reports/eco_summary.rpt
report_tns >> $reports/eco_summary.rpt
report_worst_slack -min >> $reports/eco_summary.rpt
report_tns -min >> $reports/eco_summary.rpt
report_design_area >> $reports/eco_summary.rpt
report_corner_slacks $reports/eco_summary.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/eco_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

if {$violations || $antenna_faults} {
  error "$violations router violations and $antenna_faults antenna violations are left"
}
