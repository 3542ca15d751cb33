source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_3_eco_edits.odb $::env(SDC)
set block [ord::get_db_block]

# ECO ROUTE
# Started by eco_fill.tcl on its edited database, in which only the nets
# that the ECO changed, those beside its new cells and those in the route
# stage's last markers have lost their wires. The router keeps the other
# wires and routes the rest from the guides. It stops when no violation is
# left. Up to eleven passes: on the build of 9f3115a seven passes left four
# M2 spacings at flop pins (17,366, 6,424, 6,147, 112, 8, 4, 4), and the
# passes after the fourth take seconds. What is left is for the sign-off's
# checks.
# The H-tree keeps its priority as in the route stage (route_priority.tcl).
source flow/top/route_priority.tcl
set lowered [route_lower_clock_nets]
detailed_route -output_drc $results/5_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 10 -verbose 1
route_restore_clock_nets $lowered
set drc_count 0
set report [open $results/5_3_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $report
puts "Router violations after the ECO: $drc_count, see $results/5_3_eco_drc.rpt"

utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found ([0-9]+) net violations} $antenna_log -> count] && $count > 0} {
  puts "Antenna violations after the ECO: $count nets"
}

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  stage_fail "$open_nets signal nets have no wire after the ECO's route"
}

# SUPPLY PINS
# The delay buffers below the slice taps were added after the tree's
# global_connect and marked do-not-touch, which global_connect skips
# (ODB-0383), so their supply pins were on no net. They are connected here.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stage_fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# FILL
# As in the fill stage, with fillers of every flavour in use, SLVT now too.
set fillers {}
foreach vt [concat $vt_flavours SL] {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal after fill"
}

report_design_area
save_checkpoint 5_3_fill
# The stage is done only when this session got here.
close [open $results/5_3_fill.odb.done w]
