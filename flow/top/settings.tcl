# turriff_rhe layout settings, by stage

set design turriff_rhe
set build_dir $env(TOP_BUILD)
set netlist $env(TOP_NETLIST)
set sdc_file $env(TOP_SDC)
set grade_file $env(GRADE_SDC)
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
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $views_dir/${partition_master}_fast.lib]
set site CoreSite
set dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_*}

# Floorplan
# The partitions sit on the south edge with channels between them and a margin of the same width at
# both ends. The band above them holds the result buffer SRAMs against the north edge.
set partition_channel 40.0
set band_height 420.0
# Port band
# The partitions stand on a band of rows that holds a buffer for each DFI port under its partition pin.
# One row holds them at the pins' closest pitch (2.4 um, a sg13g2_buf_2) and routes. The band keeps
# 2.94 um off the south edge, so that its rails and the strap vias on them clear the 2 um DFI pins
# there, and 0.84 um off the partitions.
set port_band_rows 1
set port_band_bottom 2.94
set port_band_gap 0.84
set port_buffer sg13g2_buf_2
set sram_channel 40.0
set sram_gap 400.0
# At 5 um one gcell edge at an SRAM's lower west corner, where the gcell row is part blocked by the
# SRAM, overflowed by a track on global routes (run closure_1333_k). The wider cut keeps cells and
# their pins off that row.
set sram_halo 10.0
set pin_layer Metal4
set track_x 0.48
set track_y 0.42

# Pass-through stages, each at one end of the band
set trace_region_width 200.0

# Spare cells
# Clusters on an 8 x 2 grid over the placeable area, each with the gates that metal-only ECOs
# use and no flop (specification, Spare cells and decoupling). Two MUX2 make a latch pair where an
# ECO needs a register.
set spare_cluster_cells {sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_tiehi 1 sg13g2_tielo 1}
set spare_tie_fanout 8
set spare_columns 8
set spare_rows 2

# Power grid
set rail_width 0.44
# The chip grid joins TopMetal2 at the die edge, so its straps carry the whole die's current up to
# 2.2 mm in from each end. At 2.2 um they dropped 1.26% of the supply in the middle of the die.
set top_strap_pitch 75.6
set top_metal1_strap_width 4.0
set top_metal2_strap_width 6.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Signal layers of placement and repair estimates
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

# Reset and scan enable trees
set fanout_tree_buffer sg13g2_buf_4
set fanout_tree_size 8
set fanout_tree_least 16

# Clock trees
# The Liberty fanout limit of 8 holds on clock nets too, so no cluster is larger. The partitions'
# dfi_clk pins carry the partition tree in their timing views, and the tree builder balances the
# top's own dfi sinks against the partition registers behind those pins.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.30
# The DFI windows are centred on the clocks in steps of one buffer, about 0.055 ns at the fast corner.
set clock_trim_buffer sg13g2_buf_4
set clock_trim_step 0.055
set clock_trim_steps 6
# dfi_clk skew across the hierarchy, SRAM clock pins included, is held to 0.8 ns (specification, Clock
# targets). The tree stage reads it on placement estimates, which gave 0.827 ns where the routed layout
# of the same tree gave 0.866 ns (run top_mends_b), so it holds the estimate to 0.72 ns. A partition pin
# is delayed for it only while its channel's DFI input hold at the fast corner stays at 0.06 ns or more
# on the estimate, which sign-off read about 0.05 ns higher on every window of that layout.
set clock_hierarchy_skew_budget 0.72
set clock_trim_input_hold_floor 0.06

# Post-tree repair
# Hold repair into the SRAMs keeps 0.1 ns more in hand than elsewhere, which IHP SRAM inputs are
# known to need at sign-off.
set post_tree_setup_margin 0.05
set route_setup_margin 0.0
# The ECO stage on the routed layout sizes cells until setup at sign-off's maximum RC keeps this much.
set eco_setup_margin 0.03
set hold_margin 0.05
set sram_hold_margin 0.10
set shift_sdc_file constraints/turriff_rhe.shift.sdc
# The DFI ports and their buffers in the port band are fixed in the floorplan, and the band has no room
# for repair cells, so repair leaves these nets alone.
set partition_port_nets {ch*_dfi_*}

# Routing
# Signals may use Metal1 to Metal5, but the router starts at Metal2 and leaves Metal1 to the
# cells' pins and rails.
set route_layers Metal2-Metal5
array set route_adjustment {Metal2 0.20 Metal3 0.10 Metal4 0.05 Metal5 0.0}
# Sign-off times the slow corner at 1.12 times the extracted capacitance, and the detailed router
# lengthens some nets past their global routes, so design repair on global routes keeps 15% of each
# capacitance and slew limit in hand. The slew margin is the top's own: a scan enable net across
# the band reached 2.61 ns against 2.51 at sign-off without it.
set route_cap_margin 15
set route_slew_margin 15
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Decoupling
# Decap goes in before detailed routing, which then keeps Metal1 spacing (M1.b) clean around it. The
# capacitance of each cell is the kit's typical model at 1.2 V (specification, Spare cells and
# decoupling). Clock cells, SRAMs and the DFI port cells get theirs first, within the margins.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance_ff {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set decap_margins {10.0 20.0 10.0}

# Finish
# Fill takes the gaps of one to three sites that no decap cell fits.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reads the kit with the Liberty of one corner, or of several as named corners
proc read_kit {{corners slow}} {
  global tech_lef cell_lef sram_dir sram_master views_dir partition_master
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_dir/lef/$sram_master.lef
  read_lef $views_dir/$partition_master.lef
  foreach corner $corners {
    global ${corner}_libs
    foreach lib [set ${corner}_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Extracts the routed wires and hands them to the timer through a SPEF file
proc extract_stage {name} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Opens the database of an earlier stage with its libraries and constraints.
# Behind the clock tree the port budgets count from the registers' mean clock arrival, so the
# wires are estimated or extracted before the constraints are read, and both modes are timed.
proc open_stage {stage {corners slow}} {
  global build_dir grade_file sdc_file platform dont_use signal_layers
  read_kit $corners
  read_db $build_dir/$stage.odb
  source $platform/setRC.tcl
  if {$stage in {floorplan scan_swap global_place scan_stitch detail_place}} {
    read_sdc $grade_file
    read_sdc $sdc_file
  } else {
    set ::clock_tree_built 1
    define_modes $corners
    if {$stage in {route eco final}} {
      extract_stage $stage
    } else {
      estimate_parasitics -placement
    }
    read_modes
  }
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Modes behind the tree: func on the loaded corners, and shift on scenes of its own (shift_slow,
# shift_fast). The scenes must exist before the wires are estimated or extracted, or shift is
# timed without wires at all. Commands that name no scene go to func, and repairs see every scene.
proc define_modes {corners} {
  set_mode func
  set_mode shift
  foreach corner $corners {
    global ${corner}_libs
    if {"shift_$corner" ni [lmap scene [sta::scenes] { $scene name }]} {
      define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
    }
  }
  set_mode func
}

proc read_modes {} {
  global grade_file sdc_file shift_sdc_file
  set_mode func
  read_sdc $grade_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_mode shift
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
}

# Flow margins behind the tree
# The SRAM clock pins get more hold uncertainty in both modes, which is the extra margin of hold
# repair into the SRAMs.
#
# In shift the scan ports' budgets count from one scan_clk register near the mean arrival, and the
# registers of scan_clk spread over more than a nanosecond there (host and trace sinks early, dfi
# sinks and partitions late), so the choice of that register sets the hold of every chain input and
# output. The router's version of at_mean_arrival and sign-off's pick different ones, 0.67 ns
# apart at the slow corner, so the flow times scan_in against the earliest scan_clk register and
# scan_out against the latest, which covers either choice.
#
# Neither margin is in the sign-off constraints.
proc set_flow_margins {} {
  global sram_hold_margin sdc_file
  set channel [open $sdc_file]
  regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $channel] -> hold_uncertainty
  close $channel
  set hold_uncertainty [expr {$hold_uncertainty + $sram_hold_margin}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match u_channel* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold $hold_uncertainty [get_pins $pins]
  }

  set_mode shift
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 4 $pin]
    if {[regexp {\(scan_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2}] $pin]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  set_input_delay -clock scan_clk -reference_pin $earliest -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay -clock scan_clk -reference_pin $latest -min 0.0 [get_ports {scan_out[*]}]
  puts [format "scan port hold against %s (%.3f ns) and %s (%.3f ns)" [get_full_name $earliest] \
    [lindex $arrivals 0 0] [get_full_name $latest] [lindex $arrivals end 0]]
  set_mode func
}

# Early and late arrival of a clock's rising edge at a pin in one scene, or an empty list
proc pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [list $early $late]
  }
  return {}
}

# The partition's own clock sinks, {kind pin early late} by corner, from its table (flow/report_clock.py)
proc read_partition_sinks {path} {
  set sinks {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock corner kind pin early late
    dict lappend sinks $corner [list $kind $pin $early $late]
  }
  close $channel
  if {![dict exists $sinks slow] || ![dict exists $sinks fast]} {
    error "$path has no sinks at the slow and the fast corner"
  }
  return $sinks
}

# Worst setup and hold slack of every scene, and of every clock in it, appended to a summary.
# Returns the misses.
proc report_scene_slacks {summary} {
  set misses {}
  set channel [open $summary a]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set worst {}
      set total {}
      set group ""
      foreach line [split $text \n] {
        if {[regexp {group (\S+)$} $line -> group]} {
          continue
        }
        if {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack] && $group ne ""} {
          if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
          }
          dict set total $group [expr {[dict exists $total $group] ? [dict get $total $group] + $slack : $slack}]
        }
      }
      with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -group_path_count 1]
      foreach line [split $text \n] {
        if {[regexp {group (\S+)$} $line -> group]} {
          continue
        }
        if {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack] && ![dict exists $worst $group]} {
          dict set worst $group $slack
        }
      }
      if {![dict size $worst]} {
        continue
      }
      set all [tcl::mathfunc::min {*}[dict values $worst]]
      puts $channel [format "%s %s worst slack %.3f" $scene $check $all]
      dict for {group slack} $worst {
        set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
        puts $channel [format "  %s %s %s wns %.3f tns %.3f" $scene $check $group $slack $tns]
      }
      if {$all < 0} {
        lappend misses "$scene $check $all"
      }
    }
  }
  close $channel
  return $misses
}

# Hold repair cells are renamed hold_repair_N, so that their count and area can be read off
# any later netlist
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc name_hold_cells {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^hold_repair_([0-9]+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      $inst rename hold_repair_$index
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr index
      incr count
    }
  }
  puts [format "hold repair: %d cells, %.0f um2" $count $area]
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
