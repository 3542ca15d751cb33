source flow/common.tcl
load_design $results/3_2_stitch.odb $::env(SDC)

# PORT BUFFERS
buffer_ports

# RESET TREE
# The synchronous reset reaches the reset gating of every register, and
# repair buffers such a net as a chain about a dozen deep. The reset gets a
# balanced tree instead: its loads are split by median into quarters until a
# quarter is small enough for one leaf buffer, and each split point gets a
# buffer at the centre of what it drives. Placement's buffers on the net are
# removed first.
set reset_port rst_n
set reset_leaf_loads 24

proc reset_repeaters {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend found [get_full_name $cell]
      lappend found {*}[reset_repeaters [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $found
}

proc pin_location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Splits {pin x y} entries at the median of x or y, whichever spreads wider.
proc halves {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $entries]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Returns the {pin x y} entries that the level above must drive.
proc reset_subtree {net entries level} {
  global reset_leaf_loads reset_buffer_count
  if {[llength $entries] > $reset_leaf_loads} {
    set driven {}
    foreach half [halves $entries] {
      foreach quarter [halves $half] {
        lappend driven {*}[reset_subtree $net $quarter [expr {$level + 1}]]
      }
    }
    if {$level == 0} {
      return $driven
    }
    set entries $driven
  }
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  incr reset_buffer_count
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins [lmap entry $entries {lindex $entry 0}] \
    -location [list $x $y] -buffer_name reset_buffer_$level -net_name reset_net_$level]
  return [list [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]]
}

set reset_buffer_count 0
if {[llength [get_ports -quiet $reset_port]] > 0} {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $reset_port] -filter "direction == input"]]
  set reset_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  set repeaters [reset_repeaters $reset_net]
  if {[llength $repeaters] > 0} {
    remove_buffers {*}$repeaters
  }
  set reset_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  set loads [get_pins -of_objects $reset_net -filter "direction == input"]
  if {[llength $loads] > 4 * $reset_leaf_loads} {
    set entries [lmap pin $loads {list $pin {*}[pin_location $pin]}]
    set driven [reset_subtree [get_full_name $reset_net] $entries 0]
    puts "Reset tree: [llength $loads] loads, $reset_buffer_count buffers, [llength $driven] at the root"
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Ideal clocks, so this only mends what placement and sizing can; the tree's
# own skew is judged after it is built.
repair_timing -setup -skip_last_gasp

# Cloning and resizing can leave slew behind on the scan enable's tree.
repair_design
estimate_parasitics -placement

# CONSTRAINT CHECKS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[string length [string trim $setup_log]] > 0} {
  stage_fail "check_setup is not clean"
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

save_checkpoint 3_3_resize
