# turriff_rhe antenna diodes at the partitions, global route, repair on routes and detailed route

source [file dirname [info script]]/settings.tcl

open_stage cts {slow fast}
set_flow_margins
set_dont_touch [get_nets -of_objects [get_ports $partition_port_nets]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Antenna diodes at the partitions
# The partitions' abstract states no antenna values, so the router's antenna check cannot see a top
# wire that ends on a gate inside a partition, nor the partition driving a long top wire into one of
# ours. Each partition input and each gate that a partition output drives gets a diode beside it.
# The DFI nets, each shorter than the port band is high, get none.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc place_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set top_edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $top_edge
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
        lassign [$gate getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "partition antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Layers
# Global routing holds back a share of the lower layers for the detailed router, most of Metal2,
# which carries the SRAM pins and most of the way into the cells' pins.
set_routing_layers -signal $route_layers -clock $route_layers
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

file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt $reports/route_congestion_eco.rpt \
  $reports/route_drc.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
check_overflow $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
name_hold_cells $before
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_overflow $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Decoupling
source [file dirname [info script]]/../decap.tcl
insert_decap $decap_capacitance_ff $decap_margins ch*_dfi_* $reports/decap.rpt
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Hold on extracted wires
# The port budgets count from the registers' mean clock arrival, which moves a little once the wires
# are extracted, and the scan inputs then missed hold in shift by up to 0.04 ns. Hold is repaired
# once more on the extracted wires, and the nets of every cell that this adds, sizes or moves are
# routed again.
extract_stage route
read_modes
set_flow_margins
set layout_before [dict create]
foreach inst [$block getInsts] {
  dict set layout_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before [instance_names]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# The rows are full of decap by now, so the cells that repair adds or sizes get room by taking out
# the decap around them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $layout_before $name]
      || [lindex [dict get $layout_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "hold on extracted wires: [clear_decap_near $changed 5.0] decap cells make room for [llength $changed] cells"
detailed_placement
name_hold_cells $before
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $layout_before $name]
      && [dict get $layout_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold on extracted wires: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt
check_overflow $reports/route_congestion_eco.rpt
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

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v

# Reports on extracted parasitics
extract_stage route
read_modes
set_flow_margins
report_worst_slack -max > $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_tns -min >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
report_scene_slacks $reports/route_summary.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/route_setup.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format full_clock_expanded \
    > $reports/route_hold_$scene.rpt
}
report_clock_latency -include_internal_latency > $reports/route_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt

if {$violations || $antenna_faults} {
  error "$violations router violations and $antenna_faults antenna violations are left"
}
