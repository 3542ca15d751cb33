source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_3_fill.odb $::env(SDC) {ss ff}
set block [ord::get_db_block]

# CLOCK SLEW ECO
# A scripted ECO on the filled database: each leaf clock net with register
# pins above the plan's target at TT (clock_slew_plan.tcl) gets one buffer
# beside those pins, which then hang on it. The buffer is a clock buffer of
# the tree's own flavour (SLVT), and only the nets that change, with those
# of the cells beside the new buffer, are routed again.
set clock_buffer BUFx4f_ASAP7_75t_SL
file delete -force $results/5_4_clock_plan.txt
exec openroad -no_init -no_splash -threads $threads -exit flow/top/clock_slew_plan.tcl >@ stdout 2>@ stderr
if {![file exists $results/5_4_clock_plan.txt]} {
  stage_fail "the clock slew ECO was not planned"
}
set plan {}
set channel [open $results/5_4_clock_plan.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  switch -- [lindex $line 0] {
    buffer { dict set plan [lindex $line 1] [lindex $line 2] }
    "" {}
    default { stage_fail "unknown clock slew plan line: $line" }
  }
}
close $channel

if {[dict size $plan] > 0} {
  remove_fillers
  unset_dont_use [list $clock_buffer]
  global_route -start_incremental
  set touched {}
  set index 0
  dict for {net pins} $plan {
    # The buffer goes to the pins' centre.
    set xs 0
    set ys 0
    foreach name $pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      incr xs $x
      incr ys $y
    }
    set x [ord::dbu_to_microns [expr {$xs / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$ys / [llength $pins]}]]
    insert_buffer -buffer_cell $clock_buffer -net $net -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name clock_eco_$index -net_name clock_eco_net_$index
    puts "Clock slew ECO: clock_eco_$index at ($x, $y) on $net drives [llength $pins] pins: $pins"
    lappend touched $net clock_eco_net_$index
    incr index
  }

  # Legalized with every other cell held in place.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_eco_* [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # As in the fill stage's ECO: the nets of the cells beside a new buffer
  # lose their wires too, since the buffer can take their pins' access points.
  set reach [ord::microns_to_dbu 0.3]
  foreach inst [$block getInsts] {
    if {![string match clock_eco_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $inst || [[$other getMaster] isBlock]
          || [$other_box yMin] < [$box yMin] - $height || [$other_box yMin] > [$box yMax]
          || [$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set other_net [$iterm getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
          lappend touched [$other_net getName]
        }
      }
    }
  }
  set destroyed 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "Clock slew ECO: [dict size $plan] buffers; signal nets whose wires were taken off: $destroyed"

  detailed_route -output_drc $results/5_4_clock_drc.rpt -droute_end_iter 10 -verbose 1
  set drc_count 0
  set report [open $results/5_4_clock_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $report
  puts "Router violations after the clock slew ECO: $drc_count"
  if {$drc_count > 0} {
    stage_fail "$drc_count router violations after the clock slew ECO, see $results/5_4_clock_drc.rpt"
  }

  # FILL
  # As in the fill stage, with fillers of every flavour in use.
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
    stage_fail "placement is not legal after the clock slew ECO"
  }
} else {
  puts "Clock slew ECO: no register clock pin above the target"
}
save_checkpoint 5_4_clock
