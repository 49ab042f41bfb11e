# rhe_channel scan chains, stitched by location after the first global placement

source [file dirname [info script]]/settings.tcl

open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains
# The flops are cut into vertical strips of equal count, west to east, one chain each. A chain
# enters at the top of its strip, runs down its west half and back up its east half, so both
# of its ends lie near the north edge. Inside a half, flops are taken row band by row band,
# alternating direction.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set count [llength $flops]
set chain_length [expr {int(ceil(double($count) / $scan_chains))}]
if {$chain_length > $scan_chain_limit} {
  error "$count flops need chains of $chain_length, over $scan_chain_limit"
}
set band_height 7.56

proc snake {flops downward} {
  global band_height
  set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(($top - [lindex $flop 2]) / $band_height)}] $flop
  }
  set order {}
  set index 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {$index % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr index
  }
  if {!$downward} {
    set order [lreverse $order]
  }
  return $order
}

set by_x [lsort -real -index 1 $flops]
set chain_lengths {}
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lsort -real -index 1 [lrange $by_x [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # The RTL ties scan_out low: the tie cell goes, and a buffer from the last flop drives the port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $port_net
  lassign [$scan_out getFirstPinLocation] found x y
  $driver setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [[$driver getMaster] getHeight])}]
  $driver setPlacementStatus PLACED
  lappend chain_lengths [llength $order]
}
global_connect

file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d flops" $chain $chain $chain [lindex $chain_lengths $chain]]
}
close $report

check_stage
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog $build_dir/scan_stitch.v
