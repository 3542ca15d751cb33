Layout of cce86e0
=================

This run lays out main at ``cce86e0``, whose RTL is that of ``2032067``
(``runs/top_layout_2032067.rst``). The one change is in synthesis: the port
gating's kept wires lose their keep once ABC has mapped them, so the five
gates that drove only those wires are gone from the top's netlist. The
slice's netlist came out the same byte for byte, so its stages after
synthesis did not run again and its layout, views and sign-off are those of
``23ddf1e``. The run was made with ``make top-route`` in the checkout on
the build folder of the previous run, on the machine of that run (15 cores
of an Intel Xeon at 2.0 GHz, 47 GiB), at the thread counts that the
Makefile pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result at SS
   * - Synthesis
     - 90 s
     - 44,772 cells before scan, no loadless gate
   * - Scan to pins
     - 127 s
     -
   * - Placement and resize
     - 240 s and 159 s
     - worst slack 0.0 ps, TNS 0.0 ps, design area 47,670 um2 (77%);
       ``rst_n`` paths +12.8 ps and more
   * - Detailed placement
     - 27 s
     - worst slack -3.8 ps, TNS -12.5 ps
   * - H-tree and clock tree
     - 465 s
     - tap spread 7.2 ps, register skew 56.9 ps, setup -160.8 ps and hold
       -46.2 ps before repair
   * - Tree repair
     - 292 s
     - setup WNS -55.3 ps, TNS -2,559.9 ps; design area 47,996 um2
   * - Global route with hold repair
     - 1,796 s
     - no overflow (22.17% of the resources used); setup WNS -76.9 ps,
       TNS -11,771.8 ps; hold +7.7 ps at SS and 0.0 ps at FF; ``rst_n``
       paths +17.5 ps (``retire0_ready``) and more; design area
       48,095 um2 (78%); no antenna violation
   * - Detailed route
     - 8,593 s
     - 20,013, 3,363, 2,684, 150, 16, 10 and 10 violations in seven
       passes on fourteen threads, no open net

The placement met timing this time (the run of ``2032067`` read -12.8 ps
and TNS -155.1 ps on the same RTL), and every stage after it reads better
than that run at the same point: the tree repair -55.3 ps against -46.7 ps
but TNS -2.6 ns against -7.7 ns, and the global route -76.9 ps and TNS
-11.8 ns against -86.3 ps and -21.8 ns. Release 1.0 read -55.9 ps and
-3.3 ns at global route.

The worst path at global route no longer runs through the spine's reset
tree. It runs from a report FIFO's count in the overlap queue through the
append candidate's pick to the tail pointer that the append writes, 24
cells of logic, into a register behind a leaf clock gate that the tree
clocks 69 ps before the launching register::

                      472.4  472.4   clock network delay (propagated)
     2    3.3   47.9   80.8  553.2 v u_overlap_queue.g_report[2].count_q[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     ...
     1    0.6   24.2   75.2 1636.2 v _46709_/Y (OA211x2_ASAP7_75t_R)
                24.2    0.0 1636.3 v u_overlap_queue.append_tail[5]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                      403.1 1579.1   clock network delay (propagated)
                             -76.9   slack (VIOLATED)

The stage repairs hold but not setup. The ECO that follows the detailed
route swaps the cells of failing paths to SLVT on extracted parasitics, as
it did for release 1.0 from -55.9 ps.

The route left ten markers, nine M2 spacings and one short, each on a leaf
clock net from a clock gate or its copy to its registers, as on the earlier
routes. The ECO routes the nets in the last markers again.

ECO plan
--------

The fill stage's plan, on parasitics extracted from the route at SS and FF
in a session of its own::

    slack ss: setup wns -73.8 tns -8323.4, hold wns 4.9 tns 0.0
    slack ff: setup wns 143.2 tns 0.0, hold wns -5.6 tns -58.4
    SLVT round 1: 552 endpoints within 5.0 ps of setup, 931 cells swapped
    ...
    SLVT round 10: 3 endpoints within 5.0 ps of setup, 3 cells swapped
    slack ss: setup wns 2.0 tns 0.0, hold wns 4.9 tns 0.0
    slack ff: setup wns 143.2 tns 0.0, hold wns -5.6 tns -74.7
    Hold repair: 782 endpoints below 5.0 ps (from ports: 35.0 ps, from slices: 15.0 ps), 757 pins get buffers, 0 endpoints limited by setup, 25 wait for the next round

.. list-table::
   :header-rows: 1

   * - Point, SS
     - Setup WNS
     - Setup TNS
   * - Global route, estimated
     - -76.9 ps
     - -11,771.8 ps
   * - Route, extracted
     - -73.8 ps
     - -8,323.4 ps
   * - After 1,049 SLVT swaps, planned
     - +2.0 ps
     - 0.0 ps

The extracted route read about as the global route had estimated it. The
1,049 swaps are about 2.2% of the top's cells. With the clock tree's own
SLVT cells the share has not been measured yet (``make check-cell-mix``;
3.91% on release 1.0's top, against the limit of 25%). No hold buffer had to come off a failing path, no clock
net needed a slew buffer, and 757 pins get hold chains for fast-corner
misses of at most 5.6 ps. 5,202 signal nets lost their wires for the ECO's
route: the hold chains' nets, the nets of 2,872 cells beside the new
buffers and the 11 nets of the route's last markers.
