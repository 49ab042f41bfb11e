# rhe_channel SRAM pins on the final layout: worst slack into and out of each SRAM pin group, and the
# SRAM clock pins' arrival against the registers, at one corner a session

source [file dirname [info script]]/settings.tcl

set corner $env(SRAM_TIMING_CORNER)
read_kit $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.$corner.spef
set ::clock_tree_built 1
read_sdc $grade_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $env(SRAM_TIMING_REPORT) w]
puts $report "grade [file tail $grade_file], corner $corner, [expr {$side eq "max" ? "setup" : "hold"}] slack (ns) of the worst path through each pin group"
puts $report [format "%-34s %-10s %6s %9s  %s" sram group pins slack_ns "clock pin arrival (ns)"]

proc group_of {pin} {
  switch -regexp -- $pin {
    {_DOUT} { return "read data" }
    {_ADDR} { return "address" }
    {_DIN|_BM} { return "write data" }
    {_REN|_WEN|_MEN} { return "enable" }
    default { return "" }
  }
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(dfi_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return "$early/$late"
  }
  return "none"
}

set faults 0
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
  set groups [dict create]
  set clocks {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend clocks "$name [clock_arrival [get_pins [$sram getName]/$name]]"
      continue
    }
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *BIST* $name]} {
      continue
    }
    set group [group_of $name]
    if {$group ne ""} {
      dict lappend groups $group [get_pins [$sram getName]/$name]
    }
  }
  dict for {group pins} $groups {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      set slack untimed
      incr faults
    } else {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
      if {$slack < 0} {
        incr faults
      }
    }
    puts $report [format "%-34s %-10s %6d %9s  %s" [$sram getName] $group [llength $pins] $slack [join $clocks ", "]]
  }
}
close $report
if {$faults} {
  error "$faults SRAM pin groups miss or are untimed"
}
