# turriff_rhe fill, final database and netlist, timing in both modes and the clock sinks

source [file dirname [info script]]/settings.tcl

open_stage eco {slow fast}
set_flow_margins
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
read_modes
set_flow_margins
report_worst_slack -max > $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_tns -min >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
set misses [report_scene_slacks $reports/final_summary.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/final_setup.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format full_clock_expanded \
    > $reports/final_hold_$scene.rpt
}
report_clock_latency -include_internal_latency > $reports/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# Clock sinks
# Latency of every sink of each functional tree, midway between early and late, for the insertion and
# skew check of flow/report_clock.py. dfi_clk goes on through the partitions: each register and SRAM
# clock pin of the partition's own table is added to the arrival at that partition's dfi_clk pin,
# early to early and late to late. The partition's table was taken with a buf_4 driving its clock
# port, so its latencies hold for that slew at the pin and not for ours exactly.
set partition_sinks [read_partition_sinks $env(TOP_PARTITION_SINKS)]

set dfi_sinks [open $reports/clock_sinks_dfi.tsv w]
set other_sinks [open $reports/clock_sinks_host_trace.tsv w]
foreach table [list $dfi_sinks $other_sinks] {
  puts $table "clock\tcorner\tkind\tpin\tearly_ns\tlate_ns"
}
foreach clock {dfi_clk host_clk trace_clk} {
  set table [expr {$clock eq "dfi_clk" ? $dfi_sinks : $other_sinks}]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] eq $partition_master} {
      set kind partition
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    } else {
      set kind register
    }
    foreach corner {slow fast} {
      set arrival [pin_arrival $pin $corner $clock]
      if {![llength $arrival]} {
        continue
      }
      lassign $arrival early late
      if {$kind ne "partition"} {
        puts $table [join [list $clock $corner $kind [get_full_name $pin] $early $late] \t]
        continue
      }
      foreach sink [dict get $partition_sinks $corner] {
        lassign $sink inner_kind inner_pin inner_early inner_late
        puts $table [join [list $clock $corner $inner_kind [get_full_name $cell]/$inner_pin \
          [expr {$early + $inner_early}] [expr {$late + $inner_late}]] \t]
      }
    }
  }
}
close $dfi_sinks
close $other_sinks

if {[llength $misses]} {
  error "timing misses on the final layout: [join $misses {, }]"
}
