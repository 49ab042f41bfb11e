# rhe_channel global route, repair on routes, antennas and detailed route

source [file dirname [info script]]/settings.tcl

open_stage cts {slow fast}
set_flow_margins
source [file dirname [info script]]/dfi_hold.tcl
set reports $build_dir/reports
file mkdir $reports

# Layers
# Global routing holds back a share of the lower layers for the detailed router, most of Metal2,
# which carries the SRAM pins and most of the way into the cells' pins.
set_routing_layers -signal $route_layers
foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Global route
# The router keeps a route with overflow against the adjusted capacity, so the stage counts the
# congested edges in its report and stops on any.
proc check_overflow {report} {
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "global route overflow: $edges gcell edges"
  if {$edges} {
    error "global route leaves $edges congested gcell edges ($report)"
  }
}

file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt $reports/route_drc.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
check_overflow $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
global_route -start_incremental
repair_design -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
name_hold_cells $before
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# The incremental route keeps the first routes of every net that repair left alone, and the new
# buffers' nets then crowd the strip west of the SRAMs. A full route of every net cleared that.
set edges 0
if {[file exists $reports/route_congestion_repair.rpt]} {
  set channel [open $reports/route_congestion_repair.rpt]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
if {$edges} {
  puts "global route overflow after repair: $edges gcell edges, so every net is routed again"
  file delete $reports/route_congestion_repair.rpt
  global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion_repair.rpt -verbose
}
check_overflow $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Decoupling
source [file dirname [info script]]/../decap.tcl
insert_decap $decap_capacitance_ff $decap_margins dfi_* $reports/decap.rpt
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
set antenna_faults [check_antennas -report_file $reports/route_antennas.rpt]
puts "antenna violations: $antenna_faults"

# Reports on extracted parasitics
extract_stage route
report_worst_slack -max > $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_tns -min >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
report_corner_slacks $reports/route_summary.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/route_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded > $reports/route_hold_$corner.rpt
}
report_clock_latency > $reports/route_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v

if {$violations || $antenna_faults} {
  error "$violations router violations and $antenna_faults antenna violations are left"
}
