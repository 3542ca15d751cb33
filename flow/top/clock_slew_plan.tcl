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
# with its net, and the ECO gives each net's listed pins a buffer of their
# own ahead of its route.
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
set channel [open $results/5_3_clock_plan.txt w]
dict for {net pins} $over {
  puts $channel [list buffer $net $pins]
}
close $channel
puts "Clock slew plan: [dict size $over] nets with pins above $target ps at TT, of $measured register clock pins"
