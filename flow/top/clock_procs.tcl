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
