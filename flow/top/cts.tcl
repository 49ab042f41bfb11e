# turriff_rhe clock trees, reset and scan enable trees, and repair behind the trees in both modes

source [file dirname [info script]]/settings.tcl

open_stage detail_place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Reset and scan enable trees
# Placement repair left scan_en and the reset nets as chains of buffers, one of them across the whole
# die. We take those buffers out and hang every load on a balanced tree of equal buffers, built bottom
# up from clusters of nearby pins, so that every flop and partition pin sees about the same depth.
# Loads behind an odd number of inverters get a tree of their own behind one inverter.
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  [$inst findITerm [expr {[inverter $inst] ? "Y" : "X"}]] getNet
}

# Stops at a port buffer, which stays
proc fanout_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [repeater [$driver getInst]]
         && ![llength [[[[$driver getInst] findITerm A] getNet] getBTerms]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# {iterm parity} of every load behind the repeaters of a net, and the repeaters passed
proc fanout_loads {net parity loads_var repeaters_var} {
  upvar $loads_var loads $repeaters_var repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set output [repeater_output $inst]
      if {[llength [$output getBTerms]]} {
        error "a repeater on [$net getName] drives port [[lindex [$output getBTerms] 0] getName]"
      }
      lappend repeaters $inst
      fanout_loads $output [expr {[inverter $inst] ? !$parity : $parity}] loads repeaters
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}

# Groups of at most size pins {name x y}, cut in halves across the longer side
proc cluster {pins size} {
  set count [llength $pins]
  if {$count <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $size] [cluster [lrange $sorted $cut end] $size]
}

proc build_tree {pins prefix} {
  global fanout_tree_buffer fanout_tree_size
  set depth 0
  while {[llength $pins] > $fanout_tree_size} {
    set next {}
    foreach group [cluster $pins $fanout_tree_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $fanout_tree_buffer -load_pins [lmap pin $group {lindex $pin 0}] \
        -location [list $x $y] -buffer_name $prefix -net_name $prefix]
      lappend next [list [get_full_name $buffer]/A $x $y]
    }
    set pins $next
    incr depth
  }
  return $depth
}

proc rebuild_fanout {root prefix} {
  global block dbu
  set loads {}
  set repeaters {}
  fanout_loads $root 0 loads repeaters

  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst [lsort -unique $repeaters] {
    set output [repeater_output $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root} {
      odb::dbNet_destroy $output
    }
  }

  set sides [dict create 0 $root]
  if {[llength [lsearch -all -index 1 $loads 1]]} {
    set inverted [odb::dbNet_create $block ${prefix}_inverted]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${prefix}_inverter]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found x y
    }
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    dict set sides 1 $inverted
  }

  set pins {0 {} 1 {}}
  foreach load $loads {
    lassign $load iterm parity
    $iterm connect [dict get $sides $parity]
    lassign [$iterm getAvgXY] found x y
    dict lappend pins $parity [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set depth 0
  dict for {parity group} $pins {
    if {[llength $group]} {
      set depth [expr {max($depth, [build_tree $group ${prefix}_$parity])}]
    }
  }
  puts [format "%s tree: root %s, %d loads, %d repeaters removed, depth %d" \
    $prefix [$root getName] [llength $loads] [llength [lsort -unique $repeaters]] $depth]
}

# The roots are the net behind the scan_en port buffer and the nets behind which the reset pins of many
# flops lie: the three domain resets and the crossings' joint resets.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_buffer_cell [[lindex [$scan_enable getITerms] 0] getInst]
set roots [list [repeater_output $port_buffer_cell]]
set reset_loads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$inst getMaster] getName] ne $lockup_master} {
    dict incr reset_loads [fanout_root [$pin getNet]]
  }
}
dict for {root count} $reset_loads {
  if {$count >= $fanout_tree_least} {
    lappend roots $root
  }
}
set index 0
foreach root $roots {
  set prefix [expr {$index ? "reset_tree_$index" : "scan_enable_tree"}]
  rebuild_fanout $root $prefix
  incr index
}

# Later repairs take scan_en as a constant, so they sized a tree buffer that drives flops across the
# die down to the smallest buffer and moved it to one end (a 6.2 ns slew at a trace flop's SCE).
# The buffers of every tree and the nets that they drive keep their size and place.
foreach inst [$block getInsts] {
  if {[regexp {^(scan_enable_tree|reset_tree_[0-9]+)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
global_connect
detailed_placement

# Clock trees
# dfi_clk, host_clk and trace_clk each get their own tree behind their clock mux. The partitions'
# views give the latency behind their dfi_clk pins, which the builder counts, so the top's own dfi
# sinks come out at about the partition registers' latency.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# DFI windows
# The DFI ports are timed against the top's own dfi registers but run from a partition pin straight to
# the die edge, so their hold window is fixed by the partition and only its place against the top's
# clock can move. The builder balances the top's sinks against the clock tree path of the partition
# views, which does not centre these windows. We measure each channel's worst output and input hold
# slack at the fast corner and move the clocks one buffer at a time: ahead of every branch that
# carries only top sinks while some channel wants the top later, then behind each partition pin whose
# channel wants the top earlier.
proc dfi_holds {} {
  global partition_pins
  set holds {}
  foreach pin $partition_pins {
    set channel [string map {u_channel ch} [[$pin getInst] getName]]
    set output [find_timing_paths -to [get_ports ${channel}_dfi_*] -path_delay min -scenes fast -sort_by_slack]
    set input [find_timing_paths -from [get_ports ${channel}_dfi_*] -path_delay min -scenes fast -sort_by_slack]
    set output [get_property [lindex $output 0] slack]
    set input [get_property [lindex $input 0] slack]
    puts [format "%s DFI hold at the fast corner: outputs %.3f, inputs %.3f" $channel $output $input]
    dict set holds $pin [list $output $input]
  }
  return $holds
}

proc dfi_offsets {} {
  set offsets {}
  dict for {pin hold} [dfi_holds] {
    lassign $hold output input
    dict set offsets $pin [expr {($output - $input) / 2}]
  }
  return $offsets
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_pins [$inst findITerm dfi_clk]
  }
}
set partition_path {}
foreach pin $partition_pins {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    dict set partition_path [$net getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set partition_path [$net getName] 1
}

# Top branches off the partition pins' paths, one load group a net
set top_branches {}
dict for {name flag} $partition_path {
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $partition_pins $iterm] >= 0} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $partition_path [[$output getNet] getName]]} {
      continue
    }
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[llength $loads]} {
    lappend top_branches $loads
  }
}

proc delay_clock {loads} {
  global clock_trim_buffer
  set buffer [insert_buffer -buffer_cell $clock_trim_buffer -load_pins $loads -load_pins_on_diff_nets \
    -buffer_name clock_trim -net_name clock_trim]
  set_dont_touch $buffer
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
for {set step 0} {$step < $clock_trim_steps} {incr step} {
  set offsets [dfi_offsets]
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
  if {$latest > $clock_trim_step / 2} {
    foreach loads $top_branches {
      delay_clock $loads
    }
  } else {
    set moved 0
    dict for {pin offset} $offsets {
      if {$offset < -$clock_trim_step / 2} {
        delay_clock [list [[$pin getInst] getName]/dfi_clk]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Skew across the hierarchy
# Centred windows put the top's own dfi sinks about 0.35 ns after the partition registers at the slow
# corner, and each partition clocks its SRAMs about 0.5 ns before its registers, since their read paths
# bind. So the earliest SRAM pin can lie further before the latest top sink than the skew target allows.
# The estimate takes each partition's earliest SRAM pin from its own table behind the arrival at its
# dfi_clk pin. While it is over the budget, the pin of the channel whose SRAM pin is earliest is delayed
# a step, as long as that channel's DFI input hold keeps the floor after the step.
set partition_sinks [read_partition_sinks $env(TOP_PARTITION_SINKS)]
set inner_sram {}
foreach sink [dict get $partition_sinks slow] {
  lassign $sink kind name early late
  if {$kind eq "macro"} {
    lappend inner_sram [expr {($early + $late) / 2}]
  }
}
if {![llength $inner_sram]} {
  error "the partition's clock sinks name no SRAM clock pin"
}
set inner_sram [tcl::mathfunc::min {*}$inner_sram]
set top_sinks {}
foreach pin [all_registers -clock [get_clocks dfi_clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] getName] eq $partition_master} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  # A two-port SRAM of the result buffer has its other port on host_clk
  if {[llength [pin_arrival $pin slow dfi_clk]]} {
    lappend top_sinks $pin
  }
}

proc midpoint {pin} {
  set arrival [pin_arrival $pin slow dfi_clk]
  if {![llength $arrival]} {
    error "no dfi_clk arrival at [get_full_name $pin] at the slow corner"
  }
  expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}
}

for {set step 0} {$step < $clock_trim_steps} {incr step} {
  set latest [tcl::mathfunc::max {*}[lmap pin $top_sinks {midpoint $pin}]]
  set earliest {}
  foreach pin $partition_pins {
    lappend earliest [list $pin [expr {[midpoint [get_pins [[$pin getInst] getName]/dfi_clk]] + $inner_sram}]]
  }
  set earliest [lindex [lsort -real -index 1 $earliest] 0]
  lassign $earliest pin sram
  set skew [expr {$latest - $sram}]
  set channel [[$pin getInst] getName]
  puts [format "dfi_clk skew with SRAM pins at the slow corner: %.3f ns (latest top sink %.3f, %s SRAM %.3f)" \
    $skew $latest $channel $sram]
  if {$skew <= $clock_hierarchy_skew_budget} {
    break
  }
  lassign [dict get [dfi_holds] $pin] output input
  if {$input - $clock_trim_step < $clock_trim_input_hold_floor} {
    puts [format "%s keeps its clock: its DFI input hold %.3f ns would fall below %.3f ns" \
      $channel $input $clock_trim_input_hold_floor]
    break
  }
  delay_clock [list $channel/dfi_clk]
  detailed_placement
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency_pre_repair.rpt

# Port budgets behind the tree
set ::clock_tree_built 1
define_modes {slow fast}
estimate_parasitics -placement
read_modes
set_flow_margins

# DFI ports
set_dont_touch [get_nets -of_objects [get_ports $partition_port_nets]]

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $post_tree_setup_margin
estimate_parasitics -placement

set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
name_hold_cells $before

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format full_clock_expanded \
    > $reports/cts_hold_$scene.rpt
}
report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_tns -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
set misses [report_scene_slacks $reports/cts_summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v

# The route stage repairs again on global routes, and the finish stage stops on any miss left.
foreach miss $misses {
  puts "timing miss behind the tree: $miss"
}
