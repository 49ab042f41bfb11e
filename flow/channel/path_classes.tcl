# rhe_channel worst setup paths by class on the database of one stage, timed as that stage times it

source [file dirname [info script]]/settings.tcl

set stage [expr {[info exists env(CLASSES_STAGE)] ? $env(CLASSES_STAGE) : "place"}]
open_stage $stage
if {$stage eq "place"} {
  estimate_parasitics -placement
}
# Sign-off times the slow corner on the SPEF of its maximum RC, which CLASSES_SPEF can name
if {[info exists env(CLASSES_SPEF)] && $env(CLASSES_SPEF) ne ""} {
  read_spef $env(CLASSES_SPEF)
}
set block [ord::get_db_block]

# Start and end sets
set sram_1p {}
set sram_2p {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend sram_1p [$inst getName] }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend sram_2p [$inst getName] }
  }
}
set loop_registers {}
set tag_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(u_act_arbiter|g_bank\[[0-9]+\]\.u_bank)\.} $name]} {
    lappend loop_registers $cell
  } elseif {[string match u_rd_tag.* $name]} {
    lappend tag_registers $cell
  }
}
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid[*] dfi_init_complete}]
set dfi_outputs {}
set north_outputs {}
foreach port [all_outputs] {
  if {[string match dfi_* [get_full_name $port]]} {
    lappend dfi_outputs $port
  } else {
    lappend north_outputs $port
  }
}
set north_inputs {}
foreach port [all_inputs] {
  if {![string match dfi_* [get_full_name $port]]} {
    lappend north_inputs $port
  }
}

# Classes, each a list of path queries
set classes [list \
  "SRAM read, 1P" [list [list -from [get_cells $sram_1p]]] \
  "SRAM read, 2P" [list [list -from [get_cells $sram_2p]]] \
  "activate loop" [list [list -from $loop_registers -to $loop_registers]] \
  "read-tag logic" [list [list -from $tag_registers] [list -to $tag_registers]] \
  "DFI inputs" [list [list -from $dfi_inputs]] \
  "DFI outputs" [list [list -to $dfi_outputs]] \
  "north inputs" [list [list -from $north_inputs]] \
  "north outputs" [list [list -to $north_outputs]] \
]

proc path_ends {arguments count {slack_max ""}} {
  set limit [expr {$slack_max eq "" ? {} : [list -slack_max $slack_max]}]
  find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$limit {*}$arguments
}

proc slack_of {path_end} {
  sta::time_sta_ui [$path_end slack]
}

# One line of a path: start, end, logic depth and the three slowest cells
proc describe {path_end} {
  set from [get_full_name [[$path_end startpoint] pin]]
  set to [get_full_name [[$path_end endpoint] pin]]
  with_output_to_variable text {report_checks -path_delay max -from [[$path_end startpoint] pin] \
    -to [[$path_end endpoint] pin] -format full -digits 3}
  set stages {}
  foreach line [split $text \n] {
    if {[string match *data\ arrival\ time* $line]} {
      break
    }
    # The endpoint's own pin adds only its wire.
    if {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [\^v] ((\S+)/\S+) \((\S+)\)$} $line -> delay pin inst ref] && $pin ne $to} {
      lappend stages [list $delay $inst $ref]
    }
  }
  set cells [lsort -unique [lmap stage $stages {lindex $stage 1}]]
  set timed {}
  foreach stage $stages {
    if {[lindex $stage 0] > 0.0} {
      lappend timed $stage
    }
  }
  set slowest [lrange [lsort -real -decreasing -index 0 $timed] 0 2]
  set main [join [lmap stage $slowest {format "%s %.2f" [lindex $stage 2] [lindex $stage 0]}] ", "]
  format "%s -> %s, depth %d, arrival %.3f ns, slowest: %s" $from $to [llength $cells] \
    [sta::time_sta_ui [$path_end data_arrival_time]] $main
}

# Every endpoint's worst path, for the count of misses and the last rows
set everything [path_ends {} 1000000]
if {![llength $everything]} {
  error "path classes: no timed path in $build_dir/$stage.odb"
}
set missed [dict create]
foreach path_end $everything {
  if {[slack_of $path_end] < 0} {
    dict set missed [get_full_name [[$path_end endpoint] pin]] 1
  }
}

set report [open $env(CLASSES_REPORT) w]
puts $report "rhe_channel $stage database [file normalize $build_dir/$stage.odb]"
puts $report "grade [file tail $grade_file]: dfi_clk period $dfi_period ns, setup uncertainty $dfi_setup_uncertainty ns"
puts $report "[expr {[info exists env(CLASSES_SPEF)] && $env(CLASSES_SPEF) ne "" ? "parasitics of $env(CLASSES_SPEF), " : ""}]slow corner, [dict get {place {ideal clocks, placement parasitics estimate} cts {propagated clocks, placement parasitics estimate} route {propagated clocks, extracted parasitics} final {propagated clocks, extracted parasitics}} $stage], derates and case analysis of the functional constraints"
puts $report "endpoints timed [llength $everything], with negative slack [dict size $missed]"
puts $report ""
puts $report [format "%-16s %9s %9s  %s" class "slack_ns" "missed" "worst path"]
set empty {}

foreach {name queries} $classes {
  set worst ""
  set ends [dict create]
  foreach arguments $queries {
    set found [path_ends $arguments 1]
    foreach path_end $found {
      if {$worst eq "" || [slack_of $path_end] < [slack_of $worst]} {
        set worst $path_end
      }
    }
    foreach path_end [path_ends $arguments 1000000 0.0] {
      if {[slack_of $path_end] < 0} {
        dict set ends [get_full_name [[$path_end endpoint] pin]] 1
      }
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-16s %9s %9s  %s" $name - 0 "no path"]
    lappend empty $name
  } else {
    puts $report [format "%-16s %9.3f %9d  %s" $name [slack_of $worst] [dict size $ends] [describe $worst]]
  }
}

# Others: endpoints whose worst path no class above names, recovery checks apart
proc names {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}
set start_names [names [concat [get_cells [concat $sram_1p $sram_2p]] $dfi_inputs $north_inputs]]
set end_names [names [concat $dfi_outputs $north_outputs]]
set loop_names [names $loop_registers]
set tag_names [names $tag_registers]

proc owner {pin} {
  set name [get_full_name $pin]
  expr {[get_property $pin is_port] ? $name : [get_full_name [get_cells -of_objects $pin]]}
}

proc named {path_end} {
  global start_names end_names loop_names tag_names
  set start [owner [[$path_end startpoint] pin]]
  set end [owner [[$path_end endpoint] pin]]
  expr {[dict exists $start_names $start] || [dict exists $end_names $end]
    || [dict exists $tag_names $start] || [dict exists $tag_names $end]
    || ([dict exists $loop_names $start] && [dict exists $loop_names $end])}
}

foreach {name recovery} {"reset recovery" 1 "other paths" 0} {
  set worst ""
  set count 0
  foreach path_end $everything {
    set endpoint [get_full_name [[$path_end endpoint] pin]]
    if {[string match */RESET_B $endpoint] != $recovery || [named $path_end]} {
      continue
    }
    if {$worst eq ""} {
      set worst $path_end
    }
    if {[slack_of $path_end] < 0} {
      incr count
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-16s %9s %9s  %s" $name - 0 "no path"]
  } else {
    puts $report [format "%-16s %9.3f %9d  %s" $name [slack_of $worst] $count [describe $worst]]
  }
}
close $report

# A class that finds no path has lost its start or end set, so its row says nothing.
if {[llength $empty]} {
  error "path classes: no path in [join $empty {, }]"
}
puts "path classes: [dict size $missed] endpoints with negative slack at $dfi_period ns"
