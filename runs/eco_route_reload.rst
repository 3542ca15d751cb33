Why the ECO's route costs a whole route
======================================

The issue on closure asks for an ECO route that keeps the wires it did not
touch, and so takes less time. The top's ECO keeps them since ``bd25183``
(5,441 nets lose their wires, the other 41,000 or so keep theirs), yet it
took as long as before: its first pass read 17,366 violations where the
route stage's first pass read 18,512, and each pass took about as long as a
pass of the route stage (``runs/top_signoff_fourth.rst``). This run asks
the router what one pass costs when nothing at all has changed.

The run
-------

On the slice's route database of the rebuild at ``c9861e3`` on a new
machine (``build/rop_slice/5_2_route.odb``; the route stage itself ended
with 0 violations in eight passes, 10,326, 2,065, 1,669, 135, 19, 18, 18
and 0, the same counts as the rebuild at ``51570dc``), a session of its own
loaded the database unchanged and ran one router pass, with the same
thread count as the route stage (eight) and the same layers
(``set_routing_layers`` from ``flow/common.tcl``)::

    load_design build/rop_slice/5_2_route.odb constraints/rop_slice.func.sdc
    detailed_route -output_drc reroute_drc.rpt -drc_report_iter_step 1 -droute_end_iter 0 -verbose 1

The script and its log were kept outside the repository; no database was
written. What the router printed::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 262 violations.
    [INFO DRT-0199]   Number of violations = 262.
    [INFO DRT-0267] cpu time = 01:40:08, elapsed time = 00:13:16, memory = 7810.46 (MB), peak = 9711.62 (MB)

against the route stage's own first pass on the empty layout::

        Completing 100% with 8218 violations.
    [INFO DRT-0267] cpu time = 01:47:09, elapsed time = 00:14:02, memory = 6915.02 (MB), peak = 8426.30 (MB)

Reading
-------

- A pass over a finished, unchanged route took 13 min 16 s, 94% of the
  time of the first pass that routed the slice from nothing (14 min 02 s),
  and as much processor time. The router that OpenROAD installs here
  treats a database with wires as incremental and, in its first three
  passes, routes only nets without wires (its source, ``FlexDR::main``:
  ``RipUpMode::INCR`` while ``iter_ <= 2``); but each pass still builds
  every worker of the die and checks every shape in it. So the cost of the
  ECO's route is set by the number of passes over the die, not by the
  number of nets it routes again. Keeping the untouched wires cannot make
  the route much faster; fewer passes can.
- The unchanged route, read back in a new session, shows 262 markers that
  the route stage's last pass did not: all of them metal spacings, 184 on
  M2, 77 on M1 and one on M3; 181 between a supply rail and a signal net,
  and most of the nets are clock nets (``clknet_*``, ``clk``,
  ``delaynet_8_clk``). Where they come from (the clock nets' spacing rule
  as read back, or the access points chosen again in the new session) was
  not found. On the top the same reading is larger: 10,002 M1 and M2
  markers on the filled database (``runs/top_clock_slew.rst``), and a
  first ECO pass of 17,366. These markers are what the ECO's later passes
  work through, as well as its own nets.

What follows
------------

The route-time item stays open. The ECO's route can be shortened only by
needing fewer passes over the die: hold repair before the detailed route
with the margin that extracted parasitics take from it, so that the
post-route plan has no or few edits; and, where the plan is empty, no ECO
route at all. Neither was built or run: each would need the top's global
and detailed route run again (about two and a half hours on this machine)
beside the rebuild that the release waits for.
