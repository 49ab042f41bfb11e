# rhe_channel views for the top: the abstract LEF and the Liberty model of one corner

set corner $env(VIEW_CORNER)
set partition_db $env(PARTITION_DB)
set views_dir $env(TOP_PARTITION_VIEWS)
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# One corner a session: with several loaded, every view would take the slow clock-to-output.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
if {[file extension $partition_db] eq ".def"} {
  read_def $partition_db
} else {
  read_db $partition_db
}

# The partition's own constraints without their driving cells, which write_timing_model would
# otherwise count into every arc from the clock port.
set clock_tree_built [regexp {(cts|route|final)} [file tail $partition_db]]
if {$clock_tree_built} {
  set ::clock_tree_built 1
}
set source [open constraints/rhe_channel.func.sdc]
set kept [open $views_dir/rhe_channel.views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $views_dir/rhe_channel.views.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics: the partition's own extraction where it wrote one beside the database
source $platform/setRC.tcl
set spef [file rootname $partition_db].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[regexp {(route|final)} [file tail $partition_db]]} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rhe_channel_$corner -cell_name rhe_channel $views_dir/rhe_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rhe_channel.lef
}
