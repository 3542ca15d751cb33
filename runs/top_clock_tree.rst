First top clock tree with the scripted H-tree
=============================================

``flow/top/clock_tree.tcl`` builds the top's tree on the detailed placement
of RTL ``26f9bab``, with the H-tree in ``flow/top/htree.tcl``. The H-tree is
placed and fixed by script: a root buffer at the ``clk`` pin, a trunk up the
south arm to a centre buffer, and five branches from the centre. Each branch
has a gate (or a stand-in), a driver, two wire runs of 38.1 um with a buffer
between them, and a tap buffer, all BUFx12f LVT apart from the gates. The
four slice branches run along the east-west arm and turn to the slice's
clock pin, mirror images of each other. The spine branch runs up the north
arm and folds back at its middle buffer, so its tap is at the centre.

The slice gates stand at the root of their arms at the centre. The spine
gate stands at the spine tap, with the always-on group beside it on the
ungated tap, and a BUFx2 RVT takes the gate's place at the root of the
spine branch (within 3 ps of the ICGx1 RVT at SS and FF with the same
load). The tree below the spine tap is built by ``clock_tree_synthesis
-clk_nets`` on the spine gate's net and the always-on net, and each of the
424 leaf gates drives its registers through one buffer of its own.

These runs read timing views of the routed slice written to a scratch folder
(``clk`` pin 11.1 fF, clock tree path 171.5 to 257.2 ps at SS). The views in
``build/rop_slice`` are of the placed slice, whose ``clk`` pin loads the tap
with 1,003.7 fF and which carry no insertion, so a tap and the timing across
the slice boundary mean little with them.

Lines from the log::

    H-tree: branch length 76.27 um, taps clkbuf_htree_slice0_tap/Y ... clkbuf_htree_spine_tap/Y
    [INFO CTS-0011]  Clock net "clknet_spine_gate" for macros has 428 sinks.
    [INFO CTS-0033] Balancing latency for clock
    [WARNING CTS-0179] No paths found for pin rst_sync_n$_DFF_PN0_/CLK.
    direct registers: 465.9 ps against 533.8 ps
    Added 4 delay buffers at the root of the register tree
    tap spread built ss: 10.1 ps
    tap spread built ff: 3.8 ps

Taps
----

=========================  =========  =========
tap pin                    SS (ps)    FF (ps)
=========================  =========  =========
clkbuf_htree_slice0_tap/Y  212.6      130.1
clkbuf_htree_slice1_tap/Y  208.8      128.2
clkbuf_htree_slice2_tap/Y  212.6      130.1
clkbuf_htree_slice3_tap/Y  208.8      128.2
clkbuf_htree_spine_tap/Y   202.5      126.3
spread                     10.1       3.8
=========================  =========  =========

The spine tap is the earliest because its load (the spine gate and one
buffer) is lighter than a slice pin. The east taps are 3.8 ps ahead of the
west ones at SS, since the buffers' input and output pins lie on the same
side of every cell and so are not mirrored.

Problems and fixes
------------------

- ``global_connect`` skips cells marked do-not-touch (``ODB-0383``), so the
  H-tree's buffers first had no supply. The supply is now connected before
  the tree's cells and nets are marked.
- With ``-clk_nets`` the tree builder names no clock when it balances
  latency, finds no path at any sink (``CTS-0179``) and inserts no delay. It
  also splits the spine gate's net into a tree for the 428 leaf gates and a
  tree for 1,072 registers and SRAM buffers. The script therefore delays the
  register tree at its root, and the always-on group at its own root, until
  their mean SS arrival is within 10 ps of the gated registers' mean.
- The tree builder gave each leaf gate's net a root and a leaf buffer. One
  buffer at the registers' centre serves as well and is a level less.

Results and what is open
------------------------

===============================================  ==============  ==============
figure (SS, placement parasitics)                first tree      clustering 20
===============================================  ==============  ==============
top registers, earliest to latest                490.9-660.9 ps  479.3-623.7 ps
top registers, mean                              552.5 ps        533.8 ps
top registers at FF, earliest to latest          295.7-426.2 ps  282.0-375.9 ps
setup WNS at SS before repair                    -186.0 ps       -192.7 ps
hold WNS at SS / FF before repair                -153.2 / -122.6  -108.6 / -71.8
delay buffers, register tree / always-on         4 / 8           4 / 7
===============================================  ==============  ==============

The second column is the committed script, with sink and macro clusters of
up to 20 and 30 within 80 um. The tree below the spine tap is far too deep.
In the first tree the leaf gates' clock pins arrived 187 ps after the spine
gate's driver, and a gated register another 65 ps later. With the larger
clusters the spine's registers sit 277 to 421 ps below the tap at SS,
against 171 to 257 ps inside a slice. Flat, that gives an insertion of
about 624 ps (limit 595) and a skew near 240 ps (limit 100). The tap spread
meets its 15 ps at both corners. The next step is a shallower tree from the
spine gate to the leaf gates, or delay ahead of each slice's clock pin to
match the spine, within the insertion limit.

Not done or not checked:

- The timing repair of the full stage did not finish: ``repair_timing
  -setup`` made no progress in ten minutes on 1,414 failing endpoints, most
  of them made by the spine's late clock, and the run was stopped. No
  ``4_1_cts.odb`` was written, so buffer counts after repair are unknown.
- The H-tree nets are given to the global router as clock nets on M6 and M7
  (``set_routing_layers -clock M6-M7``, which holds for non-leaf clock nets).
  The global route stage sets the clock layers back to M2 to M7 when it
  loads the design, so the stage's own route does not keep them there yet.
  A scratch global route of the tree with the M6 to M7 clock layers was
  stopped in pin access, so the layers were not seen in a route.
- The flat clock check, with the tap pins above, was not run.

Second tree: one build below the spine tap, leaf gates without trees
====================================================================

The first tree left the spine's registers 144 ps apart, and put every leaf
gate's clock pin about 200 ps ahead of its registers, so each gate's enable
path lost that much (setup WNS -221.8 ps before repair on RTL ``26f9bab``).
The stage was rebuilt on RTL ``6d70395`` (placed WNS -1.8 ps with ideal
clocks) and the routed slice's views. What changed:

- The spine gate's driver and the always-on buffer are made clock sources of
  their own for the build, and the port's clock is removed meanwhile. The
  builder then builds below the leaf gates too, which it does not do with
  ``-clk_nets``. The SDC is read again afterwards.
- Every leaf gate becomes an ICGx5. A gate whose registers spread over the
  spine is split by halving the longer side of their box until each group
  holds at most 24, and each group but the first gets a copy of the gate at
  its centre (424 gates, 134 copies). After the build, each gate of up to 32
  registers drives them directly and its tree buffers are removed (558
  gates, 1,674 buffers).
- The gates' tree is delayed where it leaves the direct registers' tree (3
  buffers), the always-on group at its root (10 buffers), and each slice
  branch below its tap (8 buffers each) until the slices' registers, at the
  tap plus the slice's own mean of 238.9 ps, meet the spine's mean.
- The tree and its repair are separate stages. Repair in the session that
  had destroyed the tree buffers crashed in the timer (signal 11 in
  ``dbITerm::getInst``).

Setup and hold repair could not run in the time. Each move recomputed every
required time of both corners: setup repair (1,482 endpoints) had not
finished 100 moves in 25 minutes, and hold repair (2,125 endpoints) had not
reported its first progress line in 10 minutes. Both stages now repair
slew and capacitance only, and setup and hold are left to an ECO on the
routed database.

Holding the clock nets to M6 and M7 in the global route overflowed for 28
extra iterations without converging, where the same placement without the
tree routed with no overflow. The H-tree therefore routes on M2 to M7 like
the other nets, and the layer rule is open.

===============================================  ==============  ==============
figure (placement parasitics)                    first tree      second tree
===============================================  ==============  ==============
RTL                                              26f9bab         6d70395
tap spread, SS / FF                              10.1 / 3.8 ps   5.4 / 1.9 ps
top registers at SS, earliest to latest          479.3-623.7 ps  561.8-616.4 ps
top registers at SS, skew                        144.4 ps        54.7 ps
top registers at FF, earliest to latest          282.0-375.9 ps  339.4-370.7 ps
setup WNS at SS after the tree                   -192.7 ps       -113.2 ps
hold WNS at SS / FF after the tree               -108.6 / -71.8  -86.4 / -55.4
===============================================  ==============  ==============

The latest register at SS (616.4 ps) is over the 595 ps insertion limit,
because the slices' branches are delayed to the spine's mean. These figures
come from the stage's own report on placement parasitics. The flat figures
across both levels come from ``scripts/clock_report.tcl`` on the final
databases.
