# Flat timing of turriff_rhe with the four channel partitions linked in, one corner and one mode a session

set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set channels {u_channel0 u_channel1 u_channel2 u_channel3}

foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST} {
  if {![file exists $env($name)]} {
    error "flat timing: no netlist $env($name)"
  }
}

# Libraries of the corner
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow {
    set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_suffix fast_1p32V_m55C
  }
  default {
    error "flat timing: unknown corner $corner"
  }
}
read_liberty $cell_lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
}

# Netlists
read_verilog $env(FLAT_PARTITION_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design turriff_rhe

# Parasitics
# A level without SPEF gets the placement estimate, which the make rule writes beside the netlist.
# Without either, the level is timed on pin loads alone, and the report says so.
proc parasitics_source {spef} {
  if {$spef eq "" || ![file exists $spef]} {
    return "none, pin loads only"
  }
  expr {[string match *.estimated.spef $spef] ? "estimated from the placement ($spef)" : "extracted ($spef)"}
}
# A name with CORNER in it stands for one file a corner.
set top_spef [string map [list CORNER $corner] $env(FLAT_TOP_SPEF)]
set partition_spef [string map [list CORNER $corner] $env(FLAT_PARTITION_SPEF)]
set parasitics [list "top [parasitics_source $top_spef]" "partition [parasitics_source $partition_spef]"]
if {$top_spef ne "" && [file exists $top_spef]} {
  read_spef $top_spef
}
if {$partition_spef ne "" && [file exists $partition_spef]} {
  foreach channel $channels {
    read_spef -path $channel $partition_spef
  }
}

# Constraints of the mode
# FLAT_PERIOD_SCALE shortens every clock to try the check itself; sign-off runs leave it at 1.
set scale [expr {[info exists env(FLAT_PERIOD_SCALE)] && $env(FLAT_PERIOD_SCALE) ne "" ? $env(FLAT_PERIOD_SCALE) : 1.0}]
read_sdc $env(GRADE_SDC)
set sdc_file constraints/turriff_rhe.$mode.sdc
if {![file exists $sdc_file]} {
  error "flat timing: no constraints $sdc_file"
}
set sdc [open $sdc_file]
set text [read $sdc]
close $sdc
if {$scale != 1.0} {
  set scaled {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*create_clock .*-period )([0-9.]+|\$\w+)(.*)$} $line -> head period tail]} {
      set line "$head[expr {[subst -nocommands $period] * $scale}]$tail"
    }
    lappend scaled $line
  }
  set text [join $scaled \n]
}
set scaled_sdc [file rootname $env(FLAT_REPORT)].sdc
set sdc [open $scaled_sdc w]
puts $sdc $text
close $sdc

# Clocks are ideal until both levels have their trees.
set stages $env(FLAT_STAGES)
set propagated [expr {[lsearch -regexp $stages {^(top|partition)=(place|scan_stitch|detail_place|global_place)$}] < 0}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $scaled_sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Path classes across the hierarchy
set boundary_in {}
set boundary_out {}
foreach channel $channels {
  foreach pin [get_pins $channel/*] {
    if {[string match */dfi_clk [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_in $pin
    } else {
      lappend boundary_out $pin
    }
  }
}
set lockups [get_cells -quiet scan_lockup_*]

set report [open $env(FLAT_REPORT) w]
set failures 0

proc worst {label delay args} {
  global report failures corner
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts $report [format "%-44s %-5s %10s" $label $delay "no paths"]
    return
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  # Setup is judged at the slow corner, hold at both.
  set judged [expr {$delay eq "min" || $corner eq "slow"}]
  set verdict [expr {!$judged ? "info" : $slack < 0 ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-44s %-5s %10.3f  %-4s %s -> %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
    $verdict [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}

puts $report "flat timing of turriff_rhe, mode $mode, corner $corner"
puts $report "stages: $stages"
puts $report "parasitics: [join $parasitics {; }]"
puts $report "clocks: [expr {$propagated ? {propagated} : {ideal, no clock tree at one level or both}}]"
if {$scale != 1.0} {
  puts $report "clock periods scaled by $scale"
}
puts $report ""

# Worst slack per clock and per path group
foreach delay {max min} {
  foreach clock [all_clocks] {
    worst "clock [get_name $clock]" $delay -to $clock
  }
  foreach group [sta::path_group_names] {
    worst "group $group" $delay -path_group [list $group]
  }
}

# Across the hierarchy
foreach delay {max min} {
  worst "top registers to partition" $delay -from [all_registers] -through $boundary_in
  worst "top ports to partition" $delay -from [all_inputs] -through $boundary_in
  worst "partition to top registers" $delay -through $boundary_out -to [all_registers]
  worst "partition to top ports" $delay -through $boundary_out -to [all_outputs]
  if {$mode eq "shift"} {
    worst "chain hops through lockup latches (to)" $delay -to $lockups
    worst "chain hops through lockup latches (from)" $delay -from $lockups
  }
}

puts $report ""
puts $report "flat timing: [expr {$failures ? "FAIL, $failures negative" : "PASS"}]"
close $report

set report [open $env(FLAT_REPORT)]
puts [read $report]
close $report
if {$failures} {
  exit 1
}
