# RUN SETTINGS
set design $::env(DESIGN)
set results $::env(RESULTS)
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# KIT
set platform /opt/orfs/flow/platforms/asap7
set kit_libs build/kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# The first flavour gives the flops, clock gates, ties and clock buffers.
set vt_flavours {L R}

set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# The kit bars the x1p and xp sizes, scan flops and clock gates. DFFHQx4 has
# no scan twin, and the asynchronous flops have none either.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Once the chains are stitched, timing repair may size a scan flop up: the
# larger SDFH cells have the same pins.
set scan_flop_sizes {SDFHx2_* SDFHx3_* SDFHx4_*}

# MACROS
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

# CORNERS
# The macros have a typical view only, so it serves every corner with a 10% derate.
set corner_tag [dict create ss SS tt TT ff FF]

proc stdcell_libs {corner} {
  global vt_flavours kit_libs corner_tag
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt $vt_flavours {
    lappend files $kit_libs/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib
    lappend files $kit_libs/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib
    lappend files $kit_libs/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib
    lappend files $kit_libs/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib
    lappend files $kit_libs/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

proc stdcell_lefs {} {
  global platform vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# OPENROAD SESSION
# Reads the kit at the given corners, then a checkpoint (odb, or a netlist to
# link), then the mode's SDC. Standard cells go first so that the session's
# units are ps and fF.
proc load_design {checkpoint sdc {corners ss}} {
  global tech_lef macro_lefs macro_libs design threads dont_use corner_tag

  set_thread_count $threads
  # The kit's SIMPLE libraries carry timing groups on output pins.
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [stdcell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    # Views of hardened blocks; {CORNER} in a path stands for the corner's tag.
    if {[info exists ::env(EXTRA_LIBS)]} {
      foreach lib $::env(EXTRA_LIBS) {
        read_liberty -corner $corner [string map [list "{CORNER}" [dict get $corner_tag $corner]] $lib]
      }
    }
  }

  if {[file extension $checkpoint] eq ".v"} {
    read_lef $tech_lef
    foreach lef [stdcell_lefs] {
      read_lef $lef
    }
    foreach lef $macro_lefs {
      read_lef $lef
    }
    if {[info exists ::env(EXTRA_LEFS)]} {
      foreach lef $::env(EXTRA_LEFS) {
        read_lef $lef
      }
    }
    read_verilog $checkpoint
    link_design $design
  } else {
    read_db $checkpoint
  }

  read_constraints $sdc

  set_dont_use $dont_use
  set_wire_rc_estimates
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_design_routing_layers
  }
}

# Reads a mode's SDC. Once the tree is built (::clock_tree_built), clocks are
# propagated and the port budgets count from the mean clock arrival.
proc read_constraints {sdc} {
  # A constraint that matches nothing only warns, so any warning fails the stage.
  utl::teeStringBegin
  read_sdc $sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log warning]} {
    stage_fail "$sdc: $warning"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # The flow leaves the scan enable free, so that its tree is buffered and
  # shift paths get hold repair. Sign-off holds it in each mode.
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]

    # The scan enable only changes with the shift clock (10 ns), so its tree
    # gets eight functional periods here.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold 7 -from [get_ports scan_en]
  }
}

# ROUTING LAYERS
# Signals and clocks start on M2, and each level ends where its limits put it.
set top_routing_layer [dict create rop_slice M5 rop_top M7]

proc set_design_routing_layers {} {
  global design top_routing_layer
  set top [dict get $top_routing_layer $design]
  set_routing_layers -signal M2-$top -clock M2-$top
}

# The kit's correlated layer values, except that clock nets are estimated on
# M5: the kit's clock figure (51 ohm/um) is for the thin layers.
proc set_wire_rc_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# One line of setup and hold figures for each loaded corner, in ps.
proc report_corner_slacks {} {
  foreach corner [sta::scenes] {
    puts [format "slack %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Fails the stage on an error that the tools only warn about.
proc stage_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc save_checkpoint {name} {
  global results
  write_db $results/$name.odb.partial
  file rename -force $results/$name.odb.partial $results/$name.odb
}
