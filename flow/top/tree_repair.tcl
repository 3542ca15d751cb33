source flow/common.tcl
source flow/top/clock_procs.tcl
set ::clock_tree_built 1
load_design $results/4_1_tree.odb $::env(SDC) {ss ff}
set block [ord::get_db_block]
set tap_pins {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_htree_*_tap [$inst getName]]} {
    lappend tap_pins [$inst getName]/Y
  }
}
set tap_pins [lsort -dictionary $tap_pins]
estimate_parasitics -placement

# REPAIR
# Only slew and capacitance are repaired here. Setup and hold wait for an ECO
# on the routed database: each move of either repair recomputed the required
# times of both corners. Setup repair (1,482 endpoints, most of them
# clock-gate enables) had not finished 100 moves after 25 minutes, and hold
# repair (2,125 endpoints, most of them scan inputs) had not reported its
# first progress line after 10 minutes.
unset_dont_use $scan_flop_sizes
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal after repair"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tree repaired

save_checkpoint 4_1_cts
