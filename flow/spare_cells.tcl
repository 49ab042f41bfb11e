# Spare cell clusters for metal-only ECOs, shared by both levels

# Each cluster is one short run of cells in a row, placed at the centre of its grid cell and legalized
# with the logic. Every signal input is tied low through the cluster's own tie cells, at most
# spare_tie_fanout inputs a tie cell, and cells and tie nets are dont_touch, so that no repair sizes,
# buffers or removes them. The spare tiehi and tielo stand unconnected for the ECO.
proc insert_spare_clusters {region columns rows keepouts} {
  global spare_cluster_cells spare_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  lassign $region x0 y0 x1 y1
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($rows)}]

  set width 0
  foreach {master count} $spare_cluster_cells {
    set width [expr {$width + $count * [[$db findMaster $master] getWidth]}]
  }

  set clusters 0
  set cells {}
  set tie_nets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {round(($x0 + ($column + 0.5) * $step_x) * $dbu)}]
      set centre_y [expr {round(($y0 + ($row + 0.5) * $step_y) * $dbu)}]
      set left [expr {$centre_x - $width / 2}]
      set bottom [expr {$core_y + (($centre_y - $core_y) / $row_height) * $row_height}]
      set blocked 0
      foreach box $keepouts {
        lassign [lmap value $box { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
        if {$left < $kx1 && $left + $width > $kx0 && $bottom < $ky1 && $bottom + $row_height > $ky0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }

      set name [format spare_%02d $clusters]
      incr clusters
      set inputs {}
      set x $left
      foreach {master_name count} $spare_cluster_cells {
        set master [$db findMaster $master_name]
        set kind [string map {sg13g2_ ""} $master_name]
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
          $inst setLocation $x $bottom
          $inst setPlacementStatus PLACED
          set x [expr {$x + [$master getWidth]}]
          lappend cells $inst
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
        }
      }

      # Ties
      set tie_master [$db findMaster sg13g2_tielo]
      for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_[expr {$first / $spare_tie_fanout}]]
        $tie setLocation $x $bottom
        $tie setPlacementStatus PLACED
        set x [expr {$x + [$tie_master getWidth]}]
        lappend cells $tie
        set net [odb::dbNet_create $block ${name}_low_[expr {$first / $spare_tie_fanout}]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend tie_nets $net
      }
    }
  }

  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  global_connect
  puts "spare cells: $clusters clusters, [llength $cells] cells"
  return $clusters
}

# Spare cells by cluster and kind, where the legalizer left them
proc report_spare_cells {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  puts $channel "instance\tmaster\tx_um\ty_um"
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend names [list [$inst getName] $inst]
    }
  }
  foreach pair [lsort -dictionary -index 0 $names] {
    set inst [lindex $pair 1]
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $channel
}
