source flow/common.tcl
load_design $results/3_4_detail.odb $::env(SDC) {ss ff}

set block [ord::get_db_block]

# MACRO CLOCK BUFFERS
# The tree builder puts macro clock pins on a tree of their own, which it
# balances coarsely against the registers, and a bank's two clock pins load a
# net as much as 80 flops do. Each bank's clock pins get a buffer of their
# own beside them instead. The builder then balances the buffer as it does a
# clock gate, so the banks are clocked with the registers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set halo 1.08
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "INPUT" && $pin ne "" && [get_property $pin is_clock]} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }

  set clock_net [[lindex $clock_pins 0] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }

  # Beside the pins, outside the bank's keep-out.
  set box [[lindex $clock_pins 0] getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu [expr {$halo + 1.0}]]}]
  } else {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu [expr {$halo + 0.2}]]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "Gave $index macros a clock buffer"

# TREE
# Clock nets are estimated on M5 (common.tcl), where the trunk runs.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# LEGALIZATION
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal"
}

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    puts [format "%s arrives at %.1f ps" [get_full_name $pin] $arrival]
  } else {
    lappend register_arrivals $arrival
  }
}
puts [format "Registers arrive at %.1f to %.1f ps, %.1f on average" [tcl::mathfunc::min {*}$register_arrivals] \
  [tcl::mathfunc::max {*}$register_arrivals] [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
report_corner_slacks

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass. Hold keeps a margin for extraction and for flat timing at the top.
unset_dont_use $scan_flop_sizes
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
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

save_checkpoint 4_1_cts
