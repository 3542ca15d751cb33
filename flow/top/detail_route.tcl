source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_1_grt.odb $::env(SDC)

# DETAILED ROUTE
# The router takes the level's layers from set_routing_layers (common.tcl)
# and follows the global route's guides. Every pass writes its markers
# (5_2_route_drc.rpt-N). -droute_end_iter counts from iteration 0, so the
# value 2 of the earlier runs gave three passes. Those three passes, 21 to
# 36 minutes each on twelve threads, left 2,724 violations spread along the
# spine, and the passes after the third, which work only around the
# markers, were never run. On the flow of b0e8d72 twelve passes were
# allowed: the first seven left 20,183, 3,449, 2,717, 169, 77, 69 and 69,
# and the eighth (the router's stubborn-tiles pass) grew past 39 GB and was
# stopped for memory. The route now runs up to seven passes on fourteen
# threads and stops sooner when no violation is left; whatever remains is
# reported here, and the fill stage's ECO routes the marked nets again.
set route_last_iteration 6
source flow/top/route_priority.tcl
source flow/top/htree_guides.tcl
htree_straighten_guides [route_htree_nets]
set lowered [route_lower_clock_nets]
detailed_route -output_drc $results/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_last_iteration -verbose 1
route_restore_clock_nets $lowered

# ROUTE CHECKS
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found ([0-9]+) net violations} $antenna_log -> count] && $count > 0} {
  puts "Antenna violations: $count nets"
}

set drc_count 0
set report [open $results/5_2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $report
puts "Router violations: $drc_count after at most [expr {$route_last_iteration + 1}] passes, see $results/5_2_route_drc.rpt"

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  stage_fail "$open_nets signal nets have no wire"
}

report_design_area
save_checkpoint 5_2_route
