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

ECO route
---------

The fill stage's first run (``make top-final`` at ``7203e4c``, fourteen
threads) applied the plan and took the wires off those 5,202 nets. Its
route read 18,417 markers after the first pass (36 minutes) and 7,226
after the second (42 minutes), and stopped 24 minutes into the third at a
pin without an access point::

    [ERROR DRT-1231] Pin u_retire_in.g_port\[2\].g_queue\[2\].entry_q\[35\]$_SDFFE_PN0P_/D does not have access point

The pin's net (``_42974_``, nine pins) had kept its wires: no new buffer
stands within a micron of that flop. The pin access step before the first
pass had found an access point for every pin (``stdCellPinNoAp = 0``).
The stage's retry, which takes such a pin's net off and routes again, then
stopped with "no cell for the pin": it looked the cell up with the name's
backslashes taken out, while the database keeps the escapes of
generate-block brackets. ``459aac7`` looks the name up as printed first,
and takes off from the start the net of any pin at which an earlier ECO
route in the same build folder stopped. The stage's second run, on the same
plan and edits with that one net more (5,203 nets without wires), routed
clean in eight passes on fourteen threads (2 h 39 min; the stage 10,268 s)::

    [INFO DRT-0199]   Number of violations = 18417.     (39 minutes)
    [INFO DRT-0199]   Number of violations = 7227.      (45 minutes)
    [INFO DRT-0199]   Number of violations = 6884.      (35 minutes)
    [INFO DRT-0199]   Number of violations = 116.       (25 minutes)
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.         (10 minutes)
    Router violations after the ECO: 0, see build/rop_top/5_3_eco_drc.rpt
    [INFO ANT-0001] Found 0 pin violations.

The four markers of the sixth and seventh passes were M2 spacings between a
flop and a leaf clock net, as in the route stage; the eighth pass cleared
them. The third pass went past the point where the first run had stopped.
The stage's first two passes read the same counts as the first run's
(18,417; then 7,227 against 7,226), so the net taken off in advance changed
little.

The final files (``flow/final.tcl``, 356 s) read, on the SPEF extracted per
corner::

    Design area 48174 um^2 78% utilization.
    slack ss: setup wns 1.1 tns 0.0, hold wns 17.4 tns 0.0
    slack tt: setup wns 106.5 tns 0.0, hold wns 9.0 tns 0.0
    slack ff: setup wns 143.2 tns 0.0, hold wns 3.2 tns 0.0

The ECO plan had read +2.0 ps at SS after its swaps; the routed chains and
the new route cost 0.9 ps of it.

Sign-off
--------

With the views written (``make views``, one session a corner), the top's
sign-off ran on this layout in the checkout of ``459aac7`` with the slice's
verdict of ``bbe2d45`` (``signoff run signoff/rop_top.toml --out
build/signoff/rop_top -j 10 --record``, about 50 minutes)::

    FAIL  size         1 of 2 items passed, 62 s
            fail cells: 42284 cells (at most 42000), buffers and ties aside; 28000 planned
    FAIL  exceptions   2 of 3 items passed, 1778 s
            fail paths: 1 of 8 exceptions match no path in any mode: set_false_path at constraints/rop_top.func.sdc:71
    PASS  drc          3 of 3 items passed, 2872 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rop_slice: build/signoff/rop_slice/report.json says PASS, but changed since: rtl/raster_in.sv
    SIGNOFF FAIL rop_top (not signed off): 26 passed; failed: size, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

The other 26 checks passed: setup +1.1 ps at SS, hold +3.2 ps at FF, the
clock slew 38.2 ps at TT (0 of 9,113 pins over 60 ps), port skew 24.0 ps at
most, IR drop 1.98% (VDD) and 1.94% (VSS), routing, LVS by tracing, and
the deck on 136 of the die's 676 windows. The bench passed 15 of 15,
mutants 27 of 30 and control 19 of 20 (survivors 16, 19, 22 and 90, as
before), coverage 99.86% of lines and 99.52% of branches. The figures are
in the run's report and were not kept in ``runs/signoff.csv``, which holds
those of release 1.0.

The three failures:

- ``levels`` is an error of the run, not of the layout: the checkout's
  ``rtl/raster_in.sv`` was edited (the size change below) while the run went
  on, and the check, which reads the files at the end, found it changed since
  the slice's verdict. With the file of ``459aac7`` back in place, ``signoff
  run signoff/rop_top.toml --only levels`` passed, 1 of 1.
- ``size``: the top's synthesized netlist holds 42,284 cells besides
  buffers and ties, 1.5 times the planned 28,000 being the limit. Its
  netlist holds 44,763 cells in all (the run's ``synth_cells``), release
  1.0's 38,655; of the 6,108 more, 1,068 are flops of the append order's
  mend (``c3f9b05``). Of the order
  records' 1,024 flops, the 256 that a fence entry keeps for its own
  slice's entries never leave zero, but synthesis keeps them with their
  logic. ABC's area mapping instead of its delay mapping gave 39,907 cells
  in all, but -105.1 ps and TNS -10.9 ns at placement against 0.0 ps and
  TNS 0, and was not taken.
- ``exceptions``: the false path from ``rst_n`` through the reset
  synchronizer's outputs to the ready and grant valid outputs matches no
  path in the sign-off's timing, since that path runs through the
  synchronizer flops' asynchronous clear, which static timing does not
  trace. ``664327d`` drops it; with that SDC, ``signoff run
  signoff/rop_top.toml --only exceptions,constrained,sdc`` on this layout
  passed all three (exceptions 3 of 3, 7 exceptions, 53 excepted
  endpoints).

Own checks
----------

``make -j 1 -k checks check-floorplan check-floorplan-top cell-table`` on
this layout, beside the sign-off run::

    PASS cell_mix: SLVT 2691 of 52866 cells (5.09%, limit 25%), hold buffers 175.5 of 8057.3 um2 (2.18%, limit under 10%)
    PASS scan_flush rop_top: 16 chains of 1853 1852 1853 1852 1853 1852 1853 1852 1139 1138 1139 1139 1139 1139 1139 1139 flops in build/rop_top/final.odb, each pattern out after its length
    PASS clock_report ss: insertion 489.8 ps (limit 595), skew 77.5 ps (limit 100), tap spread 11.4 ps (limit 15)
    PASS clock_report ff: insertion 323.5 ps (limit 595), skew 65.5 ps (limit 100), tap spread 7.0 ps (limit 15)
    PASS flat_timing func ss: setup WNS 1.1 ps TNS 0.0 ps, hold WNS 17.4 ps TNS 0.0 ps
    PASS flat_timing func ff: setup WNS 143.2 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
    PASS flat_timing scan ss: setup WNS 5297.0 ps TNS 0.0 ps, hold WNS 17.4 ps TNS 0.0 ps
    PASS flat_timing scan ff: setup WNS 5605.8 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
    PASS idle_power rop_top: idle 1.993 mW (5905.1 to 6375.5 ns) is 6.1% of workload 32.503 mW (941.2 to 5645.2 ns), limit 15%
    PASS cell_table: 132,958 standard cells as built (52,866 in the top, 4 x 20,023 in the slices) against 94,000 planned, every cell classified
    check_floorplan build/rop_slice/3_4_detail.odb (rop_slice): 9 rules hold, 0 fail
      18 nets, um by layer: M2 5.3, M3 8.8, M4 8.6, M5 2.0, M6 274.6, M7 302.4
      wire off M6 and M7 within 1.5 um of pins: 20.68 um
    FAIL htree_layers
      clknet_htree_slice2_middle has 3.72 um on M4, 0.36 um on M5, 4 vias off M6 and M7 beyond 1.5 um of its pins
    check_floorplan build/rop_top/final.odb (rop_top): 4 rules hold, 1 fail

The idle power rests on the SRAMs' typical-only view and is an estimate.
The H-tree rule fails: the branch from slice 2's middle buffer to its tap
leaves M6 at (75.55, 109.44) and runs 3.72 um east on M4 to (79.27,
109.44), then climbs back through M5. The same rule on the detailed route's
database (``5_2_route.odb``) reads the same jog, so the detailed route made
it and the ECO did not touch it. Release 1.0's route had no such jog. On
the route's database, the branch's M6 track (y = 109.31 to 109.34 um) is
taken east of x = 79.19 um by a leaf clock net of the spine's gated
registers (``clknet_2_1_0_clknet_spine_gate_regs``), and the track below
(y = 109.25 to 109.28 um) by a signal net (``net14755``) west of x =
77.36 um, with the VSS strap on M6 just above (y = 109.45 to 109.74 um):
the detailed router gives the H-tree's nets no priority on M6 and M7, so
another net took the track that its guide had, and the branch went round
on M4.
