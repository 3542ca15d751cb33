read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(BOXES) w]

# One line per box in database units: group, corners and an optional label.
puts $file "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES
# A standard cell belongs to the unit that starts its name. Synthesis keeps
# that name on flops and clock gates only, so the units' gates and the clock,
# hold and repair buffers go with the other cells.
set htree_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    if {[$master getName] eq "rop_slice"} {
      puts $file "slice $corners $name"
    } elseif {[string match fakeregfile_* [$master getName]]} {
      puts $file "sram $corners"
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {^([^.]+)\.} $name -> group]} {
    set group other
  }
  puts $file "cell $corners $group"

  if {[regexp {^clkbuf_htree_(root|centre|spine_gate_match|.*_drive|.*_middle|.*_tap)$} $name -> stage]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict set htree_nets [$net getName] $net
    }
    if {[string match *_tap $stage]} {
      puts $file "tap $corners $name"
    }
  }
}

# H-TREE WIRES
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [dict values $htree_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        puts $file "htree [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $file
puts "[dict size $htree_nets] H-tree nets"
