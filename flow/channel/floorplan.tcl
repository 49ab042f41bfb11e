# rhe_channel floorplan: outline, SRAMs, pins and power grid

source [file dirname [info script]]/settings.tcl

read_kit
read_verilog $netlist
link_design $design
read_sdc $grade_file
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is the frozen one. What the synthesized area would ask for is reported beside it, with
# flops counted at the size of their scan twin, which the next stage swaps in.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [[ord::get_db] findMaster $scan_twin([$master getName])]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
set core_area [expr {($cell_area * $growth + $sram_area) / $utilization}]
set derived_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width * $aspect / $row_height) * $row_height}]
lassign $core_size core_width core_height
puts [format "outline: cells %.0f um2 (x %.2f), SRAMs %.0f um2, asking for a core of %.2f x %.2f um; frozen core %.2f x %.2f um" \
  $cell_area $growth $sram_area $derived_width $derived_height $core_width $core_height]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# SRAMs
# The hammer list sits on top, right under the north band, and the two flip-log halves below it.
# All three stand at the west edge at R0, so their pins face the logic to the south.
set srams {}
foreach master $sram_masters {
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend named [$inst getName]
    }
  }
  lappend srams {*}[lsort $named]
}
set y_top [expr {$core_y1 - $north_band}]
foreach name $srams {
  set inst [$block findInst $name]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set y [expr {$core_y0 + floor(($y_top - $height - $core_y0) / $row_height) * $row_height}]
  $inst setOrient R0
  $inst setLocation [expr {round(($core_x0 + $sram_west_gap) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "sram %s at (%.2f, %.2f), %.2f x %.2f um" $name [expr {$core_x0 + $sram_west_gap}] $y $width $height]

  # Halo
  # The ring round each SRAM, and so the channels between them, takes cells at a low density only.
  # That keeps the channels open for wires while the capture flops and buffers of the upper
  # SRAMs' pins can still sit next to them.
  create_blockage -max_density $sram_halo_density -region [list $core_x0 [expr {max($core_y0, $y - $sram_halo)}] \
    [expr {$core_x0 + $sram_west_gap + $width + $sram_halo}] [expr {min($core_y1, $y + $height + $sram_halo)}]]
  set y_top [expr {$y - $sram_halo}]
}

# Rows stop short of the SRAMs, so no Metal1 rail runs along an SRAM edge or ends on it, and no
# cell's NWell comes within the well spacing of the SRAMs' NWell and buried layer (3.2 um). Across
# the SRAMs the cut also takes the strip west of them.
cut_rows -halo_width_x [expr {$sram_row_gap + $sram_west_gap}] -halo_width_y $sram_row_gap

# Pins
# South: the DFI, in the order of the data flow from west to east. Read data enters next to the
# flip log, commands leave under the schedulers, and write data leaves at the east end.
# North: the top interface, spread over the whole edge so that the top reaches every pin;
# configuration over the hammer list, phase, reset, clock and scan in the middle,
# and the flip-log drain over the east corridor.
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc spread_pins {pins side} {
  global core_x0 core_x1 core_y0 core_y1 core_margin_y pin_layer track_x pin_pitch_min
  set count [llength $pins]
  set pitch [expr {($core_x1 - $core_x0) / $count}]
  if {$pitch < $pin_pitch_min} {
    error "$count pins do not fit on the $side edge"
  }
  set y [expr {$side eq "south" ? 0.0 : $core_y1 + $core_margin_y}]
  set index 0
  foreach pin $pins {
    set x [expr {round(($core_x0 + ($index + 0.5) * $pitch) / $track_x) * $track_x}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.26 2.0} -force_to_die_boundary
    incr index
  }
}

set south {}
foreach pattern {dfi_rddata_valid* dfi_rddata[*] dfi_init_complete dfi_rddata_en*
                 dfi_cs_n* dfi_ras_n* dfi_cas_n* dfi_we_n* dfi_bank* dfi_address*
                 dfi_cke* dfi_odt* dfi_reset_n* dfi_init_start
                 dfi_wrdata_en* dfi_wrdata[*] dfi_wrdata_mask*} {
  lappend south {*}[port_bits $pattern]
}
set north {}
foreach pattern {cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata* cfg_req_ready
                 cfg_rsp_valid cfg_rsp_data* rst_n scan_mode scan_en scan_in* dfi_clk scan_out*
                 phase_start phase_kind* phase_busy phase_done flip_ready flip_valid flip_data*} {
  lappend north {*}[port_bits $pattern]
}
set placed [llength [concat $south $north]]
if {$placed != [llength [get_ports *]]} {
  error "pin lists name $placed ports of [llength [get_ports *]]"
}
spread_pins $south south
spread_pins $north north

# Power grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! upright on Metal4, crossed here by Metal5 straps.
# The supply pins stay on TopMetal1, where the top's grid lands on them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo $sram_row_gap
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/floorplan.odb
