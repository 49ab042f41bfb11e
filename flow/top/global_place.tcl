# turriff_rhe global placement

source [file dirname [info script]]/settings.tcl

open_stage scan_swap

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

write_db $build_dir/global_place.odb
