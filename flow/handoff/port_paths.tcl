# Worst setup and hold slack of a sample of turriff_rhe's port paths, timed either on the top's own
# Liberty model or flat, with the four partitions' netlists and parasitics linked in. One corner a session.
# Both sides get the same plain constraints, with a zero input or output delay on each sampled port
# against its own clock in place of the port budgets.

set side $env(HANDOFF_SIDE)
set corner $env(HANDOFF_CORNER)
set views $env(HANDOFF_VIEWS)
set work $env(HANDOFF_CHECK_DIR)
set top_netlist $env(HANDOFF_TOP_NETLIST)
set channels {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir $work

# Libraries of the corner
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib

# Design
if {$side eq "model"} {
  read_liberty $views/turriff_rhe_$corner.lib
  set source [open $top_netlist]
  set ports {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_|rhe_channel)} $line]} {
      break
    }
  }
  close $source
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module handoff_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  turriff_rhe u_top ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  link_design handoff_wrapper
} else {
  foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib
  }
  read_verilog $env(HANDOFF_PARTITION_NETLIST)
  read_verilog $top_netlist
  link_design turriff_rhe
  read_spef [string map [list CORNER $corner] $env(HANDOFF_TOP_SPEF)]
  foreach channel $channels {
    read_spef -path $channel [string map [list CORNER $corner] $env(HANDOFF_PARTITION_SPEF)]
  }
}

# Constraints
# The clocks, uncertainties, derates, hold exceptions of the resets and output load are those of the
# functional constraints. The model's delay arcs carry no derate, while its checks were computed with
# the derates of the session that wrote it, so the model side is derated as the flat side is.
# The dfi_clk period and setup uncertainty are variables of the grade file, which is read first.
read_sdc $env(GRADE_SDC)
set sdc [open $env(HANDOFF_SDC)]
set text [read $sdc]
close $sdc
set clocks [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+|\$\w+) \[get_ports (\S+)\]} $text]
if {![llength $clocks] || ![regexp {set_load ([0-9.]+) \[all_outputs\]} $text -> load]} {
  error "port paths: no clocks or no output load in $env(HANDOFF_SDC)"
}
foreach {match name period port} $clocks {
  create_clock -name $name -period [subst -nocommands $period] [get_ports $port]
}
foreach {match check value name} [regexp -all -inline {set_clock_uncertainty -(setup|hold) ([0-9.]+|\$\w+) \[get_clocks (\S+)\]} $text] {
  set_clock_uncertainty -$check [subst -nocommands $value] [get_clocks $name]
}
foreach {match line} [regexp -all -inline -line {^(set_timing_derate .*)$} $text] {
  eval $line
}
foreach {match name} [regexp -all -inline -line {^set_false_path -hold -from \[get_ports (\S+)\]$} $text] {
  set_false_path -hold -from [get_ports $name]
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*] ch*_dfi_wrdata_mask[*]}]
set_load $load [all_outputs]

proc port_clock {name} {
  switch -glob $name {
    host_* { return host_clk }
    trace_* { return trace_clk }
    ch*_dfi_* - dfi_rst_n { return dfi_clk }
  }
  return ""
}

# Sample: scalar ports, and the lowest and highest bit of each bus
set sample {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set clock [port_clock $name]
  if {$clock eq "" || [string match *_clk $name] || [string match *wrdata_mask* $name]} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend bits $bus $bit
  } else {
    lappend sample $name
  }
}
dict for {bus list} $bits {
  set list [lsort -integer $list]
  lappend sample "$bus\[[lindex $list 0]\]" "$bus\[[lindex $list end]\]"
}

foreach name $sample {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0.0 -clock [port_clock $name] $port
  } else {
    set_output_delay 0.0 -clock [port_clock $name] $port
  }
}

# Worst slack a port and check
set table [open $work/${side}_$corner.tsv w]
puts $table "port\tcheck\tslack_ns\tpath"
foreach name [lsort $sample] {
  set port [get_ports $name]
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set paths [find_timing_paths $through $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {![llength $paths]} {
      puts $table "$name\t$check\tnone\t"
      continue
    }
    set path [lindex $paths 0]
    set slack [format %.4f [sta::time_sta_ui [$path slack]]]
    puts $table "$name\t$check\t$slack\t[get_full_name [[$path startpoint] pin]] -> [get_full_name [[$path endpoint] pin]]"
  }
}
close $table
puts "port paths: [llength $sample] ports, $side side, $corner corner"
