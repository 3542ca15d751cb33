# H-TREE PRIORITY IN THE DETAILED ROUTE
# Requirement 9 puts the scripted H-tree on M6 and M7. The detailed router
# orders and rips up nets by an absolute priority that it gives to every
# net of the clock type. With the whole clock network of that type, a leaf
# clock net and a signal net took the M6 tracks of one H-tree branch in the
# route of cce86e0, and the router moved that branch 3.72 um onto M4. For
# the detailed route, only the H-tree's own nets, from the clock port to
# the input of each of the five taps (the same 18 nets that the global
# route binds to M6 and M7), keep the clock type; every other clock net
# routes as a signal and gets its clock type back before the database is
# saved.

# The nets at the inputs of the H-tree's buffers.
proc route_htree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_htree_(root|centre|spine_gate_match|.*_drive|.*_middle|.*_tap)$} [$inst getName]]} {
      lappend nets [[$inst findITerm A] getNet]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 18} {
    stage_fail "the H-tree has [llength $nets] nets, not 18"
  }
  return $nets
}

# Gives every clock net outside the H-tree the signal type and returns them.
proc route_lower_clock_nets {} {
  set htree [route_htree_nets]
  set lowered {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $htree $net] < 0} {
      $net setSigType SIGNAL
      lappend lowered $net
    }
  }
  foreach net $htree {
    if {[$net getSigType] ne "CLOCK"} {
      stage_fail "H-tree net [$net getName] is not of the clock type"
    }
  }
  puts "Detailed route: [llength $htree] H-tree nets keep the clock type; [llength $lowered] other clock nets route as signals"
  return $lowered
}

proc route_restore_clock_nets {lowered} {
  foreach net $lowered {
    $net setSigType CLOCK
  }
}
