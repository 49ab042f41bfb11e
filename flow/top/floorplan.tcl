# turriff_rhe floorplan: outline, partitions, SRAMs, pins, pass-through regions and power grid

source [file dirname [info script]]/settings.tcl

read_kit
read_verilog $netlist
link_design $design
read_sdc $grade_file
read_sdc $sdc_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc on_grid {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_master $found
    set site_width [microns [$found getWidth]]
    set row_height [microns [$found getHeight]]
  }
}

# Outline from the partition's own size
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set partitions [instances_of $partition_master]
set count [llength $partitions]
set die_width [expr {$count * $partition_width + ($count + 1) * $partition_channel}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set partition_y [expr {$port_band_bottom + $port_band_rows * $row_height + $port_band_gap}]
set partition_top [expr {$partition_y + $partition_height}]
set die_height [expr {ceil(($partition_top + $band_height) / $row_height - 1e-6) * $row_height}]
puts [format "outline: %d partitions of %.2f x %.2f um, die %.2f x %.2f um" \
  $count $partition_width $partition_height $die_width $die_height]

# The core is the whole die, because the partitions and SRAMs stand on its edges.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# The rails of a row on the die edge, and the via stacks where the straps land on them, would stand
# past the edge and short its pins, so the first and last rows are taken out. The port band below
# takes the place of the first.
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Partitions
# In channel order from west to east, on the port band. The channel is rounded down to the site grid
# once, so that every channel keeps to its limit; rounding each origin instead made one 0.48 um wider.
set channel [on_grid $partition_channel $site_width]
set margin [on_grid [expr {($die_width - $count * $partition_width - ($count - 1) * $channel) / 2}] $site_width]
set index 0
foreach inst $partitions {
  set x [expr {$margin + $index * ($partition_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "partition %s at %.2f %.2f" [$inst getName] $x $partition_y]
  incr index
}

# SRAMs
# Two on each side of a gap in the middle of the north edge, which holds the host interface. At R0 their
# pins are on their south side, facing the logic in the band.
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set srams [instances_of $sram_master]
set middle [expr {$die_width / 2}]
set sram_y [expr {$die_height - $sram_height}]
set half [expr {[llength $srams] / 2}]
set index 0
foreach inst $srams {
  if {$index < $half} {
    set x [expr {$middle - $sram_gap / 2 - ($half - $index) * $sram_width - ($half - 1 - $index) * $sram_channel}]
  } else {
    set x [expr {$middle + $sram_gap / 2 + ($index - $half) * ($sram_width + $sram_channel)}]
  }
  set x [on_grid $x $site_width]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s at %.2f %.2f" [$inst getName] $x $sram_y]
  incr index
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Port band
# Its rows run the whole width of the die, below the partitions and clear of the south edge. They are
# made after the rows are cut around the blocks, whose halo would take the top one.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($partition_y * $dbu)} {
    odb::dbRow_destroy $row
  }
}
set sites [expr {int(round($die_width / $site_width))}]
for {set index 0} {$index < $port_band_rows} {incr index} {
  set y [expr {round(($port_band_bottom + $index * $row_height) * $dbu)}]
  odb::dbRow_create $block port_band_$index $site_master 0 $y [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL \
    $sites [$site_master getWidth]
}

# Plain channels
# The channels and end margins beside the partitions carry only wires to the band.
set channel_left 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] 0 [$box xMin] [$box yMax]
  set channel_left [microns [$box xMax]]
}
odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] 0 [expr {round($die_width * $dbu)}] \
  [expr {round($partition_top * $dbu)}]
# A soft blockage keeps the placer's logic out of the port band, which repair may still use.
set blockage [odb::dbBlockage_create $block 0 0 [expr {round($die_width * $dbu)}] [expr {round($partition_y * $dbu)}]]
$blockage setSoft
# Soft blockages keep logic out of the channels between SRAMs, whose mouths would otherwise congest.
set sram_boxes [lmap inst $srams { $inst getBBox }]
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
  if {[$right xMin] - [$left xMax] < round($sram_gap * $dbu)} {
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $blockage setSoft
  }
}

# DFI pins
# Each chN_dfi_* port lies on the die edge right under the pin of partition N that it joins, on the same
# layer and with the same width, so that the PHY abuts both.
set placed 0
foreach inst $partitions {
  set origin_x [microns [[$inst getBBox] xMin]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [microns [expr {[$box xMax] - [$box xMin]}]]
        set height [microns [expr {[$box yMax] - [$box yMin]}]]
        foreach bterm [$net getBTerms] {
          place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$height / 2}]] \
            -pin_size [list $width $height]
          lappend dfi_ports([$inst getName]) [list $x [$bterm getName]]
          incr placed
        }
      }
    }
  }
}
puts "DFI pins: $placed"

# DFI port buffers
# Each DFI port gets a buffer in the port band, centred under its pin. Neighbouring ports take the rows
# in turn, so that every row keeps room between its buffers. The buffers and both of their nets are
# fixed from here on, since the band has no room for repair.
set buffer_width [microns [[$db findMaster $port_buffer] getWidth]]
set buffers 0
foreach inst $partitions {
  set row_end [lrepeat $port_band_rows -1e9]
  set index 0
  foreach port [lsort -real -index 0 $dfi_ports([$inst getName])] {
    lassign $port x name
    set left [on_grid [expr {$x - $buffer_width / 2}] $site_width]
    set row -1
    for {set step 0} {$step < $port_band_rows} {incr step} {
      set candidate [expr {($index + $step) % $port_band_rows}]
      if {[lindex $row_end $candidate] <= $left + 1e-6} {
        set row $candidate
        break
      }
    }
    if {$row < 0} {
      error "no room in the port band for the buffer of $name"
    }
    lset row_end $row [expr {$left + $buffer_width}]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [list $name]]] \
      -buffer_name dfi_port_buffer -net_name dfi_port_net]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $buffer setLocation [expr {round($left * $dbu)}] [expr {round(($port_band_bottom + $row * $row_height) * $dbu)}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr index
    incr buffers
  }
}
puts "DFI port buffers: $buffers"

# Other pins
# dfi_clk enters from the south in the middle channel, the host stream, resets and test ports come from
# the north in the gap between the SRAMs, and the pass-through bus runs from west to east through the band.
set channel_box [list [[lindex $partitions [expr {$count / 2 - 1}]] getBBox] [[lindex $partitions [expr {$count / 2}]] getBBox]]
set channel_from [expr {[microns [[lindex $channel_box 0] xMax]] + 2}]
set channel_to [expr {[microns [[lindex $channel_box 1] xMin]] - 2}]
set_io_pin_constraint -pin_names {dfi_clk} -region bottom:$channel_from-$channel_to
set north_from [expr {$middle - $sram_gap / 2 + 10}]
set north_to [expr {$middle + $sram_gap / 2 - 10}]
set_io_pin_constraint -pin_names [get_ports {host_* *_rst_n host_clk scan_*}] -region top:$north_from-$north_to
set band_from [expr {$partition_top + 10}]
set band_to [expr {$die_height - 10}]
set_io_pin_constraint -pin_names [get_ports {trace_in_* trace_clk}] -region left:$band_from-$band_to
set_io_pin_constraint -pin_names [get_ports {trace_out_*}] -region right:$band_from-$band_to
place_pins -hor_layers Metal3 -ver_layers $pin_layer

# Pass-through stages
# The first stage is the flops loaded by trace_in_*, the second those that drive trace_out_*. Each is
# held to one end of the band so that the bus crosses the die between the stages and not at either port.
proc buffered_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[buffered_loads [$out getNet]]
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc buffered_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [buffered_driver [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return ""
}

proc is_flop {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

set first_stage {}
set second_stage {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match trace_in_* [$bterm getName]]} {
    foreach inst [buffered_loads $net] {
      if {[is_flop $inst] && $inst ni $first_stage} {
        lappend first_stage $inst
      }
    }
  } elseif {[string match trace_out_* [$bterm getName]]} {
    set inst [buffered_driver $net]
    if {$inst ne "" && [is_flop $inst] && $inst ni $second_stage} {
      lappend second_stage $inst
    }
  }
}
puts "pass-through stages: [llength $first_stage] and [llength $second_stage] flops"

set west [list 0 $partition_top $trace_region_width $die_height]
set east [list [expr {$die_width - $trace_region_width}] $partition_top $die_width $die_height]
foreach name {trace_first_stage trace_second_stage} members [list $first_stage $second_stage] box [list $west $east] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# Power grid
# Cell rails on Metal1 rise straight to TopMetal1, and TopMetal2 crosses the whole die. Over a partition the
# top's TopMetal1 gives way to the partition's own, which TopMetal2 joins. The SRAMs' Metal4 supply pins are
# crossed by Metal5 straps, which TopMetal1 picks up.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top_grid -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $top_metal1_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $top_metal2_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition_grid -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary -halo $sram_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# South edge strap
# With Metal1 rails in the grid, pdngen also lays a 3 um VSS strap on TopMetal2 along the south edge,
# makes it part of the VSS pin, and joins it by TopVia2 cuts to the TopMetal1 pads on the port band
# rail's via stacks. It lies where each PHY abuts, so it is taken out with its cuts and pin shape, and
# the port band's VSS rail then reaches TopMetal2 through the TopMetal1 straps. The pads stay, since
# the via stacks under the partitions need them for TopMetal1's minimum width.
set edge_shapes 0
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"
          && [$box getDY] != round($top_metal2_strap_width * $dbu)} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ne "TopMetal2"} {
        continue
      }
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 + $dbu && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
          odb::dbSBox_destroy $box
          incr edge_shapes
          break
        }
      }
    }
  }
}
foreach bterm [list [$block findBTerm VDD] [$block findBTerm VSS]] {
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $straps} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $kept] == [llength [$bpin getBoxes]]} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr edge_shapes
  }
}
puts "south edge strap: $edge_shapes shapes taken out"

write_db $build_dir/floorplan.odb
