source flow/common.tcl
source flow/top/clock_procs.tcl
set ::clock_tree_built 1
load_design $results/4_1_cts.odb $::env(SDC) {ss ff}

# ROUTING RESOURCES
# With a fifth of each layer kept back, as in the slice, the guides filled
# M2 and M3 in the spine and the detailed route stalled at about 6,500
# violations after two passes of 25 minutes, most of them end-of-line and
# spacing rules on M2 and M3 all along the spine. More of M2 and M3 is kept
# back now, so that the guides lift longer runs to M4 and above, which the
# global route used for less than a fifth of their tracks.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# TEST ENABLE OF THE ARM GATES
# Each arm gate's test enable has a buffer of its own (clock_procs.tcl);
# the tree's repair has given them already.
set block [ord::get_db_block]
isolate_arm_gate_enables
detailed_placement

# LEAF CLOCK NETS
# The tree builder gave every clock net a non-default rule of double
# spacing. On the route of eabfb9d all 5 markers the route stage left, and
# all 12 that the ECO's route left, were M2 spacings at a flop's pins on a
# leaf clock net (a leaf gate's output to its 4 to 16 registers). Until
# 904e9d4 the ECO gave such nets the default rule and routed them again;
# now, with the ECO routing only what it changes, they get the default
# rule here, before the first route. Nets whose every load is a register
# route by the default rule; the trunk and the nets to gates, buffers,
# SRAMs and slices keep theirs.
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$loads > 0 && $registers == $loads} {
    $net setNonDefaultRule NULL
    incr leaf_nets
  }
}
puts "Leaf clock nets routed by the default rule: $leaf_nets"

# H-TREE LAYERS
# Requirement 9 puts the scripted H-tree on M6 and M7. The global router's
# clock layers bind every clock net that is not a leaf: holding them all to
# M6 and M7 took the 424 leaf-gate nets and the tree below the spine tap
# there too, and the global route overflowed in the spine. Only the
# H-tree's own nets, from the clock port to the input of each of the five
# taps, keep the clock type for the first global route, so that the clock
# layers bind them alone; the other clock nets route as signals on M2 to M7
# and get their clock type back at once. Later incremental routes leave the
# H-tree's nets alone, since they are do-not-touch and never change.
proc htree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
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
set htree [htree_nets]
set lowered {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $htree $net] < 0} {
    $net setSigType SIGNAL
    lappend lowered $net
  }
}
foreach net $htree {
  $net setSigType CLOCK
}
puts "H-tree nets on the clock layers M6-M7: [llength $htree]; other clock nets routed as signals: [llength $lowered]"
set_routing_layers -signal M2-M7 -clock M6-M7

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
foreach net $lowered {
  $net setSigType CLOCK
}
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -global_routing
report_corner_slacks

# REPAIR ON ROUTED PARASITICS
# One round of slew and capacitance repair with the slice's margins,
# legalized and routed again incrementally.
unset_dont_use $scan_flop_sizes
# The tree's cells are SLVT (clock_tree.tcl), and the SLVT buffers and gates
# are loaded for them; repair keeps to the other flavours as before.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slacks

# HOLD REPAIR
# Up to six rounds: a chain's delay is only estimated when it is planned,
# and endpoints whose paths meet a planned chain wait for the next round.
source flow/top/hold_repair.tcl
unset_dont_use [list $hold_cell]
foreach round {1 2 3 4 5 6} {
  estimate_parasitics -global_routing
  set plan [hold_plan]
  if {[dict size $plan] == 0} {
    break
  }
  global_route -start_incremental
  hold_insert $plan hold_grt${round}
  hold_legalize hold_grt${round}
  global_route -end_incremental -congestion_report_file $results/5_1_congestion_hold.rpt
  estimate_parasitics -global_routing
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

# The H-tree's guides by layer: lengths on M2 to M5 are the stacks down to
# the tree cells' pins, one global-routing cell each.
set names [lmap net $htree {$net getName}]
set lengths {}
set current ""
set channel [open $results/5_1_grt.guide]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 1 && $line ni {( )}} {
    set current $line
  } elseif {[llength $line] == 5 && $current in $names} {
    lassign $line x0 y0 x1 y1 layer
    dict incr lengths $layer [expr {($x1 - $x0) + ($y1 - $y0)}]
  }
}
close $channel
dict for {layer length} $lengths {
  puts [format "H-tree guides on %s: %.1f um" $layer [ord::dbu_to_microns $length]]
}
save_checkpoint 5_1_grt
