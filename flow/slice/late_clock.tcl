source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_2_route.odb $::env(SDC) {ss ff}
set block [ord::get_db_block]

# PARASITICS
# This session only finds the buffers to swap, and saves nothing: extraction
# drops the router's patch wires from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/5_3_eco.spef
}

# LATE LEAVES
# The extracted tree clocked 36 registers of the banks up to 69 ps after the
# registers' mean, against 58.8 ps allowed at the ports. The clock buffers
# above every register more than 45 ps late are swapped to their SLVT twins,
# which have the same footprint and pins, so the routing stays as it is.
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set late_limit 45.0

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc late_report {label arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts [format "%s: registers %.1f to %.1f ps at SS, mean %.1f, latest %.1f ps after it" \
    $label $earliest $latest $mean [expr {$latest - $mean}]]
  return $mean
}

set swapped {}
foreach round {1 2 3} {
  set arrivals [register_arrivals]
  set mean [late_report "Round $round" $arrivals]
  set candidates {}
  dict for {name arrival} $arrivals {
    if {$arrival - $mean <= $late_limit} {
      continue
    }
    # The buffers above the register, up to $round levels.
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    for {set level 0} {$level < $round && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend candidates [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set count 0
  foreach inst [lsort -unique $candidates] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] && ![string match *_ASAP7_75t_R $name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
    if {$twin eq "NULL"} {
      stage_fail "no SLVT twin of $name"
    }
    $inst swapMaster $twin
    lappend swapped [list [$inst getName] [$twin getName]]
    incr count
  }
  puts "Round $round: $count clock buffers swapped to SLVT"
  if {$count == 0} {
    break
  }
}
late_report "After the swaps" [register_arrivals]
set channel [open $results/5_3_swaps.txt w]
foreach swap $swapped {
  puts $channel $swap
}
close $channel
puts "SLVT clock buffers: [llength $swapped]"

