# rhe_channel views for the top: the Liberty model of one corner, and with the slow one the abstract

source [file dirname [info script]]/settings.tcl

set corner $env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session, since with several loaded every model takes the slow clock-to-output. Each
# reads its own corner's parasitics, as sign-off times the top against these views.
read_kit $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.$corner.spef

# Constraints without driving cells, which the model would otherwise count into every arc from the clock port
set source [open $sdc_file]
set kept [open $views_dir/rhe_channel_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
set ::clock_tree_built 1
read_sdc $grade_file
read_sdc $views_dir/rhe_channel_$corner.sdc
set_propagated_clock [all_clocks]

report_clock_latency > $views_dir/latency_$corner.rpt
write_timing_model -library_name rhe_channel_$corner -cell_name $design $views_dir/rhe_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rhe_channel.lef
}
