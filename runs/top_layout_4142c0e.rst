Layout of 4142c0e
=================

This run lays out the top of ``4142c0e``: the RTL of ``15b7e1c`` (the order
records keep no register for their own slice's bits) and the functional
SDC of ``664327d`` (no false path through the reset synchronizer), with
the flow of ``459aac7``. It ran in a worktree of that commit on a build
folder of its own, into which the slice's build of ``23ddf1e`` was copied
(its inputs are unchanged, so none of its stages ran again), with ``make
build/rop_top/5_1_grt.odb`` on the machine of ``runs/top_layout_cce86e0.rst``,
beside that layout's own checks and a CI rehearsal. The detailed route ran
later from the global route's database (Detailed route, below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - 4142c0e at SS
     - cce86e0 at SS
   * - Synthesis
     - 100 s
     - 44,453 cells, 41,750 besides buffers, ties and macros; 8,857 flops
     - 44,772 cells, 42,284; 9,111 flops
   * - Global placement
     - 458 s
     - -215.1 ps, TNS -102,907.3 ps; 47,556 um2
     - -166.1 ps, TNS -136,886.0 ps; 47,629 um2
   * - Resize
     - 273 s
     - -11.6 ps, TNS -11.6 ps; 47,607 um2
     - 0.0 ps, TNS 0.0 ps; 47,670 um2
   * - Detailed placement
     - 32 s
     - -7.6 ps, TNS -30.3 ps
     - -3.8 ps, TNS -12.5 ps
   * - H-tree and clock tree
     - 603 s
     - register skew 48.2 ps, tap spread 7.2 ps; setup -212.1 ps
       and hold -44.7 ps before repair
     - register skew 56.9 ps, tap spread 7.2 ps; setup -160.8 ps and hold
       -46.2 ps before repair
   * - Tree repair
     - 251 s
     - -78.0 ps, TNS -5,169.0 ps; 47,926 um2
     - -55.3 ps, TNS -2,559.9 ps; 47,996 um2
   * - Global route with hold repair
     - 2,526 s
     - no overflow (22.71% of the resources used); -79.7 ps, TNS
       -17,663.2 ps; hold +1.8 ps at SS and +0.1 ps at FF; ``rst_n`` to
       ``retire1_ready`` -4.7 ps (and ``retire2_ready`` -3.9 ps);
       48,058 um2; no antenna violation
     - no overflow (22.17%); -76.9 ps, TNS -11,771.8 ps; hold +7.7 ps at
       SS and 0.0 ps at FF; ``rst_n`` paths +17.5 ps and more; 48,095 um2

The size change took 256 flops and 319 cells in all out of the netlist,
but ABC mapped the rest a little differently (215 more buffers), and the
layout reads about as ``cce86e0``'s did: worse at placement and the tree
repair by about 20 ps, and at global route -79.7 ps against -76.9 ps with
TNS half again as large. The worst path at global route runs from a
retire probe register (``probe_retire[136]``) into a fence entry's parked
handle (``u_raster_in.fence_handle_q[0][58]``). The fill stage's ECO swapped
1,049 cells to SLVT for the -73.8 ps of ``cce86e0``'s extracted route.

Unlike ``cce86e0``, the ``rst_n`` paths to the retire ready outputs miss
their 976 ps bound by up to 4.7 ps here: ``rst_n`` reaches its eleven loads
through two buffers (107.3 ps), and the AND3x1 that gates each output
drives a repair buffer with a 49 ps slew (135.0 ps). The ECO's plan reads
these paths too, but whether its swaps take them was not seen.

The databases of each stage are kept in the build folder of the run,
outside the repository.

Detailed route
--------------

The detailed route ran from the global route above with the route stage of
``e92151a``, in which only the H-tree's 18 nets keep the clock type while
the router runs, so that its priority for clock nets goes to them alone
(``flow/top/route_priority.tcl``); the flow is otherwise that of
``459aac7``. ``make top-final`` in the same worktree, fourteen threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Markers, 4142c0e (9,552 s)
     - 17,706
     - 3,437
     - 2,531
     - 147
     - 32
     - 17
     - 17
   * - Markers, cce86e0 (8,593 s)
     - 20,013
     - 3,363
     - 2,684
     - 150
     - 16
     - 10
     - 10

The 17 markers left go to the fill stage's ECO route, as on ``cce86e0``.

The H-tree rule fails on this route, on more than on ``cce86e0``.
``scripts/check_floorplan.tcl`` on ``5_2_route.odb`` (``CHECK_DB``, one
thread) reads 73.8 um on M4 and 58.0 um on M5 for the 18 nets, and four
nets off M6 and M7 beyond 1.5 um of their pins:

- ``clknet_htree_root``: 34.68 um on M5 (the clock pin's column, from the
  root buffer at the die's south edge up to y = 37.6 um), 0.23 um on M4;
- ``clknet_htree_slice0_drive``: 35.00 um on M4, 13.27 um on M5, 0.11 um
  on M3 (the row y = 125.4 um between x = 79 and 120 um);
- ``clknet_htree_slice1_drive``: 28.81 um on M4, 4.44 um on M5, 0.11 um on
  M3 (the same row east of the centre);
- ``clknet_htree_slice2_drive``: 0.15 um on M5.

The cause is in the global route, not in the detailed route. The global
route stage prints the H-tree's guides by layer: here 177.3 um on M4 and
136.8 um on M5, against 44.5 um and 45.6 um (the stacks down to the tree
cells' pins) on ``cce86e0``. A run of the stage's script up to
its first ``global_route`` on the same ``4_1_cts.odb`` (two threads, not
part of the flow) gave the same total wirelength (649,563 um) and the same
guides: ``clknet_htree_root`` 39.9 um on M5, ``clknet_htree_slice0_drive``
73.0 um on M4 and 32.5 um on M5, ``clknet_htree_slice1_drive`` 61.0 um on
M4 and 25.7 um on M5, while the other 15 nets keep to M6 and M7 beyond
their pin stacks. So ``set_routing_layers -clock M6-M7`` does not bind
those nets in this global route. That route ran 13 extra iterations to
remove overflow (6 on ``cce86e0``), and it ended with none. The same run
with ``-congestion_iterations 0 -allow_congestion`` (so with overflow left,
631,302 um) kept all 18 nets on M6 and M7 beyond their pin stacks, so it
is the global router's iterations that remove overflow that take these
nets off the clock layers. The H-tree's buffers are
where the tree stage put them (``4_1_cts.odb`` and ``5_1_grt.odb`` agree),
and the stage does not check its guides' layers, so the fault was first
seen after the detailed route. The priority of ``e92151a`` cannot mend
guides on the wrong layers; whether it keeps the H-tree on its guides' M6
and M7 where they have them cannot be told from this route alone.

Fill stage on that route, stopped
---------------------------------

``make top-final`` went on into the fill stage (flow of ``e92151a``). Its
plan, from the extracted route at SS: 496 endpoints failing setup (-86.2
ps, TNS -14,603.0 ps) and hold at FF -5.3 ps; nine rounds of SLVT swaps
(1,251 cells) brought setup to +5.5 ps with every ``rst_n`` path inside
its bound; the hold plan put buffers on 440 pins and 17 on branches; the
clock slew plan found no net above 57 ps at TT. 3,589 signal nets lost
their wires for the ECO's route. That route read 17,470 markers after its
first pass and 8,210 after its second, and stopped in its third with
DRT-1231 on two scan inputs (``u_overlap_queue.tail_q[86]`` and
``u_overlap_queue.head_q[271]``, both ``SI``). The stage took their nets'
wires off, as it does after such a stop, and began the route again. That
second attempt was stopped by hand after a few minutes, because the
layout carries the H-tree fault above and a new detailed route was to
replace it. The two stops' logs stay in the build folder, so the next fill
stage in it takes those two nets' wires off from the start (``EARLIER
STOPS`` in ``flow/top/eco_fill.tcl``).

Detailed route with the H-tree's guides
---------------------------------------

The flow of ``d5f3bab`` rewrites, before the detailed route, the guides of
each H-tree net that runs off M6 and M7 for more than one routing cell
(``flow/top/htree_guides.tcl``). On this global route it rewrites
``clknet_htree_root``, ``clknet_htree_slice0_drive`` and
``clknet_htree_slice1_drive``. ``make build/rop_top/5_2_route.odb`` ran
again from the same global route with that flow, fourteen threads:
9,570 s, peak 27.2 GB.

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Markers, 4142c0e with d5f3bab
     - 17,849
     - 3,383
     - 2,332
     - 158
     - 24
     - 18
     - 18

``scripts/check_floorplan.tcl`` on that ``5_2_route.odb`` (``CHECK_DB``,
one thread) reads, for the 18 H-tree nets, 278.0 um on M6, 317.6 um on M7,
4.7 um on M4 and 2.5 um on M5, and 17.28 um off M6 and M7 within 1.5 um of
the pins. The three rewritten nets keep to M6 and M7. The rule still
fails on one net: ``clknet_htree_slice2_drive`` has 0.15 um on M5 and two
vias at x = 89.05, y = 116.7 um. Its two pins share the row y = 124.5 um
(x = 79.0 and 119.7 um), where an M6 supply strap of the spine grid
(``flow/top/pdn.tcl``) takes most of the routing cell's M6 tracks; its
guides, all on M6 and M7, step down 8 um from that row and up again, and
the router moved from one M6 track to the next through M5 once, at a
place where its guide held M6 alone. The rewrite of ``d5f3bab`` looks at
guide layers only, so it left this net as it was.

The fill stage of ``a78def4`` mends such a net on the routed database
(``flow/top/htree_mend.tcl``): an H-tree net with wire or vias off M6 and
M7 farther than 1.5 um from its pins loses its wire and gets pin stacks
and, between its pins, M6 and M7 over a band five routing cells wide, and
the ECO route routes it again. Run by itself on this ``5_2_route.odb``
(two threads, not saved) it picks ``clknet_htree_slice2_drive`` alone.

Fill stage with the H-tree mend
-------------------------------

``make top-final`` ran on into the fill stage from that route, in a
worktree of ``e51105e`` on the same build folder, fourteen threads for the
ECO route. A first start with the mend of ``a78def4`` stopped before its
route: the ECO's edits had taken the wire off ``clknet_htree_centre``
(a tree cell beside a new hold buffer), and the mend failed on a net
without a wire. ``e51105e`` mends such nets too, and the stage was
started again.

Plan, from the extracted route: setup -88.2 ps (TNS -15,130.2 ps, 505
endpoints) at SS and hold -4.0 ps at FF; nine rounds of SLVT swaps (1,249
cells) and five slew swaps brought setup to +5.8 ps at SS; the hold plan
put buffers on 420 pins and 16 on branches (455 buffers in all); the clock
slew plan found no net above 57 ps at TT. 3,462 signal nets lost their
wires, among them those of the two scan inputs at which the stopped fill
above had stopped. The mend then took the wire off
``clknet_htree_slice2_drive`` for its M5 jog and gave band guides to it
and to the two other two-pin H-tree nets that the edits had taken the
wires off (``clknet_htree_slice1_drive`` and slice 1's gated clock); the
centre net, with six pins, kept its global route guides, all on M6 and M7.

The ECO route read 17,169 markers after its first pass and 8,120 after its
second, and stopped in its third with DRT-1231 on a pin of a net that the
ECO had not touched (``u_grant_merge.slice_q[257]``, ``D``). The stage took
that net's wire off and began the route again, as it does after such a
stop. The second attempt read 17,172 and 8,120 markers after its first
two passes (about 38 and 30 minutes) and stopped in its third pass in the
same way at another untouched pin (``u_retire_in.g_port[1].entry_q[5]``,
``SI``). The third attempt, with that net's wire off too, read 17,167 and
8,122 markers and stopped in its third pass at a third untouched pin
(``u_retire_in.g_port[1].g_queue[2].entry_q[32]``, ``D``). The fourth and
last attempt that the stage allows was started at 04:14 and ends after
the time left for landing this work, so the layout's final files and
sign-off are not in these records.

The five pins at which the ECO routes on this top stopped are all scan
flops' (``SDFHx1``) data or scan inputs, on nets that the ECO did not
touch. In the edited database of the third attempt, the first two of this
fill stage lie 0.9 um and 1.6 um from the nearest new hold buffer, outside the
reach (0.3 um in the cell's row and the rows beside it) within which the
stage takes the neighbours' wires off; the two of the stopped fill lay on
another route, so their distances here say nothing. Why the router finds
no access point for such a pin only in its third pass was not found.
