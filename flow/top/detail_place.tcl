# turriff_rhe placement repair and legal placement

source [file dirname [info script]]/settings.tcl

open_stage scan_stitch
estimate_parasitics -placement
report_stage scan_stitch

# Slew, load and fanout first, which also buffers scan_en, then setup against ideal clocks
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_stage detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/detail_place.limits.rpt

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
