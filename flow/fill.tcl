source flow/common.tcl
set ::clock_tree_built 1
load_design $results/5_2_route.odb $::env(SDC)

# FILL
# Every free site gets a filler, so the wells and rails run unbroken along
# each row. Fillers carry only the rails, so the routing stays as it is. The
# placer matches each gap's threshold implant, so every flavour in use needs
# its own fillers.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $placement_log]} {
  stage_fail "placement is not legal after fill"
}

report_design_area
save_checkpoint 5_3_fill
