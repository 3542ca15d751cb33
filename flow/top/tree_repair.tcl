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

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass. Hold keeps a margin for extraction and for flat timing. Setup repair
# is capped: unbounded, it had made no visible progress on 1,482 endpoints
# after 30 minutes, most of them clock-gate enables.
unset_dont_use $scan_flop_sizes
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 100
repair_timing -hold -hold_margin 8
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
