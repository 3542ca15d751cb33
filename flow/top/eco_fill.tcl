source flow/common.tcl
source flow/top/hold_repair.tcl
set ::clock_tree_built 1
load_design $results/5_2_route.odb $::env(SDC) {ss ff}
set block [ord::get_db_block]

# The net of a pin as the router prints it. The database keeps the escapes
# of generate-block brackets in its cell names, so the name is looked up as
# printed first, then without the escapes. NULL when there is no such pin.
proc pin_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set split [string last / $candidate]
    set inst [$block findInst [string range $candidate 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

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

# CLOCK SLEW
# A net with register clock pins above 57 ps at TT, planned in a session of
# its own (clock_slew_plan.tcl, on the parasitics extracted above), gets a
# clock buffer of the tree's flavour half way from its driver to those pins,
# one a net, ahead of the route.
set clock_buffer BUFx4f_ASAP7_75t_SL
file delete -force $results/5_3_clock_plan.txt
exec openroad -no_init -no_splash -threads $threads -exit flow/top/clock_slew_plan.tcl >@ stdout 2>@ stderr
if {![file exists $results/5_3_clock_plan.txt]} {
  stage_fail "the clock slew was not planned"
}
set clock_plan {}
set channel [open $results/5_3_clock_plan.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  switch -- [lindex $line 0] {
    buffer {
      if {[llength $line] != 5} {
        stage_fail "clock slew plan line without a location: $line"
      }
      dict set clock_plan [lindex $line 1] [lrange $line 2 4]
    }
    "" {}
    default { stage_fail "unknown clock slew plan line: $line" }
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
if {[llength $removals] > 0 || [dict size $plan] > 0 || [llength $marked_nets] > 0 || [dict size $clock_plan] > 0} {
  unset_dont_use [list $hold_cell $clock_buffer]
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

  # Each clock slew buffer goes where the plan put it: half way from the
  # net's driver to its listed pins (clock_slew_plan.tcl).
  set index 0
  dict for {net entry} $clock_plan {
    lassign $entry pins x y
    insert_buffer -buffer_cell $clock_buffer -net $net -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name clock_eco_$index -net_name clock_eco_net_$index
    puts "Clock slew ECO: clock_eco_$index at ($x, $y) on $net drives [llength $pins] pins: $pins"
    lappend touched $net clock_eco_net_$index
    incr index
  }
  if {$index > 0} {
    hold_legalize clock_eco
  }

  # NEIGHBOURS
  # A new buffer beside a cell can take the access point of that cell's
  # pin, and the router then stops at the pin (DRT-1231) if the pin's old
  # wire is kept. The nets of every cell within a site's width or so of a
  # new buffer, in its row and the rows above and below, lose their wires
  # too.
  set reach [ord::microns_to_dbu 0.3]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {![string match hold_eco_* [$inst getName]] && ![string match clock_eco_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach} {
          continue
        }
        incr neighbours
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
          }
        }
      }
    }
  }
  puts "Cells beside the new hold buffers: $neighbours"

  # EARLIER STOPS
  # A pin at which an earlier ECO route in this build folder stopped
  # (DRT-1231, read from that route's log before it is written again) loses
  # its net's wire from the start, as the retry below would take it off:
  # the route is repeatable at a fixed thread count, so the same edits stop
  # at the same pin again.
  set earlier 0
  foreach old_log [lsort [glob -nocomplain $results/logs/5_3_eco_route_*.log]] {
    set channel [open $old_log]
    set text [read $channel]
    close $channel
    foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set net [pin_net $name]
      if {$net eq "NULL"} {
        puts "Earlier stop at $name ([file tail $old_log]): no such pin in this database, nothing taken off"
        continue
      }
      lappend touched [$net getName]
      incr earlier
      puts "Earlier stop at $name ([file tail $old_log]): the wire of [$net getName] is taken off"
    }
  }
  puts "Pins of earlier stops whose nets lose their wires: $earlier"

  set destroyed 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental -congestion_report_file $results/5_3_eco_congestion.rpt
  puts "Signal nets whose wires were taken off for the ECO's route: $destroyed"
}

# H-TREE MEND
# After the ECO's global route, so that its guides stay as written here
# (htree_mend.tcl).
source flow/top/route_priority.tcl
source flow/top/htree_guides.tcl
source flow/top/htree_mend.tcl
htree_mend_routes [route_htree_nets]

# ECO ROUTE
# Only the nets above are routed again; every other wire stays as the route
# stage left it. Until 904e9d4 the ECO took the wires off every signal net
# (46,638) and routed the die again in seven passes (about 65 minutes),
# because its first incremental route, on the route of eabfb9d, stopped in
# its first pass at a flop's scan-enable pin that had no access point
# (DRT-1231) on a net that the ECO had not touched. The route now runs in a
# session of its own (eco_route.tcl), which also fills and saves the stage:
# when it stops at such a pin, the pin's net loses its wire here too and the
# route starts again, at most four times.
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  write_db $results/5_3_eco_edits.odb
  set route_log $results/logs/5_3_eco_route_$attempt.log
  set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit flow/top/eco_route.tcl >& $route_log}]
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  puts $text
  if {!$failed && [file exists $results/5_3_fill.odb.done]} {
    file delete $results/5_3_fill.odb.done
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    stage_fail "the ECO's route failed (see $route_log)"
  }
  foreach {-> name} $pins {
    set net [pin_net $name]
    if {$net eq "NULL"} {
      stage_fail "no cell or net for the pin $name"
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route attempt $attempt stopped at $name: the wire of [$net getName] is taken off"
  }
  if {$attempt == $attempts} {
    stage_fail "the ECO's route stopped $attempts times at pins without access points"
  }
}
file delete $results/5_3_eco_edits.odb
# The route session wrote 5_3_fill.odb; this session saves nothing more.
exit
