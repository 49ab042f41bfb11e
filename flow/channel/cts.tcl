# rhe_channel clock tree, reset and scan enable trees, and repair behind the tree

source [file dirname [info script]]/settings.tcl

open_stage place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Reset and scan enable trees
# Placement repair left both nets as chains of buffers. We take those out and hang every load on a
# balanced tree of equal buffers, built bottom up from clusters of nearby pins, so that every flop
# sees about the same depth. Loads behind an odd number of inverters get a tree of their own.
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  [$inst findITerm [expr {[inverter $inst] ? "Y" : "X"}]] getNet
}

proc fanout_root {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# {iterm parity} of every load behind the repeaters of a net, and the repeaters passed
proc fanout_loads {net parity loads_var repeaters_var} {
  upvar $loads_var loads $repeaters_var repeaters
  if {[llength [$net getBTerms]] && $parity ne "root"} {
    error "net [$net getName] behind the root of a fanout tree reaches a port"
  }
  if {$parity eq "root"} {
    set parity 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend repeaters $inst
      fanout_loads [repeater_output $inst] [expr {[inverter $inst] ? !$parity : $parity}] loads repeaters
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

proc rebuild_fanout {sink_iterm prefix} {
  global block dbu
  set root [fanout_root $sink_iterm]
  set loads {}
  set repeaters {}
  fanout_loads $root root loads repeaters

  foreach load $loads {
    lassign $load iterm parity
    $iterm disconnect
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

set scan_flop [lindex [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] 0]
rebuild_fanout [$block findITerm [get_full_name $scan_flop]/SCE] scan_enable_tree
rebuild_fanout [$block findITerm [get_full_name $scan_flop]/RESET_B] reset_tree
detailed_placement

# Clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_latency > $reports/cts_latency_pre_repair.rpt

# Port budgets behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_flow_margins

# SRAM clocks early
# Read data leaves an SRAM 5.3 to 5.5 ns after its clock at the slow corner, so behind a balanced
# tree the capture flops miss at 6.000 ns. Each SRAM clock pin that launches read data gets a clock
# buffer of its own next to it, whose input then climbs the tree one level at a time until the read
# paths keep the margin. Buffers in series then take back what runs more than the set skew ahead of
# the latest register, which leaves the top its share of the 0.8 ns across the hierarchy.
# Wired straight to a net higher up, the pin saw a slew of 0.55 ns. The clock pins of the 2P SRAMs'
# write ports stay on their leaves.
proc read_slack {pins} {
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no read path through [llength $pins] SRAM pins"
  }
  return [get_property [lindex $paths 0] slack]
}

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(dfi_clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
    error "no dfi_clk arrival at $pin"
  }
  return $late
}

set latest_register 0.0
foreach pin [all_registers -clock [get_clocks dfi_clk] -edge_triggered -clock_pins] {
  if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    set latest_register [expr {max($latest_register, [late_arrival $pin])}]
  }
}
puts [format "latest register clock arrival %.3f ns" $latest_register]

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set read_pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend read_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $read_pins]} {
    continue
  }
  set clock_pin [$sram findITerm [expr {[$sram findITerm B_CLK] eq "NULL" ? "A_CLK" : "B_CLK"}]]
  set clock_sta_pin [get_pins [$sram getName]/[[$clock_pin getMTerm] getName]]
  set before [read_slack $read_pins]

  set leaf [$clock_pin getNet]
  set name [string map {. _ / _} [$sram getName]]_clock
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x [expr {[[$sram getBBox] yMin] - round(6.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  set input [$buffer findITerm A]
  estimate_parasitics -placement

  set levels 0
  while {[read_slack $read_pins] < $sram_read_margin} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [set above [[$driver getInst] findITerm A]] eq "NULL" || [$above getNet] eq "NULL"} {
      break
    }
    $input disconnect
    $input connect [$above getNet]
    estimate_parasitics -placement
    incr levels
    if {$levels >= $sram_clock_levels} {
      break
    }
  }

  # Past the skew, buffers in series ahead of the SRAM's own one give back the lead in steps of about
  # 0.08 ns, finer than a level of the tree
  set series 0
  while {$latest_register - [late_arrival $clock_sta_pin] > $sram_clock_skew && $series < 4} {
    set step [odb::dbNet_create $block ${name}_$series]
    $step setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_delay_$series]
    $delay setLocation $x [expr {[[$sram getBBox] yMin] - round(6.0 * $dbu)}]
    $delay setPlacementStatus PLACED
    set source [$input getNet]
    $input disconnect
    $input connect $step
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $step
    set input [$delay findITerm A]
    estimate_parasitics -placement
    incr series
  }

  puts [format "SRAM clock %s/%s: read slack %.3f -> %.3f ns, own buffer and %d more on net %s, %d levels above the leaf, %.3f ns ahead of the latest register" \
    [$sram getName] [[$clock_pin getMTerm] getName] $before [read_slack $read_pins] $series [[$input getNet] getName] $levels \
    [expr {$latest_register - [late_arrival $clock_sta_pin]}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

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
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded > $reports/cts_hold_$corner.rpt
}
report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_tns -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
set misses [report_corner_slacks $reports/cts_summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v

if {[llength $misses]} {
  error "timing misses behind the tree: [join $misses {, }]"
}
