# turriff_rhe placement repair and legal placement

source [file dirname [info script]]/settings.tcl

open_stage scan_stitch
estimate_parasitics -placement
report_stage scan_stitch

# Port buffers
# buffer_ports leaves out the clock inputs and the ports that case analysis holds (scan_en, scan_mode,
# scan_in), so all but the clocks get theirs by hand. The DFI ports have theirs from the floorplan and
# are left alone. Port buffers are kept from resizing and removal.
buffer_ports -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$bterm getName] in $clock_ports
      || ![llength [$net getITerms]]} {
    continue
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[[$block findInst [lindex $cells 0]] getMaster] getName]]} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [list [$bterm getName]]]] \
      -buffer_name port_buffer -net_name port_net
    set net [$bterm getNet]
    set cells [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  }
  foreach name $cells {
    [$block findInst $name] setDoNotTouch 1
  }
}
global_connect

# Spare cells
# Over the band between the pass-through regions, above the partitions and clear of the SRAMs
source [file dirname [info script]]/../spare_cells.tcl
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_bottom 0
set keepouts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_master} {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
  } elseif {$master_name eq $sram_master} {
    lappend keepouts [list [expr {double([$box xMin]) / $dbu - $sram_halo}] [expr {double([$box yMin]) / $dbu - $sram_halo}] \
      [expr {double([$box xMax]) / $dbu + $sram_halo}] [expr {double([$box yMax]) / $dbu + $sram_halo}]]
  }
}
set band [list $trace_region_width $band_bottom [expr {double([$die xMax]) / $dbu - $trace_region_width}] \
  [expr {double([$die yMax]) / $dbu}]]
insert_spare_clusters $band $spare_columns $spare_rows $keepouts

# Slew, load and fanout first, which also buffers scan_en, then setup against ideal clocks
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_stage detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/detail_place.limits.rpt

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
