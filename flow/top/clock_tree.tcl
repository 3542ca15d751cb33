source flow/common.tcl
load_design $results/3_4_detail.odb $::env(SDC) {ss ff}

set block [ord::get_db_block]

# SLVT TREE
# The tree's own cells are SLVT: the H-tree buffers, the spine gate and its
# driver, the buffers that the builder adds, the leaf gates and the SRAMs'
# clock buffers. Delay buffers that only balance one group against another
# stay LVT. With LVT cells throughout, the flat insertion of the first
# routed top was 597.2 ps at SS against the 595 ps limit, and the next tree
# put the top's latest register at 603.4 ps before routing (placement
# parasitics); on one scratch placement the LVT tree gave 642.2 ps, and
# the same tree with SLVT cells 531.5 ps. The tree
# stages load the SLVT buffers and gates (top.mk), and the repairs keep
# away from SLVT.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# MACRO CLOCK BUFFERS
# As in the slice, each spine SRAM's clock pins get a buffer of their own
# beside them, so the tree builder clocks the SRAMs with the registers and
# not on a macro tree of their own.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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
set macro_buffer_count $index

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
set spine_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_spine_gate]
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

# LEAF GATE SPLITTING
# A leaf gate of many registers spread over the spine needs a deep tree of
# its own. Its registers are cut by halving the longer side of their box
# until each group holds at most 16 and spans at most 12 um either way, and
# each group gets a gate at its centre: the gate itself for the first, a
# copy on the same clock, enable and test enable for the others. With groups
# of 24 the gates that drive their registers directly (below) gave 78.4 ps
# of clock slew at TT at 33 register clock pins, over the 60 ps limit; with
# 16 and no bound on the span, groups of 10 to 17 registers stretched over
# the spine still gave up to 101.6 ps at 32 pins (placement parasitics),
# the worst at a gate that stood away from its own group.
proc split_groups {sinks limit extent} {
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($width, $height) <= $extent)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
    [split_groups [lrange $sorted $half end] $limit $extent]]
}

set arm_gates [concat $slice_gates [list $spine_gate]]
set leaf_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
$spine_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set gate_copies 0
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $arm_gates} {
    lappend leaf_gates $inst
  }
}
foreach gate $leaf_gates {
  $gate swapMaster $leaf_gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_groups $sinks 16 [ord::microns_to_dbu 12.0]]
  set first [lindex $groups 0]
  set sum_x 0
  set sum_y 0
  foreach entry $first {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  if {[llength $first] > 0} {
    $gate setLocation [expr {round($sum_x / double([llength $first]))}] [expr {round($sum_y / double([llength $first]))}]
  }
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $leaf_gate_master "[$gate getName]_copy$gate_copies"]
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$gate_copies"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / double([llength $group]))}] [expr {round($sum_y / double([llength $group]))}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
detailed_placement
puts "Leaf gates: [llength $leaf_gates], copies added: $gate_copies"

# TREE BELOW THE SPINE TAP
# With -clk_nets the builder builds nothing below a clock gate and balances
# nothing, and without it the H-tree is buffered again. So for the build the
# spine gate's driver and the always-on buffer are made clock sources of
# their own, and the port's clock is taken away. The builder then balances
# the leaf gates' trees against the ungated registers as it does in the
# slice. The SDC is read again after the build.
set spine_driver_pin [get_pins [$spine_driver getName]/Y]
set always_on_pin [get_pins clkbuf_htree_always_on/Y]
delete_clock [get_clocks clk]
create_clock -name spine_tree -period 1176 $spine_driver_pin
create_clock -name always_on_tree -period 1176 $always_on_pin
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40 -repair_clock_nets
delete_clock [get_clocks {spine_tree always_on_tree}]
read_constraints $::env(SDC)

# LEAF GATE TREES
# Below a leaf gate the builder adds a tree of its own, which put the gate's
# clock pin about 200 ps ahead of its registers, and the gate's enable path
# lost that much. A gate of up to 32 registers drives them without a tree,
# which leaves it about 50 ps ahead.
set direct_gates 0
set removed_buffers 0
set direct_set [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $arm_gates} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  # The gate's tree: its buffers, and the clock pins that they reach.
  set tree_buffers {}
  set sinks {}
  set pending [list $gated_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
        lappend tree_buffers $load
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] > 32} {
    continue
  }
  dict set direct_set [$inst getName] 1
  if {[llength $tree_buffers] == 0} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
  }
  incr direct_gates
}
puts "Leaf gates driving their registers directly: $direct_gates ($removed_buffers tree buffers removed)"

# PADDING
# The builder pads gates whose trees it finds shallow with delay buffers
# above them (delaybuf_*). Once every gate of up to 32 registers drives them
# directly, that padding only makes some registers late: 39 registers
# behind single-register gate copies came 30 to 55 ps after the mean, and
# the latest at 531.5 ps (SS, placement parasitics, scratch placement). A
# padding buffer whose loads are all such gates is taken out, from the
# gates upwards, until none is left.
set removed_padding 0
set changed 1
while {$changed} {
  set changed 0
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  foreach pad $pads {
    set out [[$pad findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {![dict exists $direct_set [[$iterm getInst] getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {[llength $loads] == 0} {
      continue
    }
    set upstream [[$pad findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
    foreach iterm $loads {
      $iterm connect $upstream
    }
    incr removed_padding
    set changed 1
  }
}
# On the scratch placement this took 75 buffers out, and the latest
# register to 501.7 ps with a skew of 50.1 ps at SS.
puts "Padding buffers removed above directly driving gates: $removed_padding"
detailed_placement
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal"
}

source flow/top/clock_procs.tcl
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
# spine gate's driver and does not balance them against each other, so the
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

# GATE TREE DEPTH
# Without their own trees the gated registers can come earlier than the
# direct ones. Then the leaf gates' tree is delayed where it leaves the
# direct registers' tree, which also gives each gate's enable path that time
# back.

# Clock nets from the spine gate's driver down to a pin.
proc nets_above {iterm} {
  global spine_root_net
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $spine_root_net} {
    set nets [linsert $nets 0 $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return {}
  }
  return [linsert $nets 0 $net]
}

set gate_tree_pin ""
set gate_nets {}
foreach gate $leaf_gates {
  set gate_nets [nets_above [$gate findITerm CLK]]
  if {[llength $gate_nets] > 0} {
    break
  }
}
if {[llength $gate_nets] > 0 && [llength $direct_pins] > 0} {
  set register_nets [nets_above [sta::sta_to_db_pin [lindex $direct_pins 0]]]
  set shared 0
  while {$shared < [llength $gate_nets] && $shared < [llength $register_nets]
         && [lindex $gate_nets $shared] eq [lindex $register_nets $shared]} {
    incr shared
  }
  if {$shared > 0 && $shared < [llength $gate_nets]} {
    set branch_net [lindex $gate_nets $shared]
    set branch_driver [[$branch_net getFirstOutput] getInst]
    set gate_tree_pin [$branch_driver findITerm A]
  }
}
set count 0
while {$gate_tree_pin ne "" && $count < 10} {
  set gated_mean [mean [lmap pin $gated_pins {corner_arrival $pin ss}]]
  set direct_mean [mean [lmap pin $direct_pins {corner_arrival $pin ss}]]
  puts [format "gated registers: %.1f ps against %.1f ps" $gated_mean $direct_mean]
  if {$direct_mean - $gated_mean < 10.0} {
    break
  }
  set net [$gate_tree_pin getNet]
  set location [lmap value [[$gate_tree_pin getInst] getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
    -load_pins [get_pins [string cat [[$gate_tree_pin getInst] getName] / [[$gate_tree_pin getMTerm] getName]]] \
    -location $location -buffer_name clkbuf_gate_delay_$count -net_name clknet_gate_delay_$count
  incr count
  estimate_parasitics -placement
}
puts "Added $count delay buffers at the root of the leaf gates' tree"

# ALWAYS-ON DEPTH
# The always-on group sees the port valids and must stand near the mean
# arrival, which lies below the spine gate and a deeper tree, so it is
# delayed at its root in the same way.
set count [delay_group [$always_on_net getName] BUFx4_ASAP7_75t_L $other_pins $always_on_pins "always-on group"]
puts "Added $count delay buffers ahead of the always-on group"

# SLICE BRANCH DEPTH
# A slice's own tree is shallower than the spine's, so each slice branch
# gets the same number of buffers below its tap until the slice registers'
# mean arrival (tap, then the slice's own mean from its tree stage) is
# within 10 ps of the spine registers' mean.
set slice_log [open build/rop_slice/logs/4_1_cts.log]
if {![regexp {Registers arrive at [0-9.]+ to [0-9.]+ ps, ([0-9.]+) on average} [read $slice_log] -> slice_mean]} {
  stage_fail "no register arrival in the slice's tree log"
}
close $slice_log
set spine_mean [mean [lmap pin $other_pins {corner_arrival $pin ss}]]
set slice_count 0
while {$slice_count < 12} {
  set tap_mean [mean [lmap name $slices {corner_arrival [get_pins $name/clk] ss}]]
  puts [format "slice registers: %.1f ps against %.1f ps" [expr {$tap_mean + $slice_mean}] $spine_mean]
  if {$spine_mean - ($tap_mean + $slice_mean) < 10.0} {
    break
  }
  foreach name $slices {
    set pin [[$block findInst $name] findITerm clk]
    set net [$pin getNet]
    set label [string map {u_ {}} $name]
    set driver [[$net getFirstOutput] getInst]
    set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
    $net setDoNotTouch 0
    $driver setDoNotTouch 0
    # A delay cell, so LVT like the other balancing buffers.
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -location $location \
      -buffer_name clkbuf_htree_${label}_delay_$slice_count -net_name clknet_htree_${label}_delay_$slice_count
    $net setDoNotTouch 1
    $driver setDoNotTouch 1
    set delay_net [$pin getNet]
    $delay_net setDoNotTouch 1
    [[$delay_net getFirstOutput] getInst] setDoNotTouch 1
  }
  incr slice_count
  estimate_parasitics -placement
}
puts "Added $slice_count delay buffers below each slice tap"

# SRAM CLOCK DEPTH
# In the signed-off build of 67a0b35 the latest flat sink was the SRAM
# u_queue_ram1 at 527.4 ps at SS, 105.8 ps after the earliest slice
# register, over the 100 ps skew limit. The builder takes each SRAM's clock
# buffer as the root of a clock net of its own and gives the SRAM's two
# clock pins a buffer each below it (clkbuf_1_*_clknet_macro_*), so the
# pins came two buffers after the registers: at this stage of the build of
# e44a9c4 they arrived at about 510 ps against a register mean of 478.1 ps
# (placement parasitics). That level is taken out, so the SRAM's own buffer
# drives both pins again.
set collapsed 0
for {set i 0} {$i < $macro_buffer_count} {incr i} {
  set macro_net [$block findNet clknet_macro_$i]
  set pending [list $macro_net]
  set tree_buffers {}
  set sram_terms {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
        lappend tree_buffers $load
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        lappend sram_terms $iterm
      }
    }
  }
  foreach iterm $sram_terms {
    $iterm disconnect
    $iterm connect $macro_net
  }
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr collapsed
  }
}
puts "Buffers taken out between the SRAMs' clock buffers and their pins: $collapsed"
estimate_parasitics -placement

# A buffer whose SRAM pins still arrive more than 30 ps after the top
# registers' mean is moved up the tree one net at a time, to the input of
# the buffer that drove it, while that makes its pins earlier; it never
# climbs above a clock gate or onto the H-tree.
set register_mean [mean [lmap pin [concat $other_pins $always_on_pins] {corner_arrival $pin ss}]]
set hoisted 0
for {set i 0} {$i < $macro_buffer_count} {incr i} {
  set buffer [$block findInst clkbuf_macro_$i]
  set sram_pins [get_pins -of_objects [get_nets clknet_macro_$i] -filter "direction == input"]
  set late [tcl::mathfunc::max {*}[lmap pin $sram_pins {corner_arrival $pin ss}]]
  set start $late
  for {set level 0} {$level < 3 && $late - $register_mean > 30.0} {incr level} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} {
      break
    }
    set driver [$driver_term getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [string match clkbuf_htree_* [$driver getName]]
        || [$driver isDoNotTouch] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || [$upper isDoNotTouch]} {
      break
    }
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set moved [tcl::mathfunc::max {*}[lmap pin $sram_pins {corner_arrival $pin ss}]]
    if {$moved >= $late} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set late $moved
    incr hoisted
  }
  puts [format "SRAM clock pins behind clkbuf_macro_%d: %s, latest %.1f ps, now %.1f ps (register mean %.1f ps)" \
    $i [llength $sram_pins] $start $late $register_mean]
}
puts "SRAM clock buffers moved up one net: $hoisted times"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

report_tree built
report_clock_skew -digits 1
report_corner_slacks
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

save_checkpoint 4_1_tree
