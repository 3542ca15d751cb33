source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_3_fill.odb $::env(SDC) {tt}

# CLOCK SLEW PLAN
# The specification's clock slew at registers' clock pins (60 ps) is read at
# the typical corner. On the rebuild at 51570dc the ECO's route left two
# always-on flops at the far end of one 6-sink leaf net at 61.0 ps (sign-off
# 'clocks', slew/func/TT). Read on extracted parasitics, in a session of its
# own, since extraction drops the router's patch wires from the database:
# every register clock pin above the target gets, with the others of its
# net above the target, a buffer of its own beside them.
set target 57.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_clock_plan.spef
read_spef -corner tt $results/5_4_clock_plan.spef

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
set channel [open $results/5_4_clock_plan.txt w]
dict for {net pins} $over {
  puts $channel [list buffer $net $pins]
}
close $channel
file delete $results/5_4_clock_plan.spef
puts "Clock slew plan: [dict size $over] nets with pins above $target ps at TT, of $measured register clock pins"
