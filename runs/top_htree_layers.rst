Top: the H-tree on M6 and M7
============================

Until ``904e9d4`` the H-tree routed on M2 to M7 like every other net.
Holding the clock nets to M6 and M7 with ``set_routing_layers -clock``
binds every clock net that is not a leaf for the global router, which took
the 424 leaf-gate nets and the tree below the spine tap up there too, and
the global route overflowed in the spine. The H-tree itself is 18 nets,
from the clock port to the input of each of the five taps.

Attempt 1: clock layers for the H-tree alone (``a57093b``)
----------------------------------------------------------

The global route stage gives the clock type to the H-tree's 18 nets only.
The other 1,912 clock nets route as signals on M2 to M7 in the first global
route and get their clock type back at once, and the later incremental
routes leave the H-tree alone, since its nets are do-not-touch. The leaf
clock nets (377) take the default rule here too, before the first route,
instead of in the ECO.

Global route, from the stage log::

    H-tree nets on the clock layers M6-M7: 18; other clock nets routed as signals: 1912
    M6              732636         86015           11.74%             0 /  0 /  0
    M7             1181286         37018            3.13%             0 /  0 /  0
    Total          4090708        793615           19.40%             0 /  0 /  0
    slack ss: setup wns -56.2 tns -3633.2, hold wns 0.7 tns 0.0

The detailed route left 2 violations after seven passes (18,294, 2,709,
2,138, 138, 11, 2, 2) in 3,712 s, against 10 in 4,798 s at ``904e9d4``.
The floorplan check's ``htree_layers`` rule on that route
(``scripts/check_floorplan.tcl``)::

    18 nets, um by layer: M2 5.9, M3 9.1, M4 3.8, M5 10.6, M6 284.4, M7 281.8
    wire off M6 and M7 within 1.5 um of pins: 22.18 um
    FAIL htree_layers
      clknet_htree_slice0_middle has 5.82 um on M5, 3 vias off M6 and M7 beyond 1.5 um of its pins

The slice 0 branch's middle buffer stood at x = 77.652 um, under the VDD
and VSS M7 straps at x = 77.408 to 78.592 um. The global router could not
climb to M7 there and ran the branch 4.5 um north on M5 (its guide, M5 from
y = 125.40 to 130.53 um), and the router kept that.

Attempt 2: tree cells clear of the M7 straps (``5ec85fe``)
----------------------------------------------------------

``flow/top/htree.tcl`` now keeps every tree cell 0.2 um clear of the M7
straps' columns. Four buffers moved (the slice 0 and slice 2 branches'
drive and middle buffers, by 1.3 to 2.2 um) and the slice 1 and slice 3
taps by 0.5 um, with their delay buffers. The tree stage's figures are
unchanged (registers 438.2 to 510.9 ps at SS, skew 72.6 ps, placement
parasitics).

The 18 nets' guides, as the sum of each guide box's width and height by
layer (one global-routing cell is 0.57 um, and each pin's stack counts once
on every layer it crosses):

=========  ==========  ==========  ==========
layer      904e9d4     a57093b     5ec85fe
=========  ==========  ==========  ==========
M1         44.5        44.5        44.5
M2         57.0        44.5        44.5
M3         95.2        44.5        44.5
M4         221.2       44.5        44.5
M5         193.8       51.3        45.6
M6         107.2       392.7       388.2
M7         79.2        329.5       330.6
=========  ==========  ==========  ==========

The global route of ``5ec85fe`` has no overflow either (M6 11.84%, M7
3.18%), and setup reads -55.9 ps at SS (estimated parasitics).

The detailed route of ``5ec85fe`` left 6 violations after seven passes
(18,512, 2,808, 2,242, 137, 18, 6, 6) in 3,673 s, all M2 spacings at flop
pins, which the ECO routes again. The ``htree_layers`` rule on that route::

    18 nets, um by layer: M2 4.9, M3 6.1, M4 4.5, M5 1.9, M6 284.1, M7 292.3
    wire off M6 and M7 within 1.5 um of pins: 17.32 um
    PASS htree_layers
    check_floorplan build/rop_top/5_2_route.odb (rop_top): 5 rules hold, 0 fail

The rule allows wire off M6 and M7 only within 1.5 um of a net's own pins,
so seven short nets (the clock port to the root, the centre to the five
gates, each gate to its drive buffer) pass on any layer. The rule on the
final database is in the top's run record for this build.
