# BULK HOLD REPAIR
# OpenROAD's hold repair recomputed the required times of both corners at
# every move and did not finish on this block. Here one timing update finds
# every endpoint that fails hold at either corner, and each gets a chain of
# hold buffers. The chain goes on the pin nearest the endpoint, along the
# worst hold path, whose setup slack can take it: an endpoint whose short
# path shares its last gates with a long one is mended further up, where the
# two paths part. One HB4xp67 adds about 70 ps at SS and 36 ps at FF to a
# hold path and 85 ps to a setup path at SS. The kit's dont-use list bars
# the hold buffers with the other xp sizes, and they are freed here.
set hold_cell HB4xp67_ASAP7_75t_L
set hold_delay [dict create ss 70.0 ff 36.0]
set hold_setup_cost 85.0
# Every failing endpoint gets enough buffers to clear the margin. At global
# route a margin of 10 ps left hold at -14.1 ps at FF, and extraction then
# took the worst endpoints a further 7 ps (FF) to 22 ps (SS) lower, to -21.5
# and -18.3 ps, so the margin is now 20 ps. Chains for every endpoint below
# the margin, not only the failing ones, were tried too: 7,215 endpoints
# and 6,920 pins in the first round, where 1,341 failed in the earlier build,
# which would have cost several times the hold-buffer
# area and more crowding along the spine, so that was dropped.
set hold_margin 20.0
set hold_setup_reserve 20.0

# Returns {pin count} pairs, at most one for each pin. Setup slacks are
# those of one timing update, so two chains must never meet on one path: an
# endpoint whose path holds a pin already planned in this round, or whose
# chosen pin lies on a path already planned, waits for the next round.
# Endpoints whose hold slack is below the limit (ps) get chains: 0 at global
# route, above it in the ECO, since a route moves hold slack by a few ps.
# Paths from input ports may have a limit of their own (port_limit): the
# ports' delays count from the register nearest the mean clock arrival,
# which a session with several corners picks for all of them at once and
# the sign-off for each corner alone. On the route of eabfb9d that register
# was 11.6 ps later at FF in the flow's final session than in the sign-off
# run, whose port paths then failed hold by 13.8 ps where the flow read 2.3.
# Paths that start at a slice's output may have a limit of their own too
# (slice_limit): the slice's timing view gives its clock-to-output arcs with
# the slice's late derate in them, and the top takes its early derate off
# that, so the top reads these paths longer than flat timing does (7.9 ps at
# FF on slice 2's cfg_out_data[11] at 904e9d4). An endpoint with a limit of
# its own gets chains up to that limit, or up to the margin if it is higher.
proc hold_plan {{limit 0.0} {port_limit ""} {slice_limit ""}} {
  global hold_delay hold_setup_cost hold_margin hold_setup_reserve
  set search $limit
  foreach other [list $port_limit $slice_limit] {
    if {$other ne ""} {
      set search [expr {max($search, $other)}]
    }
  }

  # Paths first, slacks after: a slack query can free the path objects.
  set records {}
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $search] {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_property $point pin]
      }
      set slack [get_property $end slack]
      set start [lindex $pins 0]
      set own_limit $limit
      if {$port_limit ne "" && [get_ports -quiet [get_full_name $start]] ne ""} {
        set own_limit $port_limit
      } elseif {$slice_limit ne "" && [get_property [get_cells -quiet -of_objects $start] ref_name] eq "rop_slice"} {
        set own_limit $slice_limit
      }
      if {$slack >= $own_limit} {
        continue
      }
      lappend records [list $corner [get_full_name [$end pin]] $slack $pins [expr {max($hold_margin, $own_limit)}]]
    }
  }

  # The number of buffers each endpoint needs is the larger of the two
  # corners' counts, and its path is the one of the corner that asks more.
  set needs {}
  foreach record $records {
    lassign $record corner endpoint slack pins margin
    set count [expr {int(ceil(($margin - $slack) / [dict get $hold_delay $corner]))}]
    if {![dict exists $needs $endpoint] || [lindex [dict get $needs $endpoint] 0] < $count} {
      dict set needs $endpoint [list $count $pins]
    }
  }

  set plan {}
  set claimed {}
  set limited 0
  set deferred 0
  dict for {endpoint need} $needs {
    lassign $need count pins
    set names [lmap pin $pins {get_full_name $pin}]
    set blocked 0
    foreach name $names {
      if {[dict exists $plan $name]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr deferred
      continue
    }

    # The first point starts the path (a launching clock pin or a port) and
    # takes no buffer.
    set best ""
    set best_allowed 0
    foreach pin [lreverse [lrange $pins 1 end]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set room [expr {[get_property $pin slack_max] - $hold_setup_reserve}]
      set allowed [expr {min($count, int(floor($room / $hold_setup_cost)))}]
      if {$allowed > $best_allowed} {
        set best $pin
        set best_allowed $allowed
      }
      if {$allowed >= $count} {
        break
      }
    }
    if {$best_allowed < $count} {
      incr limited
    }
    if {$best eq ""} {
      continue
    }
    set name [get_full_name $best]
    if {[dict exists $claimed $name]} {
      incr deferred
      continue
    }
    dict set plan $name $best_allowed
    foreach other $names {
      dict set claimed $other 1
    }
  }
  puts "Hold repair: [dict size $needs] endpoints below $limit ps (from ports: $port_limit ps, from slices: $slice_limit ps),\
    [dict size $plan] pins get buffers, $limited endpoints limited by setup, $deferred wait for the next round"
  return $plan
}

# Inserts the chains and returns the nets that changed. Each buffer stands
# at its load pin and is legalized afterwards.
proc hold_insert {plan prefix} {
  global hold_cell
  set block [ord::get_db_block]
  set touched {}
  set inserted 0
  dict for {name count} $plan {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      lappend touched [[$iterm getNet] getName]
      insert_buffer -buffer_cell $hold_cell -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      lappend touched [[$iterm getNet] getName]
      incr inserted
    }
  }
  puts "Hold repair: $inserted buffers inserted"
  return [lsort -unique $touched]
}

# Legalizes the new buffers, named with the prefix, with every other cell
# held in place.
proc hold_legalize {prefix} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  check_placement -verbose
  set placement_log [utl::teeStringEnd]
  if {[regexp {\[ERROR DPL} $placement_log]} {
    stage_fail "placement is not legal after the hold buffers"
  }
}
