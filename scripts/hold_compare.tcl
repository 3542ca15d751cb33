source scripts/flat_load.tcl

# INPUTS
# FLAT=1 reads both levels' netlists, FLAT=0 the top alone with the slice's
# timing view, as the top's sign-off does. THROUGH lists the pins or ports
# whose worst hold paths are reported.
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/checks/views"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff"}]
set tag [dict get $flat_corner_tag $corner]

if {$::env(FLAT)} {
  flat_load $views $corner
} else {
  flat_read_libraries $corner
  read_liberty build/rop_slice/rop_slice_$tag.lib
  read_verilog $views/rop_top/netlist.v
  link_design rop_top
  read_spef $views/rop_top/$corner.spef
}
flat_open_clock_gates 0
flat_read_mode constraints/rop_top.func.sdc

# REPORT
foreach key [array names ::clock_arrival::chosen] {
  puts "reference pin: $key"
}
puts "mean arrival: [mean_clock_arrival clk]"
foreach through $::env(THROUGH) {
  set objects [get_ports -quiet $through]
  if {[llength $objects] == 0} {
    set objects [get_pins $through]
  }
  report_checks -path_delay min -through $objects -format full_clock_expanded -digits 1
}
