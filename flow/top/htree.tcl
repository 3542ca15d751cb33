set block [ord::get_db_block]
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]

# SLVT, as the rest of the tree's own cells (clock_tree.tcl).
set htree_buffer BUFx12f_ASAP7_75t_SL
set row_height 0.27

# The arm gates are ICGx1 RVT. On the spine branch, which has its gate at the
# tap, a BUFx2 RVT stands in the gate's place: with a branch driver as load it
# is within 3 ps of the gate at SS and FF.
set gate_match BUFx2_ASAP7_75t_R

# PLACEMENT OF TREE CELLS
# Fixed cells already in the rows (taps, endcaps) and the tree's own cells
# are kept clear of. Other cells are legalized around the tree afterwards.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend free_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# M7 STRAPS
# The H-tree's nets route on M6 and M7. On the route of a57093b the slice 0
# branch's middle buffer stood under an M7 supply strap, so its net ran
# 4.5 um north on M5 before it could climb. Tree cells keep clear of the
# M7 straps' columns, with 0.2 um to spare on each side.
set strap_columns {}
set strap_clearance [ord::microns_to_dbu 0.2]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend strap_columns [list [expr {[$box xMin] - $strap_clearance}] [expr {[$box xMax] + $strap_clearance}]]
      }
    }
  }
}
set strap_columns [lsort -unique $strap_columns]
if {[llength $strap_columns] == 0} {
  stage_fail "no M7 straps found"
}

# Places a cell, centred as near (x, y) in microns as a free site allows,
# and fixes it there.
proc place_tree_cell {inst x y} {
  global fixed_boxes free_rows strap_columns
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set candidates {}
  foreach row $free_rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 orient site
    if {$x < $row_x0 || $x > $row_x1} {
      continue
    }
    lappend candidates [list [expr {abs(($row_y0 + $row_y1) / 2 - $y)}] $row]
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 5] {
    lassign [lindex $candidate 1] row_x0 row_y0 row_x1 row_y1 orient site
    set x0 [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / double($site)) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24 28 -28 32 -32 40 -40} {
      set left [expr {$x0 + $step * $site}]
      set right [expr {$left + $width}]
      if {$left < $row_x0 || $right > $row_x1} {
        continue
      }
      set clear 1
      foreach column $strap_columns {
        lassign $column cx0 cx1
        if {$left < $cx1 && $cx0 < $right} {
          set clear 0
          break
        }
      }
      foreach box $fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 && $bx0 < $right && $row_y0 < $by1 && $by0 < $row_y0 + $height} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient $orient
        $inst setLocation $left $row_y0
        $inst setPlacementStatus FIRM
        lappend fixed_boxes [list $left $row_y0 $right [expr {$row_y0 + $height}]]
        return
      }
    }
  }
  stage_fail "no free site for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Adds a tree buffer driven from a net and returns the new net it drives.
proc tree_buffer {name master input_net x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_htree_$name]
  set net [odb::dbNet_create $block clknet_htree_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_tree_cell $inst $x $y
  return $net
}

# TREE ENDS
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Slices by index, each with its clock pin and the gate that drives it.
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rop_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  stage_fail "expected 4 rop_slice instances, found [llength $slices]"
}
set slice_gates {}
foreach name $slices {
  set pin [[$block findInst $name] findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $root_net} {
    stage_fail "$name/clk is not driven by a clock gate on the clk port's net"
  }
  lappend slice_gates $gate
}

# The spine gate shares the slice gates' enable, unless placement buffered
# that net, and keeps its RTL name. The other loads of the port's net are the
# always-on group: the enable register's gate, the reset synchronizer and
# the reset copies.
set enable_net [[[lindex $slice_gates 0] findITerm ENA] getNet]
set spine_gate ""
set always_on_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $slice_gates} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]] && ([[$inst findITerm ENA] getNet] eq $enable_net
      || [string match *u_gate_spine* [$inst getName]])} {
    if {$spine_gate ne ""} {
      stage_fail "more than one spine gate on the clk port's net"
    }
    set spine_gate $inst
  } else {
    lappend always_on_pins $iterm
  }
}
if {$spine_gate eq ""} {
  stage_fail "no spine gate on the clk port's net"
}
foreach iterm [concat [$root_net getITerms]] {
  $iterm disconnect
}

# TRUNK
# From a root buffer at the clk pin up the south arm to the centre buffer.
set trunk_net [tree_buffer root $htree_buffer $root_net $port_x [expr {$row_height * 1.5 + 1.08}]]
set centre_net [tree_buffer centre $htree_buffer $trunk_net $centre $centre]

# BRANCHES
# Every branch starts at the centre with a gate, or the gate's stand-in on
# the spine branch, and a driver, and ends at its tap after two equal wire
# runs, with a buffer at the middle and one at the tap. The slice branches
# run along the east-west arm and turn to the slice's clock pin. The spine
# branch runs up the north arm and folds back at its middle buffer, so its
# tap lands at the centre, where the spine's registers are closest on
# average.
set gate_offset 2.16
set driver_offset 3.6
set across 0.54

set branches {}
foreach name $slices gate $slice_gates {
  set pin_box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set east [expr {$pin_x > $centre ? 1 : -1}]
  set north [expr {$pin_y > $centre ? 1 : -1}]
  # The tap buffer stands in the arm's last row below the slice edge.
  set edge [ord::dbu_to_microns [expr {$north > 0 ? [$pin_box yMin] : [$pin_box yMax]}]]
  dict set branches $name [dict create gate $gate east $east north $north pin_x $pin_x \
    tap_y [expr {$edge - $north * 1.2}]]
}

# The length of every branch, from the driver to the tap buffer.
set branch_length 0
dict for {name branch} $branches {
  dict with branch {
    set length [expr {abs($pin_x - ($centre + $east * $driver_offset)) + abs($tap_y - ($centre + $north * $across))}]
  }
  set branch_length [expr {max($branch_length, $length)}]
}
set half [expr {$branch_length / 2}]

set tap_pins {}
dict for {name branch} $branches {
  dict with branch {
    set gate_x [expr {$centre + $east * $gate_offset}]
    set driver_x [expr {$centre + $east * $driver_offset}]
    set row_y [expr {$centre + $north * $across}]
    set label [string map {u_ {}} $name]

    [$gate findITerm CLK] connect $centre_net
    place_tree_cell $gate $gate_x $row_y
    set first_net [tree_buffer ${label}_drive $htree_buffer [[$gate findITerm GCLK] getNet] $driver_x $row_y]
    set second_net [tree_buffer ${label}_middle $htree_buffer $first_net [expr {$driver_x + $east * $half}] $row_y]
    set tap_net [tree_buffer ${label}_tap $htree_buffer $second_net $pin_x $tap_y]
  }
  set slice_pin [[$block findInst $name] findITerm clk]
  $slice_pin disconnect
  $slice_pin connect $tap_net
  lappend tap_pins clkbuf_htree_${label}_tap/Y
}

# The spine branch, the slice branches turned to run north.
set spine_x [expr {$centre + $across}]
set match_net [tree_buffer spine_gate_match $gate_match $centre_net $spine_x [expr {$centre + $gate_offset}]]
set first_net [tree_buffer spine_drive $htree_buffer $match_net $spine_x [expr {$centre + $driver_offset}]]
set second_net [tree_buffer spine_middle $htree_buffer $first_net $spine_x [expr {$centre + $driver_offset + $half}]]
set spine_tap_x [expr {$spine_x + 1.35}]
set spine_tap_y [expr {$centre + $driver_offset + 1.35}]
set spine_tap_net [tree_buffer spine_tap $htree_buffer $second_net $spine_tap_x $spine_tap_y]
lappend tap_pins clkbuf_htree_spine_tap/Y

# SPINE TAP
# The spine gate and the always-on group's buffer stand beside the tap.
[$spine_gate findITerm CLK] connect $spine_tap_net
place_tree_cell $spine_gate [expr {$spine_tap_x + 1.6}] $spine_tap_y
set always_on_net [tree_buffer always_on $htree_buffer $spine_tap_net [expr {$spine_tap_x}] [expr {$spine_tap_y + $row_height}]]
foreach iterm $always_on_pins {
  $iterm connect $always_on_net
}

global_connect

# TREE NETS
# The H-tree is kept as built by the repairs, and its nets route on M6 and
# M7 as the global router's clock layers (non-leaf clock nets only).
set htree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_htree_* [$net getName]] && $net ne $always_on_net} {
    lappend htree_nets $net
  }
}
foreach gate [concat $slice_gates] {
  lappend htree_nets [[$gate findITerm GCLK] getNet]
}
lappend htree_nets $centre_net
foreach net $htree_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_htree_* [$inst getName]] && [$inst getName] ne "clkbuf_htree_always_on"} {
    $inst setDoNotTouch 1
  }
}
foreach gate [concat $slice_gates] {
  $gate setDoNotTouch 1
}
set_routing_layers -signal M2-M7 -clock M6-M7
puts [format "H-tree: branch length %.2f um, taps %s" $branch_length $tap_pins]
