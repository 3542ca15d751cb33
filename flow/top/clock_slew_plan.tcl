source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_2_route.odb $::env(SDC) {tt}

# CLOCK SLEW PLAN
# Started by eco_fill.tcl after eco_plan.tcl, on the route stage's database
# and the parasitics that eco_plan.tcl extracted from it. The
# specification's clock slew at registers' clock pins (60 ps) is read at
# the typical corner. On the rebuild at 51570dc the ECO's route took two
# always-on flops at the far end of one leaf net to 61.0 ps (sign-off
# 'clocks', slew/func/TT), and an ECO of its own on the filled database did
# not converge (runs/top_clock_slew.rst). So every register clock pin above
# the target here, 3 ps under the limit for the ECO's re-routing, is listed
# with its net, and the ECO gives each such net a buffer ahead of its route.
set target 57.0
read_spef -corner tt $results/5_3_eco.spef

set over {}
set measured 0
foreach pin [all_registers -clock_pins] {
  incr measured
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $target} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend over $net [get_full_name $pin]
    puts [format "Clock pin %s on %s: %.1f ps at TT" [get_full_name $pin] $net $slew]
  }
}
if {$measured == 0} {
  stage_fail "no register clock pin was read"
}
# Where the buffer goes, and what it drives. On the rebuild of c9861e3 a
# buffer at the centre of the listed pins took them to 58.5 ps, but left the
# long branch from the driver in place: the buffer's own input then read
# 71.1 ps and the next flop on the branch, u_clock_ctrl.spine_rst_q, 61.6
# ps at TT in sign-off (runs/top_clock_slew.rst, third attempt). The wire is
# most of the load, so the buffer goes half way along it instead: at the
# midpoint between the net's driver and the centre of its listed pins. It
# drives every leaf cell's pin on the net that lies nearer to it than to
# the driver (Manhattan distance); a hardened block's pin stays on the
# driver.
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    stage_fail "no location for [get_full_name $pin]"
  }
  return [list $x $y]
}
set channel [open $results/5_3_clock_plan.txt w]
dict for {net pins} $over {
  set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    stage_fail "$net has [llength $drivers] driver pins"
  }
  lassign [pin_xy $drivers] dx dy
  set xs 0
  set ys 0
  foreach name $pins {
    lassign [pin_xy [get_pins $name]] x y
    incr xs $x
    incr ys $y
  }
  set bx [expr {($dx + $xs / [llength $pins]) / 2}]
  set by [expr {($dy + $ys / [llength $pins]) / 2}]
  # A midpoint over a slice moves to the slice's nearest edge, into the
  # spine, where the legalizer then finds the buffer a site.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$bx > [$box xMin] && $bx < [$box xMax] && $by > [$box yMin] && $by < [$box yMax]} {
      set edges [list \
        [list [expr {$bx - [$box xMin]}] [$box xMin] $by] \
        [list [expr {[$box xMax] - $bx}] [$box xMax] $by] \
        [list [expr {$by - [$box yMin]}] $bx [$box yMin]] \
        [list [expr {[$box yMax] - $by}] $bx [$box yMax]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] moved bx by
      puts "Clock slew plan: the midpoint on $net lies over [$inst getName], moved [ord::dbu_to_microns $moved] um to its edge"
    }
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_xy $pin] x y
    set to_buffer [expr {abs($x - $bx) + abs($y - $by)}]
    set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$to_buffer < $to_driver} {
      lappend loads [get_full_name $pin]
    }
  }
  foreach name $pins {
    if {[lsearch -exact $loads $name] < 0} {
      stage_fail "listed pin $name is nearer to the driver of $net than to the buffer"
    }
  }
  set x [ord::dbu_to_microns $bx]
  set y [ord::dbu_to_microns $by]
  puts "Clock slew plan: $net driven at ([ord::dbu_to_microns $dx], [ord::dbu_to_microns $dy]), buffer at ($x, $y) for [llength $loads] pins: $loads"
  puts $channel [list buffer $net $loads $x $y]
}
close $channel
puts "Clock slew plan: [dict size $over] nets with pins above $target ps at TT, of $measured register clock pins"
