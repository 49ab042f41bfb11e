# rhe_channel placement with design and setup repair, ideal clocks

source [file dirname [info script]]/settings.tcl

open_stage scan_stitch

# Halo
# The legalizer takes a density blockage as a hard one. Global placement has already kept the
# halo at its low density, so from here on the blockages are plain soft ones and the legalizer
# keeps the cells that the placer put there. DEF has no soft density blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 0
  $blockage setSoft
}

# SRAM pin buffers
# An SRAM with another one right below it has its pins on a channel, far from the logic. Each of
# its signal pins gets a buffer in that channel, so the long wire hangs on a buffer and not on
# the SRAM's weak outputs or slow-edged inputs. The buffers are fixed and dont_touch, or repair
# moves them back towards their far ends.
set dbu [$block getDbUnitsPerMicron]

# A net that a tie cell drives, through buffers and inverters, or that nothing drives
proc tied {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      return 1
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Read data that goes straight into a capture flop fixed under its pin keeps that short wire, and
# repair leaves it alone
proc captured {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] eq "FIRM"
        && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set srams [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set pin_buffers {}
foreach sram $srams {
  set box [$sram getBBox]
  set facing 0
  foreach other $srams {
    set below [$other getBBox]
    if {$other ne $sram && [$below yMax] <= [$box yMin]
        && [$box yMin] - [$below yMax] <= 2 * $sram_halo * $dbu} {
      set facing 1
    }
  }
  if {!$facing} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} {
      continue
    }
    if {[$iterm isOutputSignal] ? [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 : [tied $net]} {
      continue
    }
    if {[$iterm isOutputSignal] && [captured $net]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu - 6.0}]]
    set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set buffer [insert_buffer -buffer_cell $sram_pin_buffer -net [get_nets -of_objects $pin] \
        -location $location -buffer_name sram_out_buffer -net_name sram_out]
    } else {
      set buffer [insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin \
        -location $location -buffer_name sram_in_buffer -net_name sram_in]
    }
    lappend pin_buffers $buffer
  }
}
set capture_nets {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [captured [$iterm getNet]]} {
      lappend capture_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $capture_nets]
puts "SRAM read data nets kept short: [llength $capture_nets]"
detailed_placement
set_dont_touch $pin_buffers
foreach buffer $pin_buffers {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
puts "SRAM pin buffers: [llength $pin_buffers]"

# Spare cells
source [file dirname [info script]]/../spare_cells.tcl
set keepouts [lmap sram $srams {
  set box [$sram getBBox]
  list [expr {double([$box xMin]) / $dbu - $sram_halo}] [expr {double([$box yMin]) / $dbu - $sram_halo}] \
    [expr {double([$box xMax]) / $dbu + $sram_halo}] [expr {double([$box yMax]) / $dbu + $sram_halo}]
}]
set core [$block getCoreArea]
insert_spare_clusters [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
  $spare_columns $spare_rows $keepouts

# Port buffers
buffer_ports -inputs -outputs

# Design rules
# scan_en reaches every scan flop and clock gate, so it gets its buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/place_hold.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_net scan_en >> $reports/place_limits.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
