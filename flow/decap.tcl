# Decoupling cells in the free row space, shared by both levels

# Free intervals of each row, in database units, keyed by the row's bottom edge. Soft blockages hold
# no cells back here, hard ones do.
proc free_row_space {} {
  set block [ord::get_db_block]
  set occupied [dict create]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_bottoms [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
  set row_tops [dict create]
  foreach row $rows {
    dict set row_tops [lindex $row 0] [lindex $row 1]
  }

  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    set index [lsearch -sorted -integer -bisect $row_bottoms $y0]
    if {$index < 0} {
      set index 0
    }
    for {} {$index < [llength $row_bottoms]} {incr index} {
      set bottom [lindex $row_bottoms $index]
      if {$bottom >= $y1} {
        break
      }
      if {[dict get $row_tops $bottom] > $y0} {
        dict lappend occupied $bottom [list $x0 $x1]
      }
    }
  }

  set free {}
  foreach row $rows {
    lassign $row bottom top left right site orient
    set intervals [lsort -integer -index 0 [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]]
    set x $left
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x1 <= $left || $x0 >= $right} {
        continue
      }
      if {$x0 > $x} {
        lappend free [list $bottom $x [expr {min($x0, $right)}] $left $site $orient]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend free [list $bottom $x $right $left $site $orient]
    }
  }
  return $free
}

# Fills the free row space that lies within the boxes (all of it with an empty list) with the
# widest decap cells first, and returns the count of each master placed.
proc insert_decap_cells {boxes masters prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set placed [dict create]
  foreach master_name $masters {
    dict set placed $master_name 0
  }
  set widths [lmap master_name $masters { [$db findMaster $master_name] getWidth }]
  set serial [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${prefix}*]]

  foreach gap [free_row_space] {
    lassign $gap bottom x0 x1 left site orient
    set spans {}
    if {[llength $boxes]} {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 <= $bottom && $by1 > $bottom && $bx0 < $x1 && $bx1 > $x0} {
          lappend spans [list [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}]]
        }
      }
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] && [lindex $merged end 1] >= [lindex $span 0]} {
          lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
          lappend merged $span
        }
      }
      set spans $merged
    } else {
      set spans [list [list $x0 $x1]]
    }

    foreach span $spans {
      lassign $span start end
      set start [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
      set end [expr {$left + (($end - $left) / $site) * $site}]
      foreach master_name $masters width $widths {
        set master [$db findMaster $master_name]
        while {$start + $width <= $end} {
          set inst [odb::dbInst_create $block $master ${prefix}$serial]
          incr serial
          $inst setOrient $orient
          $inst setLocation $start $bottom
          $inst setPlacementStatus FIRM
          dict incr placed $master_name
          set start [expr {$start + $width}]
        }
      }
    }
  }
  return $placed
}

proc grown {box margin} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Boxes around the clock tree's cells, the SRAMs and the flops on ports named by the pattern
proc decap_priority_boxes {clock_margin sram_margin port_pattern port_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend boxes [grown [$inst getBBox] [expr {round($sram_margin * $dbu)}]]
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend boxes [grown [$inst getBBox] [expr {round($clock_margin * $dbu)}]]
        break
      }
    }
  }

  # Port cells and the flops one buffer behind them
  foreach bterm [$block getBTerms] {
    if {![string match $port_pattern [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend boxes [grown [$inst getBBox] [expr {round($port_margin * $dbu)}]]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach far [lrange $nets 1 end] {
      foreach iterm [$far getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
          lappend boxes [grown [$inst getBBox] [expr {round($port_margin * $dbu)}]]
        }
      }
    }
  }
  return $boxes
}

# Decap in two passes, near the priority cells first and then in the rest of the rows
proc insert_decap {capacitance_ff margins port_pattern report} {
  global decap_cells
  lassign $margins clock_margin sram_margin port_margin
  set boxes [decap_priority_boxes $clock_margin $sram_margin $port_pattern $port_margin]
  set near [insert_decap_cells $boxes $decap_cells DECAP_]
  set rest [insert_decap_cells {} $decap_cells DECAP_]
  global_connect

  set db [ord::get_db]
  set channel [open $report w]
  puts $channel "pass\tmaster\tcells\tarea_um2\tcapacitance_pf"
  set total_cap 0.0
  set total_area 0.0
  foreach pass {near rest} counts [list $near $rest] {
    dict for {master_name count} $counts {
      set master [$db findMaster $master_name]
      set area [expr {$count * [$master getWidth] * [$master getHeight] / 1.0e6}]
      set cap [expr {$count * [dict get $capacitance_ff $master_name] / 1000.0}]
      set total_area [expr {$total_area + $area}]
      set total_cap [expr {$total_cap + $cap}]
      puts $channel [format "%s\t%s\t%d\t%.1f\t%.2f" $pass $master_name $count $area $cap]
    }
  }
  puts $channel [format "total\t\t\t%.1f\t%.2f" $total_area $total_cap]
  close $channel
  puts [format "decap: %d priority boxes, %.0f um2, %.1f pF" [llength $boxes] $total_area $total_cap]
}

# Takes out the decap cells within the margin of the given instances, to make room for them
proc clear_decap_near {insts margin} {
  set block [ord::get_db_block]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes [lmap inst $insts { grown [$inst getBBox] $margin }]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
