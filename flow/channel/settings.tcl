# rhe_channel layout settings, by stage

set design rhe_channel
set build_dir $env(CHANNEL_BUILD)
set netlist $env(CHANNEL_NETLIST)
set sdc_file $env(CHANNEL_SDC)
set grade_file $env(GRADE_SDC)

# Kit
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set site CoreSite
set dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_*}

# Floorplan
# Cells grow by 12% from synthesis to the routed layout (626,352 against 558,628 um2 in run channel_route).
set utilization 0.53
set aspect 1.5
set growth 1.12
set core_margin_x 4.80
set core_margin_y 3.78
# The outline is frozen as release 1.1 built it from these figures, so that an RTL change keeps the
# partition's place in the top and the integrator's floorplan at both speed grades.
set core_size {1044.48 1564.92}
set sram_halo 40.0
# The SRAMs stand 9.6 um in from the west edge of the core, on the edge of the second gcell column
# (7.2 um gcells from the die's edge), and that strip holds no rows. At 6.000 ns the read data
# leaves the channels between the SRAMs from capture flops, and the strip is its second way out
# besides their east ends. Flush with the edge, one gcell edge there overflowed on global routes.
set sram_west_gap 9.6
set sram_halo_density 30
set sram_row_gap 4.0
set north_band 80.0
set pin_layer Metal4
set pin_pitch_min 0.96
set track_x 0.48
set track_y 0.42

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 50.4
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set signal_layers Metal1-Metal5

# Scan
set scan_chains 5
set scan_chain_limit 1000
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
# At 53% utilization a target of 0.62 left two congested gcell edges in the middle of the
# logic at global route; 0.56 spreads the cells over the free rows.
set place_density 0.56
set sram_pin_buffer sg13g2_buf_4
set capture_rows 3
set setup_margin 0.0

# Spare cells
# Clusters on a 5 x 7 grid over the placeable area, each with the gates that metal-only ECOs
# use and no flop (specification, Spare cells and decoupling). Two MUX2 make a latch pair where an
# ECO needs a register.
set spare_cluster_cells {sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_tiehi 1 sg13g2_tielo 1}
set spare_tie_fanout 8
set spare_columns 5
set spare_rows 7

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so no cluster is larger.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.30
# The SRAM read paths should keep 0.2 ns behind the tree, which the route then eats into. An SRAM
# clock pin may run up to 0.48 ns ahead of the latest register. With 0.54 ns here the skew across the
# hierarchy, SRAM pins included, was 0.804 ns at the slow corner (run closure_1333_g).
set sram_clock_buffer sg13g2_buf_8
set sram_read_margin 0.20
set sram_clock_skew 0.48
set sram_clock_levels 3

# Reset and scan enable trees
set fanout_tree_buffer sg13g2_buf_4
set fanout_tree_size 8

# Post-tree repair
# Hold repair into the SRAMs keeps 0.1 ns more in hand than elsewhere, which IHP SRAM inputs are
# known to need at sign-off.
set post_tree_setup_margin 0.05
set hold_margin 0.05
set sram_hold_margin 0.10

# Routing
# Signals may use Metal1 to Metal5, but the router starts at Metal2 and leaves Metal1 to the cells'
# pins and rails. The capacity held back is small, since the channel mouths east of the flip log
# overflowed on global routes with more held back. With the DFI hold cells, 0.15 on Metal2 left one
# edge beside the lowest SRAM a track over after the repair on global routes, and 0.10 on Metal2
# and Metal3 left five edges by the registers one or two tracks over the held-back capacity after
# the clock tree, each with free tracks.
set route_layers Metal2-Metal5
array set route_adjustment {Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.0}
# Sign-off times the slow corner at 1.12 times the extracted capacitance, and the detailed router
# lengthens some nets past their global routes, so design repair on global routes keeps 15% of each
# capacitance limit in hand.
set route_cap_margin 15
# For the same reason repair on global routes keeps 0.15 ns of setup in hand. With none, a path from
# the neighbor finder's inverse map into a bank's entry_active had +0.10 ns on global routes and
# -0.046 ns on the final layout at sign-off's maximum RC. Repair at 1.12 times the capacitance on
# global routes resized a fifth of the cells and left nine edges a track over.
set route_setup_margin 0.15
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# ECO on the routed layout
# Setup is repaired by sizing on the routed layout's own parasitics at sign-off's maximum RC, where
# a flop's net into the neighbor finder had +0.20 ns on nominal RC and -0.033 ns at maximum RC.
set eco_setup_margin 0.03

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
  global tech_lef cell_lef sram_dir sram_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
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
# wires are estimated or extracted before the constraints are read.
proc open_stage {stage {corners slow}} {
  global build_dir grade_file sdc_file platform dont_use signal_layers
  read_kit $corners
  read_db $build_dir/$stage.odb
  source $platform/setRC.tcl
  if {$stage in {route eco final}} {
    set ::clock_tree_built 1
    extract_stage $stage
  } elseif {$stage ni {floorplan scan_swap global_place scan_stitch place}} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  read_sdc $grade_file
  read_sdc $sdc_file
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers
}

# Flow margins behind the tree
# Shift paths through SCD are hold paths too, so scan_en is left free in the flow and the scan
# chains get their hold repair together with the functional paths. Its own setup belongs to
# shift, with a 40 ns period, and is cut here, or repair would rebuild its tree for the
# functional port budget. The SRAM clock pins get more hold uncertainty, which is the extra
# margin of hold repair into the SRAMs.
proc set_flow_margins {} {
  global sram_hold_margin sdc_file
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set channel [open $sdc_file]
  regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $channel] -> hold_uncertainty
  close $channel
  set hold_uncertainty [expr {$hold_uncertainty + $sram_hold_margin}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          set_clock_uncertainty -hold $hold_uncertainty [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
}

# Worst setup and hold slack of each corner, appended to a summary; returns the misses
proc report_corner_slacks {summary} {
  set misses {}
  set channel [open $summary a]
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end -group_path_count 1]
      set slacks [lmap {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {set slack}]
      if {![llength $slacks]} {
        continue
      }
      set worst [tcl::mathfunc::min {*}$slacks]
      puts $channel [format "%s %s worst slack %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      if {$worst < 0} {
        lappend misses "$corner [expr {$side eq "max" ? "setup" : "hold"}] $worst"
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

# Stops the flow on an unconstrained endpoint, a constraint gap, an SRAM off its place or a loose supply pin.
# A constraint that matches nothing stops the run where it is read.
proc check_stage {} {
  global sram_masters
  set block [ord::get_db_block]
  set faults {}

  if {![check_setup -verbose]} {
    lappend faults "constraints leave endpoints or ports untimed"
  }

  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $sram_masters} {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ne "R0"
          || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "SRAM [$inst getName] is not fixed at R0 inside the core"
      }
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[[$other getMaster] isBlock] && [$other getName] > [$inst getName]
            && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
            && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
          lappend faults "SRAMs [$inst getName] and [$other getName] overlap"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend faults "$net grid: $message"
    }
  }

  foreach fault $faults {
    puts "check: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] checks failed"
  }
}
