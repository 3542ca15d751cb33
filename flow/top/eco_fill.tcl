source flow/common.tcl
source flow/top/hold_repair.tcl
set ::clock_tree_built 1
load_design $results/5_2_route.odb $::env(SDC) {ss ff}
set block [ord::get_db_block]

# PLAN
# Planned on extracted parasitics in a session of its own, since extraction
# drops the router's patch wires from the database.
file delete -force $results/5_3_eco_plan.txt
exec openroad -no_init -no_splash -threads $threads -exit flow/top/eco_plan.tcl >@ stdout 2>@ stderr
if {![file exists $results/5_3_eco_plan.txt]} {
  stage_fail "the ECO was not planned"
}
set removals {}
set plan {}
set swaps {}
set channel [open $results/5_3_eco_plan.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  switch -- [lindex $line 0] {
    remove { lappend removals [lindex $line 1] }
    insert { dict set plan [lindex $line 1] [lindex $line 2] }
    swap { dict set swaps [lindex $line 1] [lindex $line 2] }
    "" {}
    default { stage_fail "unknown ECO line: $line" }
  }
}
close $channel

# SLVT SWAPS
# Same footprints and pins, so no wire changes.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
dict for {name master} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "no cell $name to swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "Swapped [dict size $swaps] cells to SLVT"

# The hold chains and removals are applied to the route as it is, and the
# ECO's detailed route routes the touched nets and goes on with any
# violations that the route stage left.
set route_violations 0
set report [open $results/5_2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr route_violations
  }
}
close $report
puts "The route has $route_violations violations before the ECO"

# MARKED NETS
# The signal nets in the route's last markers lose their wires too and are
# routed again with the ECO's nets: the route stage's later passes left a
# dozen M2 spacings at flop pins unchanged through four passes.
set marked_nets {}
set report [open $results/5_2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in {VDD VSS}} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      stage_fail "no net $name of the route's markers"
    }
    lappend marked_nets [$net getName]
  }
}
close $report
set marked_nets [lsort -unique $marked_nets]
puts "Nets in the route's markers, to be routed again: [llength $marked_nets]"

# EDITS
# Every net that loses or gains a pin loses its wires, and is routed again.
if {[llength $removals] > 0 || [dict size $plan] > 0 || [llength $marked_nets] > 0} {
  unset_dont_use [list $hold_cell]
  global_route -start_incremental
  set touched {}
  foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stage_fail "no hold buffer $name"
    }
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  if {[llength $removals] > 0} {
    remove_buffers {*}$removals
  }
  puts "Removed [llength $removals] hold buffers"
  lappend touched {*}[hold_insert $plan hold_eco] {*}$marked_nets
  hold_legalize hold_eco

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $results/5_3_eco_congestion.rpt

  # ALL SIGNAL WIRES
  # On the route of eabfb9d the ECO's detailed route stopped in its first
  # pass (DRT-1231) at the scan-enable pin of a flop whose net the ECO had
  # not touched: the pin's old wire met no access point of the new pin
  # patterns. That pass had already rerouted the whole die from the guides
  # (track assignment over every guide, 15,253 violations at 80% of it
  # against 12,315 in the route stage's first pass), so the old wires saved
  # nothing. Every signal net now loses its wires and routes again from the
  # global route's guides, which are kept.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Signal nets whose wires were taken off for the ECO's route: $destroyed"

  # LEAF CLOCK NETS
  # The tree builder gave every clock net a non-default rule of double
  # spacing. On the route of eabfb9d all 5 markers the route stage left, and
  # all 12 that this ECO's route left, were M2 spacings at a flop's pins on
  # a leaf clock net (a leaf gate's output to its 4 to 16 registers). Nets
  # whose every load is a register route by the default rule; the trunk and
  # the nets to gates, buffers, SRAMs and slices keep theirs.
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

  # As many passes as the route stage (seven), since this is a whole route
  # again: on the route of eabfb9d those seven passes left 21,178, 3,401,
  # 2,650, 171, 7, 5 and 5 violations. The earlier limit of three passes
  # would have left about 2,600. What is left is for the sign-off's checks.
  detailed_route -output_drc $results/5_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 6 -verbose 1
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
