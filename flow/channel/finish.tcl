# rhe_channel fill, final database, netlist and timing reports

source [file dirname [info script]]/settings.tcl

open_stage eco {slow fast}
set reports $build_dir/reports
file mkdir $reports

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Spare cells where they stand
source [file dirname [info script]]/../spare_cells.tcl
report_spare_cells $reports/spare_cells.tsv
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on extracted parasitics
extract_stage final
report_worst_slack -max > $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_tns -min >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
set misses [report_corner_slacks $reports/final_summary.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/final_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# Clock sinks
# Latency of every sink of the tree, SRAM clock pins included, midway between early and late,
# for the insertion and skew check of flow/report_clock.py.
set sinks [open $reports/clock_sinks.tsv w]
puts $sinks "clock\tcorner\tkind\tpin\tearly_ns\tlate_ns"
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set head "($clock_name ^) r "
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      set kind macro
    } elseif {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    } else {
      set kind register
    }
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        puts $sinks [join [list $clock_name $corner $kind [get_full_name $pin] $early $late] \t]
      }
    }
  }
}
close $sinks

if {[llength $misses]} {
  error "timing misses on the final layout: [join $misses {, }]"
}
