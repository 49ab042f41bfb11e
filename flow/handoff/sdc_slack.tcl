# Worst slack at every endpoint of one level, timed on one delivered constraint file alone, with the
# level's netlist and the Liberty and SPEF of the file's corner

set level $env(HANDOFF_LEVEL)
set corner $env(HANDOFF_CORNER)
set sdc $env(HANDOFF_SDC_FILE)
source flow/handoff/corner_kit.tcl

# The file must stand alone, so one that still sources a file or asks for a clock arrival is refused
# before it is read.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^[ \t]*(source|package)[ \t].*$|^[^#]*(at_mean_arrival|mean_clock_arrival|/opt/signoff).*$} $text line]} {
  error "$sdc needs more than a timer: $line"
}

# Design
foreach lib $libs {
  read_liberty $lib
}
read_verilog $env(HANDOFF_NETLIST)
link_design $level
read_spef $env(HANDOFF_SPEF)
read_sdc $sdc
if {[namespace exists ::clock_arrival] || [llength [info commands *mean*arrival]]} {
  error "$sdc brought in the procedures of the sign-off installation"
}
report_parasitic_annotation

# Endpoints
set table [open $env(HANDOFF_SLACK_TABLE) w]
puts $table "side\tcheck\tslack_ns\tendpoint\tstartpoint"
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [format %.6f [sta::time_sta_ui [$end slack]]]
    set start [get_full_name [get_property $end startpoint]]
    puts $table [join [list $side [$end check_role] $slack [get_full_name [$end pin]] $start] \t]
  }
}
puts $table end
close $table
puts "endpoints: $level [file tail $sdc] at the $corner corner"
