# Picture of the placed partition, for the documents

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

save_image -width 360 \
  -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Misc/Instances/Names false} \
  $env(PICTURE_PNG)
