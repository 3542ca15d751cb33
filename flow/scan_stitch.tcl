source flow/common.tcl
load_design $results/3_1_place.odb $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || [llength [get_ports scan_out*]] != $chain_count} {
  stage_fail "scan ports do not pair up"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Block pins that a net reaches directly or through the buffers and
# inverters that placement put on it.
proc block_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $iterm
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[block_loads [$output getNet]]
      }
    }
  }
  return $found
}

# Ports that a net reaches directly or through buffers and inverters.
proc port_loads {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[port_loads [$output getNet]]
      }
    }
  }
  return $found
}

# CHAIN HEADS
# A scan input that enters a hardened block comes back out of the block's
# scan output of the same bit. Where that output already drives the level's
# scan output, the chain is complete inside the block. Otherwise the chain's
# part at this level starts there, or at the scan input if it meets no block.
set heads {}
set open_chains {}
set through_blocks 0
set complete_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_in\[$chain\]"
  set head [port_net $block $port]
  set box [[$block findBTerm $port] getBBox]
  set head_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set head_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set complete 0
  foreach iterm [block_loads $head] {
    set inst [$iterm getInst]
    set block_out [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
    set out_iterm [$inst findITerm $block_out]
    if {$out_iterm eq "NULL"} {
      stage_fail "[$inst getName] has no $block_out to continue chain $chain"
    }
    set head [$out_iterm getNet]
    if {$head ne "NULL" && [lsearch -exact [port_loads $head] "scan_out\[$chain\]"] >= 0} {
      set complete 1
      puts "Chain $chain runs through [$inst getName] to scan_out\[$chain\]"
      break
    }
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "[$inst getName]_$block_out"]
      $out_iterm connect $head
    }
    lassign [$out_iterm getAvgXY] found head_x head_y
    set head_x [expr {$head_x / double($dbu)}]
    set head_y [expr {$head_y / double($dbu)}]
    incr through_blocks
    puts "Chain $chain runs through [$inst getName] and continues from its $block_out"
  }
  lappend heads [list $head $head_x $head_y]
  if {$complete} {
    incr complete_chains
  } else {
    lappend open_chains $chain
  }
}
set open_count [llength $open_chains]
if {$open_count == 0} {
  stage_fail "no scan chain is left for this level's flops"
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set per_chain [expr {([llength $flops] + $open_count - 1) / $open_count}]

# CHAIN ORDER
set chains [dict create]
if {$through_blocks == 0 && $complete_chains == 0} {
  # The flops are split at their median x into one chain per scan port. Each
  # chain runs up and down 5 um strips, starting from the split line, where
  # the scan ports are, and moving outward.
  set flops [lsort -real -index 1 $flops]
  set strip 5.0
  foreach chain $open_chains {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {$chain % 2 == 0} {
      set edge [lindex $members end 1]
    } else {
      set edge [lindex $members 0 1]
    }
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set column [expr {int(abs($x - $edge) / $strip)}]
      set height [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $column $height]
    }
    dict set chains $chain [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  }
} else {
  # The flops are cut by their angle about the die centre into equal
  # sectors, one for each open chain, taken in the order of the heads'
  # angles. Inside its sector a chain steps from its head to the nearest
  # flop not yet taken.
  set centre_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  set centre_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
  set angled {}
  foreach chain $open_chains {
    lassign [lindex $heads $chain] head x y
    lappend angled [list $chain [expr {atan2($y - $centre_y, $x - $centre_x)}]]
  }
  set angled [lsort -real -index 1 $angled]
  set start [expr {([lindex $angled end 1] - 2 * acos(-1) + [lindex $angled 0 1]) / 2}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
    if {$angle < $start} {
      set angle [expr {$angle + 2 * acos(-1)}]
    }
    lappend keyed [list {*}$flop $angle]
  }
  set keyed [lsort -real -index 3 $keyed]

  set sectors [dict create]
  set sector 0
  foreach entry $angled {
    set chain [lindex $entry 0]
    dict set sectors $chain [lrange $keyed [expr {$sector * $per_chain}] [expr {($sector + 1) * $per_chain - 1}]]
    incr sector
  }

  foreach chain $open_chains {
    lassign [lindex $heads $chain] head x y
    set left [dict get $sectors $chain]
    set ordered {}
    while {[llength $left] > 0} {
      set best 0
      set best_distance Inf
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend ordered $flop
      lassign $flop inst x y
      set left [lreplace $left $best $best]
    }
    dict set chains $chain $ordered
  }
}

# STITCHING
# SDFHx1 has only QN, so every stage inverts. Each chain's last flop drives
# its scan output through a buffer beside it, so the port's load stays off
# the flop's functional net. The tie cell that held the output low is
# removed.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain members} $chains {
  set previous [lindex $heads $chain 0]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set port "scan_out\[$chain\]"
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  lassign [[lindex $members end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create $block "scan_out${chain}_port"]
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "Chain $chain: [llength $members] flops"
}

save_checkpoint 3_2_stitch
