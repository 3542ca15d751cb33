source flow/common.tcl
set ::clock_tree_built 1
load_design $results/4_1_cts.odb $::env(SDC) {ss ff}

# ROUTING RESOURCES
# A fifth of each layer is kept back for the detailed router's vias and
# pin access. The kit keeps a quarter, which left a few street crossings
# under the banks one track short. Keeping M2 and M3 freer (0.45 and 0.35)
# left the slice's global route with 932 overflows.
set_global_routing_layer_adjustment M2-[dict get $top_routing_layer $design] 0.2

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks

# REPAIR ON ROUTED PARASITICS
# Each repair is legalized and its nets are routed again incrementally. The
# routes around the banks are longer than placement estimated, so the
# second round mends what the first round's reroutes moved. Extracted
# setup came out 40 ps below this estimate on the bank write paths, and
# slews 5% over it, so both are repaired with that margin.
unset_dont_use $scan_flop_sizes
foreach round {1 2} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 40 -repair_tns 100
  repair_timing -hold -hold_margin 8
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/5_1_congestion_$round.rpt
  estimate_parasitics -global_routing
  puts "Repair round $round"
  report_corner_slacks
}

# ANTENNAS
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found ([0-9]+) net violations} $antenna_log -> count] && $count > 0} {
  stage_fail "$count nets break the antenna rules"
}

# PLACEMENT CHECK
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal"
}

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

write_guides $results/5_1_grt.guide
save_checkpoint 5_1_grt
