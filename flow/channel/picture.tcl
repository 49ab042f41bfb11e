# Picture of the placed partition, for the documents

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# The routed picture shows the signal layers, the placed one cells alone.
# Wires make the picture noisy, so it is drawn smaller to stay under 300 KB
set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set width 360
if {[info exists env(PICTURE_WIRES)]} {
  set hidden {Metal1 TopMetal1 TopMetal2}
  set width 300
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options -display_option {Misc/Instances/Names false} $env(PICTURE_PNG)
