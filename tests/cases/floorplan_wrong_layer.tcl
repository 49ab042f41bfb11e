# Layout settings with signals routed up to TopMetal1, which the floorplan check must refuse

set design rhe_channel
set build_dir $env(CHANNEL_BUILD)
set netlist $env(CHANNEL_NETLIST)
set sdc_file $env(CHANNEL_SDC)

# Kit
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite
set dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_*}

# Floorplan
# Cells grow by about a fifth from synthesis to a repaired clock tree (505,000 against 420,000 um2).
set utilization 0.53
set aspect 1.5
set growth 1.20
set core_margin_x 4.80
set core_margin_y 3.78
set sram_halo 40.0
set sram_halo_density 30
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
set signal_layers Metal1-TopMetal1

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
set place_density 0.62
set sram_pin_buffer sg13g2_buf_4
set setup_margin 0.0

proc read_kit {} {
  global tech_lef cell_lef sram_dir sram_masters slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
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
  set_routing_layers -signal $signal_layers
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
