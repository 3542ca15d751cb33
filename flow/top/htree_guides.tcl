# H-TREE GUIDES
# Requirement 9 puts the scripted H-tree on M6 and M7. The global route's
# clock layers (global_route.tcl) do not always bind the H-tree's nets: on
# the top of 4142c0e the first global route, which ran 13 extra iterations
# to remove overflow, took three of them in steps over M4 and M5 for up to
# 105 um each, and the detailed router followed those guides. Before the
# detailed route, each H-tree net with a guide run off M6 and M7 longer
# than one routing cell gets new guides: a stack from M1 to M7 at each of
# its two pins' cells, and between them a run on M7 along the first pin's
# column and one on M6 along the second pin's row (one of them alone where
# the pins share a row or a column). Nets with more than two pins are not
# rewritten; the stage fails if one of them needs it.

proc htree_guide_box {x0 y0 x1 y1} {
  return [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# Returns the names of the nets whose guides were rewritten.
proc htree_straighten_guides {nets} {
  set tech [ord::get_db_tech]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      stage_fail "routing layer $name not found"
    }
    dict set layers $name $layer
  }
  set rewritten {}
  foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      stage_fail "H-tree net [$net getName] has no guides"
    }
    # The routing cell's size, from the pin cells' guides
    set pins {}
    set off 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$guide isConnectedToTerm]} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
      stage_fail "H-tree net [$net getName] has no pin cell among its guides"
    }
    lassign [lindex $pins 0] px0 py0 px1 py1
    set cell [expr {max($px1 - $px0, $py1 - $py0)}]
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      if {$layer ni {M6 M7} && $length > $cell} {
        set off 1
      }
    }
    if {!$off} {
      continue
    }
    if {[llength $pins] != 2 || [$net getITermCount] + [$net getBTermCount] != 2} {
      stage_fail "H-tree net [$net getName] runs off M6 and M7 in its guides and has more than two pins"
    }
    lassign [lindex $pins 0] ax0 ay0 ax1 ay1
    lassign [lindex $pins 1] bx0 by0 bx1 by1
    $net clearGuides
    # Stacks at both pins' cells
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      foreach {lower upper} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
        set guide [odb::dbGuide_create $net [dict get $layers $lower] [dict get $layers $upper] \
          [htree_guide_box $x0 $y0 $x1 $y1] 0]
        if {$lower eq "M1"} {
          $guide setIsConnectedToTerm 1
        }
      }
      odb::dbGuide_create $net [dict get $layers M7] [dict get $layers M7] [htree_guide_box $x0 $y0 $x1 $y1] 0
    }
    # M7 along the first pin's column to the second pin's row, M6 along
    # that row to the second pin, and a stack at the corner
    if {$ax0 != $bx0 && $ay0 != $by0} {
      odb::dbGuide_create $net [dict get $layers M6] [dict get $layers M7] [htree_guide_box $ax0 $by0 $ax1 $by1] 0
    }
    if {$ay0 != $by0} {
      odb::dbGuide_create $net [dict get $layers M7] [dict get $layers M7] \
        [htree_guide_box $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]] 0
    }
    if {$ax0 != $bx0} {
      odb::dbGuide_create $net [dict get $layers M6] [dict get $layers M6] \
        [htree_guide_box [expr {min($ax0, $bx0)}] $by0 [expr {max($ax1, $bx1)}] $by1] 0
    }
    lappend rewritten [$net getName]
  }
  puts "H-tree nets given guides on M6 and M7: [llength $rewritten] [lsort $rewritten]"
  return $rewritten
}
