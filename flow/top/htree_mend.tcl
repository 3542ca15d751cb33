# H-TREE MEND IN THE FILL STAGE
# Requirement 9 puts the scripted H-tree on M6 and M7, and the floorplan
# rule htree_layers (scripts/check_floorplan.tcl) allows other layers only
# within 1.5 um of a net's own pins. On the route of 4142c0e the detailed
# router left one such piece: the drive net of slice 2 followed a global
# route that stepped down 8 um from its pins' row, where an M6 supply strap
# takes most of the tracks, and changed M6 tracks once through a 0.15 um
# M5 jog. The fill stage mends such a net on the routed database, so that
# the route stage is not run again: before the ECO route, every H-tree net
# with a wire or via off M6 and M7 farther than 1.5 um from its pins loses
# its wire and gets new guides, a stack from M1 to M7 at each pin's
# routing cell and, between them, M6 and M7 together over a band five
# routing cells wide along the first pin's column and the second pin's
# row. With both clock layers in every cell of the band, the router can
# change tracks through M7 and the band passes beside the strap. The ECO
# route (eco_route.tcl) then routes the net with the H-tree's priority.
# A net that the ECO's edits took the wire off gets the same guides. Nets
# with more than two pins are not mended; the stage fails if one of them
# has such a wire, and without a wire their guides are rewritten as in the
# route stage (htree_guides.tcl) where they run off M6 and M7.

set htree_mend_reach 1.5
set htree_mend_band 2

# The layers of the net's wire shapes that are off M6 and M7 and not
# inside a pin box grown by the reach, as a list of layer names.
proc htree_mend_faults {net} {
  set reach [ord::microns_to_dbu $::htree_mend_reach]
  set near {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend near [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set wire [$net getWire]
  set faults {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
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
        set layers [list [[$shape getTechLayer] getName]]
      }
      set off {}
      foreach layer $layers {
        if {$layer ni {M6 M7}} {
          lappend off $layer
        }
      }
      if {[llength $off] == 0} {
        continue
      }
      set inside 0
      foreach box $near {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend faults {*}$off
      }
    }
  }
  $paths -delete
  $path -delete
  $item -delete
  return [lsort -unique $faults]
}

# Returns the names of the nets that lost their wires and got new guides.
proc htree_mend_routes {nets} {
  set tech [ord::get_db_tech]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      stage_fail "routing layer $name not found"
    }
    dict set layers $name $layer
  }
  set die [[ord::get_db_block] getDieArea]
  set mended {}
  set unrouted {}
  foreach net $nets {
    set two_pins [expr {[$net getITermCount] + [$net getBTermCount] == 2}]
    if {[$net getWire] eq "NULL"} {
      # A net that the ECO's edits took the wire off (a tree cell beside a
      # new buffer): with two pins it gets the band too, with more its
      # guides are rewritten as in the route stage where they run off.
      puts "H-tree net [$net getName] has no wire after the ECO's edits"
      if {!$two_pins} {
        lappend unrouted $net
        continue
      }
    } else {
      set faults [htree_mend_faults $net]
      if {[llength $faults] == 0} {
        continue
      }
      puts "H-tree net [$net getName] has wire or vias on [join $faults {, }] beyond $::htree_mend_reach um of its pins"
      if {!$two_pins} {
        stage_fail "H-tree net [$net getName] runs off M6 and M7 and has more than two pins"
      }
    }
    # The pins' routing cells, from the global route's guides
    set pins {}
    foreach guide [$net getGuides] {
      if {[$guide isConnectedToTerm]} {
        set box [$guide getBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] != 2} {
      stage_fail "H-tree net [$net getName] has [llength $pins] pin cells among its guides, not 2"
    }
    lassign [lindex $pins 0] ax0 ay0 ax1 ay1
    lassign [lindex $pins 1] bx0 by0 bx1 by1
    set cell [expr {max($ax1 - $ax0, $ay1 - $ay0)}]
    set band [expr {$::htree_mend_band * $cell}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      foreach {lower upper} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
        set guide [odb::dbGuide_create $net [dict get $layers $lower] [dict get $layers $upper] \
          [htree_guide_box $x0 $y0 $x1 $y1] 0]
        if {$lower eq "M1"} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
    # The column band from the first pin to the second pin's row and the
    # row band from there to the second pin, inside the die
    set bands [list \
      [list [expr {$ax0 - $band}] [expr {min($ay0, $by0) - $band}] [expr {$ax1 + $band}] [expr {max($ay1, $by1) + $band}]] \
      [list [expr {min($ax0, $bx0) - $band}] [expr {$by0 - $band}] [expr {max($ax1, $bx1) + $band}] [expr {$by1 + $band}]]]
    foreach box $bands {
      lassign $box x0 y0 x1 y1
      set x0 [expr {max($x0, [$die xMin])}]
      set y0 [expr {max($y0, [$die yMin])}]
      set x1 [expr {min($x1, [$die xMax])}]
      set y1 [expr {min($y1, [$die yMax])}]
      foreach layer {M6 M7} {
        odb::dbGuide_create $net [dict get $layers $layer] [dict get $layers $layer] [htree_guide_box $x0 $y0 $x1 $y1] 0
      }
    }
    lappend mended [$net getName]
  }
  puts "H-tree nets mended for the ECO route: [llength $mended] [lsort $mended]"
  if {[llength $unrouted] > 0} {
    lappend mended {*}[htree_straighten_guides $unrouted]
  }
  return $mended
}
