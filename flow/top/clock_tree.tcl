source flow/common.tcl
load_design $results/3_4_detail.odb $::env(SDC) {ss ff}

set block [ord::get_db_block]

# MACRO CLOCK BUFFERS
# As in the slice, each spine SRAM's clock pins get a buffer of their own
# beside them, so the tree builder clocks the SRAMs with the registers and
# not on a macro tree of their own.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set halo 1.08
set index 0
foreach cell [get_cells -filter "ref_name =~ fakeregfile_*"] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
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

  # Beside the pins, outside the SRAM's keep-out.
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
puts "Gave $index SRAMs a clock buffer"

# H-TREE
# Arm gates: the four slice gates stand at the root of their arms at the
# centre, so the slice branches stop when the unit idles. The spine gate
# stands at the spine tap, which the spine branch brings back to the centre,
# with the always-on group beside it on the ungated tap. Each of the five
# branches thus has the same cells and wire from the centre to its tap, with
# a buffer in the gate's place on the spine branch, and the gated spine logic
# and the always-on group both hang below the spine tap.
source flow/top/htree.tcl
detailed_placement

# SPINE GATE DRIVER
# The spine gate is an ICGx1 and the whole spine tree hangs below it, so a
# driver stands beside it.
set spine_gate_net [[$spine_gate findITerm GCLK] getNet]
set spine_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_spine_gate]
set spine_root_net [odb::dbNet_create $block clknet_spine_gate]
$spine_root_net setSigType CLOCK
foreach iterm [$spine_gate_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $spine_root_net
  }
}
[$spine_driver findITerm A] connect $spine_gate_net
[$spine_driver findITerm Y] connect $spine_root_net
lassign [$spine_gate getLocation] x y
$spine_driver setLocation [expr {$x + [[$spine_gate getMaster] getWidth]}] $y
$spine_driver setPlacementStatus PLACED

# LEAF GATES
# Each leaf gate drives its registers through one buffer at their centre,
# which is a level less than the tree builder gives them.
set leaf_gates {}
foreach net [list $spine_root_net $always_on_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_gates $inst
    }
  }
}
set leaf_count 0
foreach gate $leaf_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [llength [$gated_net getITerms]] < 2} {
    continue
  }
  set x 0
  set y 0
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend loads $iterm
    }
  }
  set master [expr {[llength $loads] > 16 ? "BUFx12f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_leaf_$leaf_count]
  set net [odb::dbNet_create $block clknet_leaf_$leaf_count]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  incr leaf_count
}
global_connect
detailed_placement
puts "Gave $leaf_count leaf gates a buffer"

# TREE BELOW THE TAPS
# The builder is given the spine gate's net and the always-on net, and
# builds nothing above them. The slice taps need no tree.
clock_tree_synthesis -clk_nets [list [$spine_root_net getName] [$always_on_net getName]] \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -macro_clustering_size 20 -macro_clustering_max_diameter 80

# LEGALIZATION
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal"
}

# ARRIVALS
# Late arrival of the rising clock edge at a pin in one corner, in ps.
proc corner_arrival {pin corner} {
  # Reading the property brings the pin's arrivals up to date.
  get_property $pin arrival_max_rise
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# Clock pins of the top's own registers, without clock gates and macros.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER GROUPS
# The always-on registers are those reached from the always-on net without
# passing the spine gate.
set reached [list $always_on_net]
for {set index 0} {$index < [llength $reached]} {incr index} {
  foreach iterm [[lindex $reached $index] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [[$inst getMaster] getType] eq "CORE" && [$output getNet] ne "NULL"
        && ([string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]])} {
      if {[$output getNet] ni $reached} {
        lappend reached [$output getNet]
      }
    }
  }
}
set always_on_insts {}
foreach net $reached {
  foreach iterm [$net getITerms] {
    lappend always_on_insts [$iterm getInst]
  }
}
set always_on_pins {}
set other_pins {}
foreach pin [register_clock_pins] {
  if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] in $always_on_insts} {
    lappend always_on_pins $pin
  } else {
    lappend other_pins $pin
  }
}
puts "Always-on group: [llength $always_on_pins] registers"

# First clock gate above a clock pin, through the tree's buffers.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Adds buffers after the driver of a net until the mean SS arrival of one
# group of clock pins comes within 10 ps of another's. Returns the count.
proc delay_group {net_name cell late_pins early_pins label} {
  global block
  set count 0
  while {$count < 20} {
    set late_mean [mean [lmap pin $late_pins {corner_arrival $pin ss}]]
    set early_mean [mean [lmap pin $early_pins {corner_arrival $pin ss}]]
    puts [format "%s: %.1f ps against %.1f ps" $label $early_mean $late_mean]
    if {$late_mean - $early_mean < 10.0} {
      break
    }
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $cell -net $net_name -location $location \
      -buffer_name clkbuf_delay_${net_name}_$count -net_name clknet_delay_${net_name}_$count
    incr count
    estimate_parasitics -placement
  }
  return $count
}

# REGISTER TREE DEPTH
# The builder puts the leaf gates and the registers on two trees from the
# spine gate and does not balance them against each other here, so the
# register tree is delayed at its root to the gated registers' mean.
set direct_pins {}
set gated_pins {}
foreach pin $other_pins {
  if {[gate_above [sta::sta_to_db_pin $pin]] eq $spine_gate} {
    lappend direct_pins $pin
  } else {
    lappend gated_pins $pin
  }
}
set register_tree_net "[$spine_root_net getName]_regs"
if {[$block findNet $register_tree_net] ne "NULL" && [llength $direct_pins] > 0} {
  set count [delay_group $register_tree_net BUFx12f_ASAP7_75t_L $gated_pins $direct_pins "direct registers"]
  puts "Added $count delay buffers at the root of the register tree"
}

# ALWAYS-ON DEPTH
# The always-on group sees the port valids and must stand near the mean
# arrival, which lies below the spine gate and a deeper tree, so it is
# delayed at its root in the same way.
set count [delay_group [$always_on_net getName] BUFx4_ASAP7_75t_L $other_pins $always_on_pins "always-on group"]
puts "Added $count delay buffers ahead of the always-on group"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Tap arrivals, insertion and skew at both corners.
proc report_tree {label} {
  global tap_pins
  foreach corner {ss ff} {
    set arrivals {}
    foreach name $tap_pins {
      set arrival [corner_arrival [get_pins $name] $corner]
      lappend arrivals $arrival
      puts [format "tap %s %s %-36s %7.1f ps" $label $corner $name $arrival]
    }
    puts [format "tap spread %s %s: %.1f ps" $label $corner \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    set register_arrivals [lmap pin [register_clock_pins] {corner_arrival $pin $corner}]
    set latest [tcl::mathfunc::max {*}$register_arrivals]
    set earliest [tcl::mathfunc::min {*}$register_arrivals]
    puts [format "registers %s %s: latest %.1f ps, earliest %.1f ps, mean %.1f ps, skew %.1f ps" $label $corner \
      $latest $earliest [mean $register_arrivals] [expr {$latest - $earliest}]]
  }
}
report_tree built
report_clock_skew -digits 1
report_corner_slacks

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass. Hold keeps a margin for extraction and for flat timing.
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
report_tree repaired

save_checkpoint 4_1_cts
