# Picture of the placed or routed turriff_rhe, from its DEF

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $env(TOP_PARTITION_VIEWS)/rhe_channel.lef
read_def $env(PICTURE_DEF)

# The grid, its pins and the rows would hide the cells at this scale, so they are left out of the picture,
# in this session only. Cells under about one pixel are not drawn, which sets the width.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net isSpecial]} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# The routed picture shows the signal wires above Metal1 and no fill. Wires make it noisy, so it is
# drawn smaller to stay under 300 KB.
set options {}
set width 1400
if {[info exists env(PICTURE_WIRES)]} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach layer {Metal1 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
  }
  set width 1000
}
save_image -width $width {*}$options $env(PICTURE_PNG)
