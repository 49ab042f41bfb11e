# rhe_channel timing of the final layout in scan shift, at the slow and fast corners

source [file dirname [info script]]/settings.tcl

open_stage final {slow fast}
set reports $build_dir/reports
file mkdir $reports

report_worst_slack -max > $reports/shift_summary.rpt
report_worst_slack -min >> $reports/shift_summary.rpt
report_tns -min >> $reports/shift_summary.rpt
set misses [report_corner_slacks $reports/shift_summary.rpt]
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded > $reports/shift_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 > $reports/shift_setup.rpt

if {[llength $misses]} {
  error "timing misses in scan shift: [join $misses {, }]"
}
