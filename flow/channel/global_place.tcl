# rhe_channel global placement, before the scan chains are stitched

source [file dirname [info script]]/settings.tcl

open_stage scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM capture flops
# At 6.000 ns an SRAM's read data has no time for a buffer on its way to the flop that captures it,
# so each capture flop is fixed in the rows right under its data pin before anything else is placed.
# Pins closer than a flop's width push the next flop along the row, or into the row below.
proc capture_flop {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
    return ""
  }
  return [$load getInst]
}

set fixed 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] || [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    list [$row_box yMin] $row
  }]]
  set rows [lrange $rows 0 [expr {$capture_rows - 1}]]
  set next_free [lmap row $rows { [[lindex $row 1] getBBox] xMin }]

  set pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [set flop [capture_flop $iterm]] ne ""} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $flop [$iterm getNet]]
    }
  }
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x flop net
    set width [[$flop getMaster] getWidth]
    set site [[[lindex $rows 0 1] getSite] getWidth]
    set wanted [expr {($x - $width / 2) / $site * $site}]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set place [expr {max($wanted, [lindex $next_free $index])}]
      set origin [[[lindex $rows $index 1] getBBox] xMin]
      set place [expr {$origin + ($place - $origin + $site - 1) / $site * $site}]
      set row_box [[lindex $rows $index 1] getBBox]
      if {$place + $width > [$row_box xMax]} {
        continue
      }
      set cost [expr {abs($place - $wanted) + ($index * 2 * $width)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $place]
      }
    }
    if {$best eq ""} {
      error "no room under [$sram getName] for capture flop [$flop getName]"
    }
    lassign $best cost index place
    set row [lindex $rows $index 1]
    $flop setOrient [$row getOrient]
    $flop setLocation $place [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lset next_free $index [expr {$place + $width}]
    incr fixed
  }
}
puts "SRAM capture flops fixed: $fixed"

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/global_place.odb
