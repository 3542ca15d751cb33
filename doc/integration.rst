===============================
Jyvaskyla-ROP integration notes
===============================

Jyvaskyla-ROP is the raster-ordered blend interlock of one render backend,
delivered as one hard block (``rop_top``) with four copies of its scoreboard
slice (``rop_slice``) and 37 SRAM macros inside. The GPU has twelve backends
and places one block in each. The block takes quads from the rasterizer on
its north edge and retires from the shader clusters on its west edge, and
gives grants to the blend unit on its east edge. Clock, reset and scan enter
on the south edge. The ports and their rules are in the Jyvaskyla-ROP
interface specification.

The figures here are from release 1.0, the build of ``f8bf0aa`` (tag
``v1.0``) from a clean checkout and an empty build folder
(``runs/release_1_0.rst``), where they name no other build. Both levels are
signed off on it, with the release bars too, and every check of the
project's own passes on it. The clock slew at TT, the last item missed on
earlier builds, is 53.8 ps at worst against 60 ps, after one clock buffer
that the top's fill stage places half way along the always-on branch
(``runs/top_clock_slew.rst``).

Hand-off views
==============

``make views`` builds every view of both levels from a clean checkout, and
``make signoff`` builds them and runs both sign-offs and the project's own
checks. The views of the top are read with the slice's views for the four
slice instances.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files, for LEVEL = ``rop_slice`` and ``rop_top``
     - Target
   * - GDS
     - ``build/LEVEL/final.gds``, the top's with the slices' layout merged
       in
     - ``make slice-final``, ``make top-final``
   * - LEF abstract
     - ``build/LEVEL/LEVEL.lef``
     - ``make slice-abstract``, ``make build/rop_top/rop_top.lef``
   * - Liberty at SS, TT and FF
     - ``build/LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make slice-abstract``, and for the top
       ``make build/rop_top/rop_top_SS.lib`` and its TT and FF twins
   * - Netlist
     - ``build/LEVEL/final.v``, without fill and tap cells
     - ``make slice-final``, ``make top-final``
   * - Parasitics
     - ``build/LEVEL/final.spef``, one extraction for every corner
     - as the netlist
   * - SDC, functional mode
     - ``build/LEVEL/final.sdc``, written by the flow with the clock
       propagated and each port budget tied to its reference register
     - as the netlist
   * - SDC, source of each mode
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.scan.sdc``
     - none, kept as written
   * - H-tree script
     - ``flow/top/htree.tcl``, run inside ``flow/top/clock_tree.tcl``
     - ``make build/rop_top/4_1_tree.odb`` (Clock tree)
   * - Slice budget
     - ``constraints/rop_slice.func.sdc``, derived in the plan (Sizes and
       margins, Slice budget)
     - none

The Liberty views are timing models of the routed level, written one corner
a session from the functional SDC without its port drivers, with the clock
propagated and the level's extracted parasitics (``flow/abstract.tcl``).
They therefore carry the level's own clock insertion. The SDC keeps its derates, so
a view's clock-to-output arcs hold the level's late derate, and a level
above that applies its early derate reads them about 5% long for hold. The
top keeps 15 ps of hold on paths from a slice for that, and 35 ps on paths
from its input ports, whose delays flat timing counts from an earlier
register (``runs/top_flat_hold.rst``). The kit has one set
of extraction rules, so one SPEF serves SS, TT and FF. Sign-off reads the
SDC sources of both modes, not ``final.sdc``.

Clocks and reset
================

The block has one clock, ``clk``, at 850 MHz (1.176 ns) in functional mode
and 100 MHz in scan shift. It gates its own clocks when idle and needs no
enable from outside. The chip's clock tree should balance the ``clk`` pin
against the block's insertion.

.. list-table:: Insertion from the ``clk`` pin, both levels extracted (``make check-clock``, release 1.0)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - Latest register or SRAM clock pin
     - 503.0 ps
     - 325.1 ps
     - 595 ps
   * - Skew
     - 88.8 ps
     - 65.4 ps
     - 100 ps
   * - Spread of the five H-tree taps
     - 7.2 ps
     - 3.1 ps
     - 15 ps

The check reads 22,902 registers and 74 SRAM clock pins of both levels
(build at ``904e9d4``).

Clock tree
----------

A scripted H-tree on M6 and M7 runs from the ``clk`` pin to one tap per
slice and one for the spine. ``flow/top/htree.tcl`` builds it in the tree
stage (``flow/top/clock_tree.tcl``), before the tree below the taps:

- A root buffer at the ``clk`` pin and a trunk up the south arm to a buffer
  at the centre.
- Five branches from the centre of one length (87.07 um at ``51570dc``).
  Each slice branch is its arm gate, a driver, a buffer at the middle and a
  tap buffer in the arm's last row below the slice's clock pin. The spine
  branch has a ``BUFx2`` in the gate's place, within 3 ps of the gate, and
  runs up the north arm and folds back, so its tap lands at the centre.
- The spine gate and the always-on group's buffer beside the spine tap.

Every buffer but the gate's stand-in is a ``BUFx12f`` SLVT at a fixed
place, and the tree's nets and cells are kept from the repairs. Below the
taps, ``clock_tree.tcl`` builds the spine's tree, gives each slice branch
the same number of delay buffers until the slices' registers meet the
spine's mean (three), and reports the tap spread (7.2 ps at SS and 2.8 ps
at FF with placement parasitics, builds at ``5ec85fe`` and ``51570dc``).

To run it again, ``make build/rop_top/4_1_tree.odb`` rebuilds the tree stage
from the placed top whenever either script has changed, and ``make
top-final`` carries the new tree through repair, routing and the final
files.

The global route gives the H-tree's 18 nets alone the clock layers M6 and
M7, and the tree cells stand clear of the M7 straps
(``runs/top_htree_layers.rst``). On the routed top of the rebuild they run 286.1 um on
M6 and 292.6 um on M7, with 15.8 um on other layers only within
1.5 um of the cells' pins (``make check-floorplan-top``, rule
``htree_layers``).

Clock gating and the always-on group
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cells
     - Count
     - Function
   * - Slice arm gates, ``ICGx1_ASAP7_75t_R``
     - 4
     - At the root of each slice branch at the centre. The slice, its
       SRAMs and its tree stop when the unit idles
   * - Spine gate, ``ICGx1_ASAP7_75t_SL``
     - 1
     - At the spine tap, ahead of all gated spine logic and the spine SRAMs
   * - Enable register ``gate_open``
     - 1
     - Drives all five gates. Opens them at the edge after any
       ``raster_valid`` or ``retireK_valid``, closes them after 16 cycles
       with no valid, nothing busy and every sweep done. Resets to open
   * - Always-on group
     - 13 flops
     - The enable register, the idle count, the reset synchronizer and the
       five reset registers, below the spine tap on the clock that no arm
       gate stops
   * - Leaf gates, ``ICGx5_ASAP7_75t_SL`` at the top
     - 424 and 428 copies
     - From synthesis, each copy driving at most 16 registers near it
   * - Leaf gates in each slice, ``ICGx1_ASAP7_75t_L``
     - 82
     - From synthesis

Every gate's test enable is ``scan_en``, so shift holds every clock open.
While the gates are closed, every ready output and every ``grantK_valid``
is low (the interface specification, Clock gating and wake-up). Only the
trunk, the spine branch up to its gate and the always-on group run while
the unit idles. The standard cells then take 6.1% of their full-load power
(1.823 of 30.065 mW, ``make check-idle-power`` on release 1.0), against 15%
allowed.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, so its release needs no timing from the chip. ``clk`` must run
while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Reset
     - Source
     - What it does
   * - ``rst_n``
     - port
     - Clears the two synchronizer flops at once, the only flops with an
       asynchronous clear. They are on no scan chain. ANDed into every
       ready output and every ``grantK_valid``, so these fall with it
       without an edge
   * - ``rst_sync_n``
     - synchronizer
     - ANDed into the same outputs, which it keeps low until the release.
       Resets the enable register, which holds the clock gates open
       through reset and the sweep
   * - ``spine_rst_n``
     - one register in the always-on group
     - Synchronous reset of every spine flop. The map SRAM is then swept
       to zero
   * - ``slice_rst_n[k]``
     - one register each in the always-on group
     - The ``rst_n`` of slice ``k``, a synchronous reset of its flops. The
       slice then sweeps its eight SRAMs to zero

The five reset registers are kept apart in synthesis and have the same
depth, so the spine and all four slices leave reset on the same edge. The
SRAMs are cleared in 128 cycles after the release, and the ready outputs
rise 144 edges after it at the latest (the interface specification, Reset).
The four-state check found them high 133 cycles after the release
(``make check-four-state`` at ``bc74c0f``). A reset of the block alone
discards everything in it, and the rasterizer and shader clusters must then
drop the retires of quads accepted before it.

``rst_n`` must reach the pin no later than 200 ps after the clock
reference of the port budgets (Port timing), so that the ready outputs and
``grantK_valid`` are low at the next edge. A register of the chip's reset
controller on ``clk``, placed near the pin, meets that. The functional SDC
bounds the path from ``rst_n`` to those outputs by the period less the
200 ps and less each output's outside delay. The path through the
synchronizer to them runs through its flops' asynchronous clear, which
static timing does not trace, and ``rst_n`` has already forced them low
when the synchronizer's output falls. ``make check-reset-gating``
proves on the RTL, with every register free, that these outputs are low
whenever ``rst_n`` is low, and the testbench checks the same in every run.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers. In
``final.sdc`` the reference is the clock pin of the register nearest that
mean (``map_set_tag[0]`` at ``904e9d4``). Each outside delay is what the
chip may use, and the block uses the rest of the 1.176 ns less 35 ps of
setup uncertainty. Minimum delays are 0. In the analysis every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 8 fF. The top's
sign-off checks each budget in both modes (setup +4.4 ps at SS, hold +3.3 ps
at FF, release 1.0).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 34 8 8 22 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Outside delay, func
     - Scan
   * - North
     - ``raster_valid``, ``raster_data[127:0]`` in, ``raster_ready`` out
     - 130
     - M5
     - 590 ps, inputs and ready
     - 4.0 ns
   * - West
     - ``retireK_valid``, ``retireK_data[39:0]`` in, ``retireK_ready``
       out (K = 0 to 3)
     - 168
     - M4
     - 650 ps, inputs and ready
     - 4.0 ns
   * - East
     - ``grantK_valid``, ``grantK_data[15:0]`` out, ``grantK_ready`` in
     - 72
     - M4
     - 410 ps, outputs and ready
     - 4.0 ns
   * - South
     - ``scan_en``, ``scan_in[15:0]`` in
     - 17
     - M5
     - 590 ps
     - 4.0 ns
   * - South
     - ``scan_out[15:0]`` out
     - 16
     - M5
     - 410 ps
     - 4.0 ns
   * - South
     - ``rst_n`` in
     - 1
     - M5
     - 200 ps, assertion to the ready and grant valid outputs; at most
       1,176 ps from the pin to the registers; no hold check
     - 10 ns
   * - South
     - ``clk`` in, at the middle of the edge
     - 1
     - M5
     - clock
     - clock

The raster inputs come from across the cluster and the retire inputs from
the farthest shader cluster, so they leave most of the cycle to the chip.
The blend unit is adjacent. The scan mode gives every port 40% of the
10 ns shift period.

Placement and pins
==================

The outline is a 250.56 um square, with the slices at its corners and a
cross-shaped spine 43.20 um wide between them. It is larger than the 212 to
230 um first estimated, because the spine's own logic came out at about
three times its estimate and needed a wider spine to route (the plan,
Sizes and margins, Cells as built). It should be placed with its north edge toward
the rasterizer, its west edge toward the shader clusters and its east edge
toward the blend unit.

The pins of each edge lie on its arm, within the spine's width less 1.08 um
at each side, at least two tracks apart (``flow/top/pins.tcl``, which fails
the stage on a pin off its arm). Each bus is in bit order. The retire and
grant ports run from port 0 in the north to port 3 in the south, each in a
quarter of its arm.

The block routes signals on M1 to M7 and covers its whole area with its
power mesh on M8 and M9. No chip signal may be routed across it.

.. pending: halo around the block, from the routed top

Slice budget
============

One budget holds in all four places of the slice. Every slice port meets a
register on the arm outside it, the configuration ring included, so no path
runs from one slice straight into another.

.. list-table:: Slice port delays (``constraints/rop_slice.func.sdc``)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Derived
   * - Input and output delay, from the mean clock arrival
     - 300 ps
     - 240 ps needed
   * - Inside at each end, 1,176 - 300 - 35
     - 841 ps
     -
   * - Minimum input delay
     - 0 ps
     - 0 ps, the rest repaired in the top
   * - Minimum output delay
     - 0 ps
     - 0 ps

The plan derives the 240 ps (Sizes and margins, Slice budget) from the arm
register's clock to output (120 ps), up to 50 um of wire with a buffer
(60 ps), the late and early derates on the tree below the root (45 ps) and
the tap spread (15 ps). The slice signs off against this budget alone
(setup +15.8 ps at SS, hold +6.4 ps at FF, release 1.0 and the builds
before it). The early side of the tree below the root and the tap spread
are not in its minimum delays. Hold on the paths into and out of the slices
is repaired in the top, by its hold repair at global route and in its ECO,
so the slice is the same in all four places.

Flat timing checks the budget's assumptions. ``make check-flat-timing``
(``scripts/flat_timing.tcl``) links the top's netlist to four copies of the
slice's, reads both levels' extracted parasitics and times every path across
a slice boundary in its own place, in both modes at SS and FF. On the
release 1.0 it passes everywhere: setup +4.4 ps and hold +18.4 ps at
SS, hold +3.3 ps at FF, in both modes, the same as the top's
own sign-off on the slice's views. On the build of ``5ec85fe`` hold at FF
had missed by 1.7 ps on ``raster_data[109]`` into
``u_raster_in.head_config_q[3]``, whose chain the ECO had put on another
input bit's branch; the ECO of ``9f3115a`` gives those branches chains of
their own (``runs/release_1_0.rst``).

Flat timing reads port paths and paths from a slice worse than the top's
own sign-off (``runs/top_flat_hold.rst``). Its port delays count from a
register nearest the mean clock arrival of the whole flat design, whose
slice registers arrive earlier at FF than the top's (14.6 ps at
``904e9d4``). The slice's timing view carries the slice's late derate in
its clock-to-output arcs, which the top then takes its early derate off
(7.9 ps at FF on slice 2's ``cfg_out_data[11]`` at ``904e9d4``). The top's
ECO therefore repairs hold on port paths up to 35 ps and on paths from a
slice up to 15 ps, against 5 ps elsewhere.

Scan
====

The block has full scan in sixteen chains, from ``scan_in[k]`` to
``scan_out[k]``. Shift runs at 100 MHz with ``scan_en`` = 1, which also
holds every clock gate open. The block is timed in both modes.

.. list-table:: Chains (build at ``904e9d4``)
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Path
     - Flops
   * - ``2k`` and ``2k+1``, k = 0 to 3
     - Through the two chains of slice ``k``, straight from and to the
       top's ports
     - 1,853 and 1,852
   * - 8 to 15
     - The top's own flops, stitched by location, leaving through a
       buffer at ``scan_out``
     - 1,001 to 1,006, 8,043 in all

All sixteen chains flush (``make check-scan-flush-top`` on the rebuild).
The two flops of the reset synchronizer are the only flops on no chain.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its grid
(``flow/top/pdn.tcl``, ``flow/slice/pdn.tcl``) is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Content
   * - M1, M2
     - Rails along the rows, at both levels
   * - M5
     - Straps every 5.4 um in the spine and every 2.976 um in the slices,
       which are the slices' supply pins. Over each spine SRAM, eight pairs
       every 0.54 um join its M4 supply bars
   * - M6, M7
     - Narrow straps (0.288 um every 5.4 um, 0.544 um every 10.8 um), since
       these layers carry signals too. M6 crosses the slices' M5 pins
   * - M8, M9
     - Straps 1.6 um wide, each rail every 8 um, power only, so two straps
       of each rail pass under every bump pad

The bumps stand in six columns 40 um apart and eleven rows 20 um apart,
centred on the block, and the nets alternate along each column and row, so
each rail has 33 bumps, one every 40 um in both directions. Each bump is a
16 um pad that feeds its rail's two M9 straps beneath it at three points
each. ``flow/top/bumps.tcl`` writes these points as the ``[power]`` table
of ``signoff/rop_top.toml`` (``tclsh flow/top/bumps.tcl 250.56``).

Static IR drop is within 2.5% per rail from the pads, shared between the
levels because their drops add. Drop outside the block, up to the pads, is
not part of this budget. Each SRAM counts 1.5 mW, as the specification
sets.

.. list-table:: IR drop (sign-off runs of release 1.0)
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Worst static drop
   * - ``rop_slice``, from its pins
     - 0.5%
     - 0.32% (2.2 mV)
   * - ``rop_top``, bumps to the slice pins
     - 2.0%
     - VDD 1.98% (13.9 mV), VSS 1.94% (13.6 mV)

The standard cells must use at most 15% of their full-load power when the
block idles, because the backend's budget charges the block while ordered
draws are not running (Clock gating and the always-on group).

SRAM timing view
================

The SRAM macros have a typical view only. The constraints use it at every
corner with a 10% derate (0.90 early, 1.10 late), so every figure that
rests on it is an estimate:

- The slack of every path that starts or ends at an SRAM pin, at both
  levels and in flat timing: the slice's tag loop, the overlap queue and
  map reads and writes at the top.
- The SRAMs' clock pin load, and with it their arrival in the insertion and
  skew figures above.
- The sign-off's power figure (250.0 mW for the block at ``904e9d4``,
  237.8 mW of it in the SRAMs).

The IR drop figures do not rest on the view, since they count each SRAM at
1.5 mW.

Configuration packet
====================

The block needs no set-up. Its two limit registers per slice reset to full
capacity. A configuration packet is a single raster lane with ``cov`` = 0
and opcode 1, placed in the raster stream where the new limits must start.
It stops raster issue until the packet has been round all four slices,
while retires and grants go on. The lane format and the registers are in
the interface specification (Configuration).
