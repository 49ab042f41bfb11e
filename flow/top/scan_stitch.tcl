# turriff_rhe scan chains: the top's flops, stitched by location into scan_in[k] to scan_out[k]

source [file dirname [info script]]/settings.tcl

open_stage global_place
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, clock gates and the functional side of the clock muxes
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc net_of {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni $scan_domains} {
      error "[$inst getName] is clocked from '$domain', outside the scan domains"
    }
    dict set domain_of $inst $domain
    lappend flops $inst
  }
}

# A synchronizer's first stage samples a flop of another domain, or carries a first-stage name of the
# synchronizer wrappers and the crossing FIFOs (the reset synchronizers sample a constant).
proc first_stage {inst} {
  global domain_of
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {*sync.stage\[0\]*} $name] || [string match {*_sync\[0\]*} $name]} {
    return 1
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]}
}

set first_stages [llength [lmap inst $flops { if {[first_stage $inst]} { set inst } else { continue } }]]
puts "scan stitch: $first_stages synchronizer first stages"

# Order by location
# Within each domain the flops are taken in columns 100 um wide, up one column and down the next.
set order {}
foreach domain $scan_domains {
  set keyed {}
  foreach inst $flops {
    if {[dict get $domain_of $inst] ne $domain} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {[$box xMin] / (100 * [$block getDbUnitsPerMicron])}]
    set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    lappend keyed [list $column $y $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

set length [expr {([llength $order] + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
  error "[llength $order] flops need chains of $length, over the limit of $scan_chain_limit"
}

# Chains
set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster $lockup_master]
set report [open $build_dir/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # A chain must not end on a synchronizer's first stage, so the last flop that is none moves to the end.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous ""
  foreach inst $members {
    # A lockup latch, open while the launching clock is low, holds each hop to another domain for half a period.
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      place_near $latch $previous
      place_near $tie $previous
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [net_of $tie L_HI]
      set previous_net [net_of $latch Q]
      puts $report "chain $chain lockup $name [dict get $domain_of $previous] to [dict get $domain_of $inst]"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    puts $report "chain $chain [dict get $domain_of $inst] [$inst getName]"
    set previous $inst
    set previous_net [net_of $inst Q]
  }

  # scan_out leaves its tie cell for the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
        && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous_net
  puts "scan chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}
close $report
global_connect
puts "scan stitch: [llength $order] flops in $scan_chains chains, $lockups lockup latches"

write_db $build_dir/scan_stitch.odb
