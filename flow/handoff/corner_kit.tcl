# Kit files of one level at one corner, as sign-off times it: the top reads the partition's views

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
# The kit's SRAMs have no fast view at -40 C, so the one at -55 C stands in, as in sign-off.
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend libs $sram_dir/lib/${sram}_$sram_corner($corner).lib
}
if {$level eq "turriff_rhe"} {
  lappend lefs $env(HANDOFF_PARTITION_VIEWS)/rhe_channel.lef
  lappend libs $env(HANDOFF_PARTITION_VIEWS)/rhe_channel_$corner.lib
}
