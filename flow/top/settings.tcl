# turriff_rhe layout settings, by stage

set design turriff_rhe
set build_dir $env(TOP_BUILD)
set netlist $env(TOP_NETLIST)
set sdc_file $env(TOP_SDC)
set views_dir $env(TOP_PARTITION_VIEWS)

# Kit
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master rhe_channel
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $views_dir/${partition_master}_slow.lib]
set site CoreSite
set dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_*}

# Floorplan
# The partitions sit on the south edge with channels between them and a margin of the same width at
# both ends. The band above them holds the result buffer SRAMs against the north edge.
set partition_channel 40.0
set band_height 420.0
set sram_channel 40.0
set sram_gap 400.0
set sram_halo 5.0
set pin_layer Metal4
set track_x 0.48
set track_y 0.42

# Pass-through stages, each at one end of the band
set trace_region_width 200.0

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set signal_layers Metal2-Metal5

# Scan
set scan_chains 4
set scan_chain_limit 1000
set lockup_master sg13g2_dllrq_1
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
# The domains follow one another in the chains in this order, so each chain changes clock at most twice.
set scan_domains {dfi_clk host_clk trace_clk}

# Placement
set place_density 0.55

proc read_kit {} {
  global tech_lef cell_lef sram_dir sram_master views_dir partition_master slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_dir/lef/$sram_master.lef
  read_lef $views_dir/$partition_master.lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Opens the database of an earlier stage with its libraries and constraints
proc open_stage {stage} {
  global build_dir sdc_file platform dont_use signal_layers
  read_kit
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Worst setup slack of each functional clock, and the design's worst hold slack
proc report_stage {stage} {
  global build_dir
  set report [open $build_dir/$stage.timing.rpt w]
  foreach clock {dfi_clk host_clk trace_clk} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $paths]} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $report "setup $clock $slack"
    puts "$stage: $clock worst setup slack $slack"
  }
  puts $report "wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
  puts $report "hold [format %.3f [worst_slack -min]]"

  # Standard cells against the free rows, SRAMs and partitions apart
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts $report [format "cells %d flops %d area %.0f util %.1f" $cells $flops $cell_area [expr {100 * $cell_area / $row_area}]]
  close $report
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/$stage.paths.rpt
  report_design_area
}
