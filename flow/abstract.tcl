source flow/common.tcl

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set tag [dict get $corner_tag $corner]

# DESIGN
set_thread_count $threads
define_corners $corner
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty -corner $corner $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty -corner $corner [string map [list "{CORNER}" $tag] $lib]
  }
}
read_db $::env(ABSTRACT_SOURCE)

# The level's own SDC without its port drivers, which write_timing_model would count into every arc.
# A routed level is read with its tree propagated and its extracted
# parasitics, so the views carry its own clock insertion.
set spef [file rootname $::env(ABSTRACT_SOURCE)].spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $::env(SDC)
  set_wire_rc_estimates
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${design}_$tag -cell_name $design $results/${design}_$tag.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
