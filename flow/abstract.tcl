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
read_db $::env(ABSTRACT_SOURCE)

# The slice's own SDC without its port drivers, which write_timing_model would count into every arc.
read_sdc $::env(SDC)
set_wire_rc_estimates
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name rop_slice_$tag -cell_name rop_slice $results/rop_slice_$tag.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/rop_slice.lef
}
