Layout of 4142c0e, to global route
==================================

This run lays out the top of ``4142c0e``: the RTL of ``15b7e1c`` (the order
records keep no register for their own slice's bits) and the functional
SDC of ``664327d`` (no false path through the reset synchronizer), with
the flow of ``459aac7``. It ran in a worktree of that commit on a build
folder of its own, into which the slice's build of ``23ddf1e`` was copied
(its inputs are unchanged, so none of its stages ran again), with ``make
build/rop_top/5_1_grt.odb`` on the machine of ``runs/top_layout_cce86e0.rst``,
beside that layout's own checks and a CI rehearsal. It stops at global
route: the detailed route (8,593 s on ``cce86e0``) and the fill stage
(10,268 s) did not fit in the time left before landing.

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

Not run: the detailed route, the fill stage and its ECO, the final files,
the sign-off and the own checks on this layout. The databases of each
stage are kept in the build folder of the run, outside the repository.
