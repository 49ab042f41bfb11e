# rhe_channel global placement, before the scan chains are stitched

source [file dirname [info script]]/settings.tcl

open_stage scan_swap

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/global_place.odb
