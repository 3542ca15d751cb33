if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) rop_slice
}
set ::env(RESULTS) build/$::env(DESIGN)
source flow/common.tcl

set database $::env(CHECK_DB)
set limits signoff/$design.limits.toml

# RULES
set utilization_target 54.0
set utilization_tolerance 1.5
set halo_x 1.08
set halo_y 0.54
set channel_range {8.0 12.0}
set top_street_min 5.3
set row_street_min 8.0
set pin_edge bottom
set pin_layer M5
set clock_pin clk
set clock_tolerance 0.5
set chain_limit 2000
set chain_spread 0.02

set htree_layers {M6 M7}
set htree_net_count 18
# The nets from the clk port to the root and from each arm gate to its
# driver are shorter than twice this reach, so they pass on any layer.
set pin_access 1.5

# RULES BY LEVEL
# The outline, utilization, SRAM and pin rules are the slice's only. The
# outline rule keeps the slice's pins on track when the top mirrors it, 54%
# is the slice's utilization, the SRAM rules describe the slice's eight
# banks, and the top's ports use all four edges.
set level_rules [dict create \
  rop_slice {outline utilization sram_orientation sram_group keepouts pin_sides routing_layers scan_chains scan_enable} \
  rop_top {keepouts routing_layers htree_layers scan_chains scan_enable}]
set rules [dict get $level_rules $design]

set passed 0
set failed 0

# Runs one rule of the level. A rule returns the faults it found; an error
# inside it is a fault too, so a rule that can't run fails.
proc rule {name body} {
  global passed failed rules
  if {$name ni $rules} {
    return
  }
  if {[catch {uplevel 1 $body} faults] == 1} {
    set faults [list "could not run: $faults"]
  }
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  ... [expr {[llength $faults] - 10}] more"
    }
    incr failed
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# A routed wire's shapes, each as {bottom top xMin yMin xMax yMax}. A
# segment gives its one layer twice.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layer [[$shape getTechLayer] getName]
        set layers [list $layer $layer]
      }
      lappend shapes [list {*}$layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  $paths -delete
  $path -delete
  $item -delete
  return $shapes
}

proc limits_value {file table key} {
  set section ""
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} {
      set section $name
    } elseif {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> value]} {
      return $value
    }
  }
  error "$file has no $key under \[$table\]"
}

if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
# The top mirrors the slice, so each side must be an odd multiple of half
# the M4 and M5 pitch to keep the pins on track.
rule outline {
  set faults {}
  foreach side [list [$die dx] [$die dy]] {
    set half_pitches [expr {round([microns $side] / 0.024)}]
    if {abs([microns $side] - $half_pitches * 0.024) > 0.0005 || $half_pitches % 2 == 0} {
      lappend faults "side [microns $side] um is not an odd multiple of 0.024 um"
    }
  }
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend faults "die does not start at the origin"
  }
  set faults
}

# UTILIZATION
rule utilization {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  puts [format "  utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core)" $percent $area $core_area]
  if {abs($percent - $utilization_target) > $utilization_tolerance} {
    list [format "%.1f%% is not within %.1f of %.1f%%" $percent $utilization_tolerance $utilization_target]
  }
}

# SRAM PLACEMENT
# Banks stand upright in mirrored pairs: each bank's pin edge faces the pin
# edge of its partner across one shared channel width, never the die edge.
proc pin_side {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set bank [$inst getBBox]
      return [expr {$middle - [$bank xMin] < [$bank xMax] - $middle ? "west" : "east"}]
    }
  }
  error "[$inst getName] has no signal pin"
}

rule sram_orientation {
  set faults {}
  if {[llength $macros] != 8} {
    lappend faults "[llength $macros] macros, expected 8"
  }
  set widths {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "[$inst getName] is [$inst getOrient], not upright"
      continue
    }
    set box [$inst getBBox]
    set side [pin_side $inst]
    set partner ""
    set gap ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [pin_side $other] eq "east"} {
        set distance [microns [expr {[$box xMin] - [$other_box xMax]}]]
      } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax] && [pin_side $other] eq "west"} {
        set distance [microns [expr {[$other_box xMin] - [$box xMax]}]]
      } else {
        continue
      }
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend faults "[$inst getName] has its pins ($side) toward the die edge"
      continue
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && $other ne $partner && [$other_box yMin] == [$box yMin]
          && [$other_box xMin] < max([$box xMax], [[$partner getBBox] xMax])
          && [$other_box xMax] > min([$box xMin], [[$partner getBBox] xMin])} {
        lappend faults "[$other getName] stands between [$inst getName] and its partner"
      }
    }
    lappend widths $gap
  }
  if {[llength $widths] > 0} {
    set narrow [tcl::mathfunc::min {*}$widths]
    set wide [tcl::mathfunc::max {*}$widths]
    puts [format "  channels %.2f to %.2f um" $narrow $wide]
    if {$wide - $narrow > 0.1} {
      lappend faults "channels differ in width"
    }
    if {$narrow < [lindex $channel_range 0] || $wide > [lindex $channel_range 1]} {
      lappend faults "channel width outside $channel_range um"
    }
  }
  set faults
}

# The bank group stands against the west edge, with streets of rows above it
# and between its two rows for the channels' nets to leave by.
rule sram_group {
  set faults {}
  set left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  if {[microns [expr {$left - [$core xMin]}]] > 0.1} {
    lappend faults "banks are [microns [expr {$left - [$core xMin]}]] um off the west core edge"
  }
  set rows [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
  if {[llength $rows] != 2} {
    lappend faults "banks stand in [llength $rows] rows, not 2"
    return $faults
  }
  set lower_top [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] == [lindex $rows 0] ? [[$inst getBBox] yMax] : 0}}]]
  set upper_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
  set streets [list \
    top [microns [expr {[$core yMax] - $upper_top}]] $top_street_min \
    middle [microns [expr {[lindex $rows 1] - $lower_top}]] $row_street_min]
  foreach {name width minimum} $streets {
    puts [format "  %s street %.2f um" $name $width]
    if {$width < $minimum} {
      lappend faults "the $name street is $width um, under $minimum"
    }
  }
  set faults
}

# KEEP-OUTS
rule keepouts {
  set faults {}
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    set y0 [expr {[$box yMin] - $dy}]
    set y1 [expr {[$box yMax] + $dy}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        lappend faults "[$cell getName] lies within the keep-out of [$inst getName]"
      }
    }
  }
  set faults
}

# PINS
rule pin_sides {
  set faults {}
  set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
      lappend faults "[$bterm getName] is not on the $pin_edge edge"
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] != $pin_level} {
          lappend faults "[$bterm getName] is on [[$shape getTechLayer] getName], not $pin_layer"
        }
      }
    }
  }
  set clock [[$block findBTerm $clock_pin] getBBox]
  set offset [microns [expr {([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  if {abs($offset) > $clock_tolerance} {
    lappend faults "$clock_pin is $offset um from mid-edge"
  }
  set faults
}

# ROUTING LAYERS
# The flow's layer settings must match the limits, and nothing in the
# database may lie above them.
rule routing_layers {
  set faults {}
  set top_layer [limits_value $limits routing top_layer]
  set supply_layer [limits_value $limits routing top_supply_layer]
  set flow_layer [dict get $top_routing_layer $design]
  if {$flow_layer ne $top_layer} {
    lappend faults "the flow routes up to $flow_layer, the limits say $top_layer"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  set supply_pin_layers {}
  foreach net [$block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $limit} {
          lappend faults "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach layer [lsort -unique [lmap shape [wire_shapes $wire] {lindex $shape 1}]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
          lappend faults "[$net getName] is routed on $layer"
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
            lappend faults "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
          }
          if {[$net getSigType] in {POWER GROUND}} {
            lappend supply_pin_layers [[$shape getTechLayer] getName]
          }
        }
      }
    }
  }

  # The top's grid meets the slice's supply pins on the slice's supply layer
  # alone. The top's straps on M6 to M9 all run to the die edge and end in
  # pins there, so this holds for the slice only.
  if {$design eq "rop_slice" && [lsort -unique $supply_pin_layers] ne [list $supply_layer]} {
    lappend faults "supply pins on [lsort -unique $supply_pin_layers], expected $supply_layer only"
  }
  set faults
}

# H-TREE LAYERS
# The H-tree's own nets, from the clk port to the input of each tap, route
# on M6 and M7. Wire and vias on other layers pass as pin access only
# within pin_access of one of the net's own pins.
rule htree_layers {
  set faults {}
  set nets {}
  foreach inst $cells {
    if {[regexp {^clkbuf_htree_(root|centre|spine_gate_match|.*_drive|.*_middle|.*_tap)$} [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/A is not connected"
      } else {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $nets] != $htree_net_count} {
    lappend faults "[dict size $nets] H-tree nets, expected $htree_net_count"
  }

  set reach [ord::microns_to_dbu $pin_access]
  set lengths [dict create]
  set stubs 0
  foreach name [lsort -dictionary [dict keys $nets]] {
    set net [dict get $nets $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend faults "$name has no wire"
      continue
    }

    # Pin boxes grown by the reach
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
      }
    }
    set near [lmap box $boxes {list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]}]

    # Length beyond the reach
    set away [dict create]
    set vias 0
    foreach shape [wire_shapes $wire] {
      lassign $shape bottom top x0 y0 x1 y1
      set box [lrange $shape 2 5]
      if {$bottom eq $top} {
        dict incr lengths $bottom [expr {max($x1 - $x0, $y1 - $y0)}]
      }
      if {$bottom in $htree_layers && $top in $htree_layers} {
        continue
      }
      lassign [expr {$x1 - $x0 >= $y1 - $y0 ? {0 2 1 3} : {1 3 0 2}}] start end side_low side_high
      set low [lindex $box $start]
      set high [lindex $box $end]
      set middle [expr {([lindex $box $side_low] + [lindex $box $side_high]) / 2}]
      set spans {}
      foreach reach_box $near {
        set from [expr {max($low, [lindex $reach_box $start])}]
        set to [expr {min($high, [lindex $reach_box $end])}]
        if {[lindex $reach_box $side_low] <= $middle && $middle <= [lindex $reach_box $side_high] && $from < $to} {
          lappend spans [list $from $to]
        }
      }
      set reached $low
      set beyond 0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        incr beyond [expr {max(0, $from - $reached)}]
        set reached [expr {max($reached, $to)}]
      }
      incr beyond [expr {max(0, $high - $reached)}]

      if {$bottom ne $top} {
        if {$beyond > 0} {
          incr vias
        }
      } elseif {$beyond > 0} {
        dict incr away $bottom $beyond
      } else {
        incr stubs [expr {$high - $low}]
      }
    }
    if {[dict size $away] > 0 || $vias > 0} {
      set parts [lmap layer [lsort -dictionary [dict keys $away]] {format "%.2f um on %s" [microns [dict get $away $layer]] $layer}]
      if {$vias > 0} {
        lappend parts "$vias vias"
      }
      lappend faults "$name has [join $parts {, }] off [join $htree_layers { and }] beyond $pin_access um of its pins"
    }
  }
  set totals [lmap layer [lsort -dictionary [dict keys $lengths]] {format "%s %.1f" $layer [microns [dict get $lengths $layer]]}]
  puts "  [dict size $nets] nets, um by layer: [join $totals {, }]"
  puts [format "  wire off %s within %.1f um of pins: %.2f um" [join $htree_layers { and }] $pin_access [microns $stubs]]
  set faults
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and inverters to
# the SI of the next flop, and must end on its own scan output.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Timing repair may size a stitched scan flop up to a twin with the same pins.
proc is_scan_flop {master} {
  global scan_flop_cell scan_flop_sizes
  foreach pattern [concat [list $scan_flop_cell] $scan_flop_sizes] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc scan_loads {net {seen {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # SRAM pins end a search, only a hardened block's scan input goes on
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block $iterm]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst] && $inst ni $seen} {
      lappend seen $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $seen]
        }
      }
    }
  }
  return $found
}

rule scan_chains {
  set faults {}
  set flops {}
  foreach inst $cells {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
      lappend inputs [$bterm getName]
    }
  }
  set inputs [lsort -dictionary $inputs]
  if {[llength $inputs] == 0} {
    lappend faults "no scan inputs"
  }
  set lengths {}
  set own_lengths {}
  foreach input $inputs {
    set output [string map {scan_in scan_out} $input]
    set net [[$block findBTerm $input] getNet]
    set length 0
    set ended 0
    set blocks 0
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      set next [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      set block_pins [lsearch -all -inline -index 0 $loads block]

      # A hardened block's chain continues from its scan output of the same bit.
      if {[llength $next] == 0 && [llength $block_pins] == 1} {
        set pin [lindex $block_pins 0 1]
        set block_output [[$pin getInst] findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
        if {$block_output eq "NULL" || [$block_output getNet] eq "NULL"} {
          lappend faults "$input ends inside [[$pin getInst] getName]"
          break
        }
        incr blocks
        set net [$block_output getNet]
        continue
      }
      if {[llength $next] == 0} {
        if {[lsearch -exact -index 1 $ports $output] >= 0} {
          set ended 1
        }
        break
      }
      if {[llength $next] > 1} {
        lappend faults "$input splits after $length flops"
        break
      }
      set flop [lindex $next 0 1]
      if {![dict exists $flops [$flop getName]]} {
        lappend faults "$input reaches [$flop getName], which is no scan flop"
        break
      }
      if {[dict get $flops [$flop getName]]} {
        lappend faults "$input reaches [$flop getName] a second time"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
      lappend faults "$input does not reach $output (after $length flops)"
    }
    if {$length > $chain_limit} {
      lappend faults "$input holds $length flops, over $chain_limit"
    }
    lappend lengths $length
    if {$blocks == 0} {
      lappend own_lengths $length
    }
  }
  puts "  chains $lengths"
  set missing [llength [lsearch -all [dict values $flops] 0]]
  if {$missing > 0} {
    lappend faults "$missing flops are in no chain"
  }

  # Chains through a block count the block's flops apart, so only the
  # level's own chains are held to one length.
  if {[llength $own_lengths] > 1} {
    set longest [tcl::mathfunc::max {*}$own_lengths]
    set shortest [tcl::mathfunc::min {*}$own_lengths]
    if {$longest - $shortest > $chain_spread * $longest} {
      lappend faults "chain lengths differ: $own_lengths"
    }
  }
  set faults
}

# Every flop and clock gate takes its test enable from the scan_en port.
rule scan_enable {
  set faults {}
  set reached {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        dict set reached [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {([is_scan_flop $name] || [string match ICG* $name]) && ![dict exists $reached [$inst getName]]} {
      lappend faults "[$inst getName] takes SE from elsewhere"
    }
  }
  set faults
}

# A rule of the level that never ran is a fault as well.
if {$passed + $failed != [llength $rules]} {
  puts "FAIL rules: [expr {$passed + $failed}] of [llength $rules] rules for $design ran"
  incr failed
}

puts "check_floorplan $database ($design): $passed rules hold, $failed fail"
exit [expr {$failed > 0}]
