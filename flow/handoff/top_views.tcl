# turriff_rhe views for the next level: the Liberty model of one corner, and with the slow one the abstract

source flow/top/settings.tcl

set corner $env(VIEW_CORNER)
set views_out $env(HANDOFF_VIEWS)
set work $env(HANDOFF_WORK)
file mkdir $views_out $work
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib $views_dir/${partition_master}_typ.lib]

# One corner a session, as for the partition's views
read_kit $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.$corner.spef

# Constraints without driving cells, which the model would otherwise count into every arc from the clock ports
set source [open $sdc_file]
set kept [open $work/turriff_rhe_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
set ::clock_tree_built 1
read_sdc $grade_file
read_sdc $work/turriff_rhe_$corner.sdc
set_propagated_clock [all_clocks]

report_clock_latency > $work/latency_$corner.rpt
write_timing_model -library_name turriff_rhe_$corner -cell_name $design $views_out/turriff_rhe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_out/turriff_rhe.lef
}
