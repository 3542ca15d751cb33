Top: rebuild from a clean checkout with the tree, hold and grid changes
=======================================================================

The build folder was lost with its machine, so both levels were built again
from the committed files with ``make -j2 top-final`` on a machine of 15 cores
at 2.0 GHz. The RTL is ``6d70395`` throughout.

Slice
-----

The slice's flow is unchanged since its signed-off run (``40fa7b1``), and it
rebuilt to the same route: 10,009 violations after the first pass and none
at the end. On this machine the route took 6,816 s on eight threads, against
3,634 s on the machine of the signed-off run, and its passes took 19, 28
and 19 minutes where the earlier ones took about half that.

Changes to the top's flow
-------------------------

Each answers a miss of the first sign-off run of the top
(``runs/top_signoff_first.rst``):

==========================================  =====================================================
change (commit)                             miss it answers
==========================================  =====================================================
supply pins of the slice-tap delay          48 supply pins on no net (grid check), which
buffers connected in the fill stage         stopped the IR check (``9d66519``)
(``9d66519``)
eight pairs of M5 straps over each spine    VDD drop 2.45% at the map SRAM against the top's
SRAM, joined to its M4 bars and the M6      2.0% share, where one or two M5 straps of the
straps (``516cdbd``)                        spine's 5.4 um pitch crossed the SRAM's bars
leaf clock gates split to groups of at      clock slew 78.4 ps at TT (limit 60) at 33 register
most 16 registers within 12 um, each gate   clock pins behind gates of up to 24 registers
at its group's centre (``516cdbd``,
``ddd0013``)
hold chains sized to a 20 ps margin (10     hold -15.8 ps at FF on 54 endpoints after the
before) at global route, up to six rounds   global route had left -14.1 ps, and extraction a
(``516cdbd``, ``b3ebd81``)                  further 7 to 22 ps lower
SLVT swaps of the ECO in up to ten rounds   setup -15.9 ps at SS, with the fifth round still
(``516cdbd``)                               swapping
up to twelve route passes on fourteen       2,724 violations after three passes, the later
threads; the ECO's chains applied and       passes never run, and the ECO's chains left out of
routed on whatever the route leaves         a route with violations
(``516cdbd``)
==========================================  =====================================================

Two stops on the way were mended: the tree stage read the slice's fast view,
which the Makefile did not ask for (``b3231e8``), and the global route's
``repair_design`` stopped on a scan-enable net that reached two
do-not-touch arm gates (RSZ-3006), once the leaf gates had moved to their
groups; each arm gate's test enable now has a buffer of its own
(``73e2c16``, whose pattern matched none of the gates' escaped names, so
that its buffers went on the nets' drivers and the stop came again; mended
in ``373ceaf``).

The spine SRAMs' grid was checked by ``pdngen`` on a small case before the
run, and in the top it added the straps and vias over all five SRAMs; 24
warnings (PDN-0110) name the straps' ends, which overlap the first bar of
each SRAM by 12 nm and get no via there. Its effect on the drop was not
measured: an own comparison with OpenROAD's analyzer on the placed top saw
4 mW of the 249 mW, since it has neither the workload's activity nor the
slices' power, and was dropped. The sign-off's IR check on the finished top
will give it.

Tree
----

==================================  ===========================  ===========================
figure (SS, placement parasitics)   groups of 24 (``02be451``)   16 registers, 12 um (``ddd0013``)
==================================  ===========================  ===========================
leaf gates, copies                  not recorded                 424, 459
register arrival latest / earliest  599.5 / 521.0 ps             603.4 / 526.6 ps
register skew                       78.5 ps                      76.8 ps
setup after the tree's repair       -38.1 ps, TNS -1.0 ns        -53.9 ps, TNS -2.9 ns
clock slew at TT, worst             78.4 ps (sign-off, routed)   33.3 ps, none over 60 ps
==================================  ===========================  ===========================

The slew figure of the new tree is ``scripts/tree_clock_slew.tcl`` on the
tree stage's database, an estimate with placement parasitics. With groups
of 16 and no bound on their span, the same report gave 101.6 ps at 32 pins,
all behind three gates whose registers were spread along the spine, the
worst at a gate that stood away from its own group. The worst setup path
after the tree runs from ``retire3_valid`` to a register of the clock
controller's idle counter, whose clock arrives at 466.6 ps, 89 ps before
the mean arrival (555.5 ps) that the port's budget counts from.

Global route
------------

``repair_design`` took setup at SS from -86.4 to -86.5 ps. The first hold
round of ``516cdbd`` gave a chain to every endpoint below the 20 ps margin,
failing or not::

    Hold repair: 7215 endpoints fail, 6920 pins get buffers, 0 endpoints limited by setup, 295 wait for the next round

That is about seven times the pins of the earlier build's first round (954),
most of them on paths that pass, and would have cost hold-buffer area and
room along the spine that the route needs; the run was stopped, and the
chains go again to failing endpoints alone, sized to the 20 ps margin
(``b3ebd81``).

With the chains for failing endpoints alone (``b3ebd81``) the rounds went::

    Hold repair: 1275 endpoints fail, 1064 pins get buffers, 0 endpoints limited by setup, 211 wait for the next round
    Hold repair: 1550 buffers inserted
    slack ss: setup wns -86.5 tns -18887.1, hold wns 1.4 tns 0.0
    slack ff: setup wns 188.0 tns 0.0, hold wns -9.0 tns -68.1
    ...
    Hold repair: 1 endpoints fail, 1 pins get buffers, 0 endpoints limited by setup, 0 wait for the next round
    slack ss: setup wns -86.5 tns -18887.1, hold wns 1.4 tns 0.0
    slack ff: setup wns 188.0 tns 0.0, hold wns 0.0 tns 0.0

=================================  ======================  ======================
global route (estimated RC)        ``aebb872``             ``b3ebd81``
=================================  ======================  ======================
overflow                           none                    none
setup WNS / TNS at SS              -69.1 ps / -9.2 ns      -86.5 ps / -18.9 ns
hold WNS at SS / FF                +3.8 / -14.1 ps         +1.4 / 0.0 ps
antenna violations                 0                       0
stage time                         not recorded            2,521 s (four threads)
=================================  ======================  ======================

Hold now holds at both corners before the route, where the earlier build
left 14.1 ps at FF; setup at SS is 17 ps and 9.7 ns of TNS worse, most of
it from the tree (-53.9 ps after its repair against -38.1 ps before). On
the earlier build extraction and the ECO's SLVT swaps took setup from
-69.1 ps here to -15.9 ps at sign-off. 35 slew violations remain after the
stage's repair.

Detailed route
--------------

The route of up to twelve passes started on this global route on fourteen
threads. Its first pass took 53 minutes 46 seconds (the earlier build's
first pass took 21 minutes on twelve threads of the earlier machine) and
left 20,775 violations, against 21,617 after the earlier build's first
pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    300      0    228      0     23      0      6      0
    EOL                  0    623      0     97      0    131      0     63      0      1      0      0
    Metal Spacing       73   2229      0   2535      0    504      0    200      0      1      0      0
    Recheck             20   2343      0   1611      0    638      0    173      0     29      0      1
    Short                0   1060     35    807     17    433     25    126      6     73      4      2
    eolKeepOut           0   5217      0    463      0    577      0     89      0     12      0      0

As before, M2 and M3 hold most of them (end-of-line keep-out on M2 and
metal spacing on both). The later passes had not ended when this record
was written, and the fill stage, GDS and sign-off run wait for them.

SLVT tree and the builder's padding (``b0e8d72``)
=================================================

The next session's machine had lost the build folder again, so both levels
were built once more from the committed files with ``make -j2 top-final``,
on a machine of 15 cores (AMD EPYC) where the slice's route took 2,990 s on
eight threads and again ended with no violation. The slice's full
``signoff run`` on this build ended SIGNOFF PASS with 28 checks passed
(``signoff run signoff/rop_slice.toml`` at ``b0e8d72``), with the figures
of ``runs/signoff.csv`` unchanged (setup +19.3 ps at SS, hold +4.8 ps at
FF).

Why the tree changed
--------------------

The tree of ``ddd0013`` put the top's latest register at 603.4 ps at SS on
placement parasitics, where the flat insertion limit is 595 ps and
extraction had added to it before. While the slice routed, the top was
placed in a scratch folder against views written from the slice's global
route, and its tree stage was run there with the committed scripts. The
clock path of the latest register read::

    clkbuf_htree_root ... clkbuf_htree_spine_tap        184.3 ps  (SLVT H-tree)
    u_clock_ctrl.u_gate_spine.u_icg, clkbuf_spine_gate  236.7 ps
    builder's tree to clkbuf_leaf_50                    452.7 ps
    delaybuf_8, delaybuf_9, delaybuf_10                 513.9 ps
    _69261__copy7 (leaf gate of one register)           531.4 ps

The tree builder pads a leaf gate whose tree it finds shallow with delay
buffers (``delaybuf_*``) above it. Once the flow has taken the trees of
gates of up to 32 registers away, so that every such gate drives its
registers directly, the padding only makes the padded gates' registers
late: 39 registers behind single-register gate copies came 30 to 55 ps
after the mean.

Two changes, both in ``flow/top/clock_tree.tcl`` and ``flow/top/htree.tcl``:

- The tree's own cells are SLVT: the H-tree buffers, the spine gate and its
  driver, the builder's buffers, the leaf gates and the SRAMs' clock
  buffers. Delay buffers that balance one group against another stay LVT.
  The tree stages read the SLVT buffer and gate Liberty (``flow/top.mk``),
  and the repairs set SLVT as do-not-use, so that data paths keep the
  flavours they had.
- A padding buffer whose loads are all gates that drive their registers
  directly is taken out, from the gates upwards.

On the scratch placement (SS, placement parasitics; the slice's views from
its global route):

==========================================  ===========  ===========  ================
figure                                      LVT tree     SLVT tree    SLVT, no padding
==========================================  ===========  ===========  ================
top registers latest / earliest             642.2/548.4  531.5/443.2  501.7/451.5
top registers mean                          576.1        477.1        476.7
top register skew at SS / FF                93.8 / 55.2  88.2 / 53.1  50.1 / 40.9
delay buffers below each slice tap          7            3            3
setup after the tree's repair (WNS, TNS)    -88.4, -3.0  not run      -75.2, -2.2 ns
==========================================  ===========  ===========  ================

The worst setup path after the repair is the same in both: the scan input
``scan_in[2]`` into ``u_slice1``, whose input delay is half the period and
whose wire crosses the die (-88.4 and -75.2 ps).

The rebuild at ``b0e8d72``
--------------------------

==============================================  ==========================  ==========================
figure (SS unless named)                        ``ddd0013`` / ``b3ebd81``   ``b0e8d72``
==============================================  ==========================  ==========================
leaf gates, copies, padding buffers removed     424, 459, none              424, 459, 84
top registers latest / earliest / mean          603.4 / 526.6 / 551.3 ps    504.1 / 428.2 / 466.8 ps
top register skew at SS / FF                    76.8 ps / not recorded      75.9 / 41.2 ps
tap spread at SS / FF                           not recorded                4.6 / 1.8 ps
delay buffers below each slice tap              not recorded                2
setup after the tree's repair                   -53.9 ps, TNS -2.9 ns       -31.0 ps, TNS -1.2 ns
global route overflow                           none                        none
setup at global route                           -86.5 ps, TNS -18.9 ns      -85.3 ps, TNS -11.4 ns
hold at global route, SS / FF                   +1.4 / 0.0 ps               +7.7 / 0.0 ps
hold buffers in the chains, all rounds          not recorded                1,376 (1,362 in the first)
global route stage time                         2,521 s                     800 s (faster machine)
==============================================  ==========================  ==========================

All figures above are the stages' own logs, with placement parasitics for
the tree and estimated global-route parasitics for the global route; the
SRAMs' timing is their typical view with a derate, so the figures through
an SRAM are estimates. The earliest registers (428.2 ps) are a few groups
at the far end of the south arm; the slices' registers, whose mean the
slice branches are delayed to meet, span 209.7 to 255.3 ps below their
clock pin in the slice's own tree stage, so the flat skew is expected to be
set by the top's latest register and the slices' earliest. Flat insertion
and skew on extracted parasitics wait for the routed top.

The top's detailed route started on this global route at 21:37 on
fourteen threads.

Detailed route at ``b0e8d72``
-----------------------------

On fourteen threads of this machine the first pass took 18 minutes::

    pass                1       2       3       4      5     6     7
    violations          20,183  3,449   2,717   169    77    69    69
    minutes             18      22      19      12     3     15    15

From the sixth pass on the count stays at 69: 56 Metal Spacing markers on
M5 where the slices' edges meet the spine, 12 on M2 at flop pins and one on
M3. The M5 markers lie between a top wire that lands on a slice pin and the
end of one of the slice's own M5 supply straps. In the slice's LEF, for
example, ``slot_busy[28]`` is at x = 61.104 to 61.128 um and a VSS strap
starts at 61.176 um: 48 nm apart, where M5's spacing table asks 72 nm next
to a shape 25 nm wide or more (the straps are 120 nm wide). Inside the slice
no router marker shows it, since both shapes are fixed there, and the
slice's DRC deck passed it; at the top the router's own wire onto the pin
makes the marker, and no pass can move either shape.

The cause is in ``flow/slice/pins.tcl``: it keeps pin centres 48 nm from the
straps and checks a 24 nm spacing. A scratch run of the slice from its
pins, with pin centres kept 84 nm from the straps and the check at 72 nm,
failed that check on the committed clearance (``pin cfg_in_data[1] is
closer to a supply strap than M5's wide-metal spacing``, a pin that is among
the top's markers), placed every pin with the new clearance, and routed the
slice with no violation. Its full ``signoff run`` (scratch folder, not
recorded) then ended SIGNOFF FAIL with 26 checks passed: setup -5.6 ps at
SS on 2 of 8,644 endpoints, from ``rel_rd_bank[0]`` into a bank's write
data (an estimate: the banks' views are typical only), and the record
check, whose setup figure differs from the recorded one. So the change is
not in the flow yet: it needs the slice's setup recovered first, and then
the slice, its sign-off and the top are built again.

The fill stage's ECO route was cut from eight passes to three
(``201bff6``), since passes after the fifth mended nothing and took a
quarter of an hour each.

The route did not end. Its eighth pass (the router's "stubborn tiles"
iteration) grew to 39 GB while the scratch slice above routed beside it on
eight threads, and the kernel stopped it for want of memory (the machine
has 47 GB); no ``5_2_route.odb`` was written, so the top has no fill, GDS
or sign-off run on this flow. Its passes up to the seventh had stayed
under 24 GB. A later run of the top's route must run alone.

So the route stage now stops after seven passes (``39c723e``), and the
fill stage's ECO takes the wires off every signal net named in the route's
last markers and routes them again with the hold chains' nets
(``24ce648``). Its parser was tried on the seventh pass's report against
the global route's database: the 69 markers name 63 signal nets, all of
them found, escaped bus names included.

Slice pins and setup (``34c2e9f``)
----------------------------------

The pin change went into the flow together with a setup recovery in the
slice's fill stage. On the scratch slice with the new pins, the fill
stage's extraction read the sign-off's figure exactly (setup -5.6 ps, TNS
-8.3 ps at SS). ``flow/slice/late_clock.tcl`` now also swaps cells on paths
within 10 ps of setup at SS to their SLVT twins, slowest first, as the
top's ECO does (flip-flops, latches and clock gates stay as they are)::

    slack ss: setup wns -5.6 tns -8.3, hold wns 22.0 tns 0.0
    SLVT round 1: 5 endpoints within 10.0 ps of setup at SS, 5 cells swapped
    SLVT round 2: 0 endpoints within 10.0 ps of setup at SS, 0 cells swapped
    slack ss: setup wns 15.8 tns 0.0, hold wns 22.0 tns 0.0

The scratch slice's full ``signoff run`` then ended SIGNOFF PASS with 28
checks passed: setup +15.8 ps at SS, hold +6.4 ps at FF, figures within the
record check's tolerance. The pin check was seen to fail once on the
committed clearance (above). The top has not been built on this slice.

The top on the slice of ``34c2e9f``
-----------------------------------

With the slice's pins moved, the top was built again from synthesis on the
slice's new views (flow at ``eabfb9d``). The tree's repair first stopped
on a scan-enable net that reached a do-not-touch arm gate (RSZ-3006), as
the global route had at ``b3ebd81`` once the leaf gates had moved; the arm
gates' test-enable buffers now go in before the tree's repair too
(``eabfb9d``).

==============================================  ==========================  ==========================
figure (SS unless named)                        ``b0e8d72``                 ``eabfb9d``
==============================================  ==========================  ==========================
padding buffers removed, slice-tap delays       84, 2                       63, 2
top registers latest / earliest / mean          504.1 / 428.2 / 466.8 ps    501.5 / 437.2 / 467.1 ps
top register skew at SS / FF                    75.9 / 41.2 ps              64.4 / 35.6 ps
tap spread at SS / FF                           4.6 / 1.8 ps                4.6 / 1.8 ps
setup after the tree's repair                   -31.0 ps, TNS -1.2 ns       -11.5 ps, TNS -0.09 ns
global route overflow                           none                        none
setup at global route                           -85.3 ps, TNS -11.4 ns      -46.6 ps, TNS -5.7 ns
hold at global route, SS / FF                   +7.7 / 0.0 ps               +9.1 / 0.0 ps
hold buffers in the chains, all rounds          1,376                       1,105
==============================================  ==========================  ==========================

The same caveats hold: placement parasitics for the tree, estimated
global-route parasitics for the global route, and the SRAMs' typical view.
The detailed route started on this global route alone on the machine.

Its first two passes left 20,183 and 3,449 violations before (``b0e8d72``)
and 21,178 and 3,401 now; after the second pass, M5 markers that touch a
supply net fell from 56 to 1 (``5_2_route_drc.rpt-1.rpt`` of each run), so
the slice's new pin clearance answers the markers that the earlier route
could not mend. The later passes, the fill stage and the sign-off run had
not been reached when this record was written.

The top's route on the slice of ``34c2e9f``, and the ECO
--------------------------------------------------------

The detailed route of this global route ran again from its start, alone on
the machine on fourteen threads (flow at ``eabfb9d``), and ended in 4,367 s
after its seven passes::

    Number of violations = 21178, 3401, 2650, 171, 7, 5, 5
    Router violations: 5 after at most 7 passes

All five are M2 spacings between a flop and a wire of a net at the flop's
pins (``5_2_route_drc.rpt``); none is at a slice pin or a supply net, where
the route of ``b0e8d72`` ended with 56 of its 69.

The fill stage's plan, on parasitics extracted from this route, read::

    slack ss: setup wns -34.1 tns -727.1, hold wns 2.4 tns 0.0
    slack ff: setup wns 194.6 tns 0.0, hold wns -10.6 tns -498.3
    SLVT round 1: 100 endpoints fail setup, 110 cells swapped
    SLVT round 2: 5 endpoints fail setup, 5 cells swapped
    SLVT round 3: 3 endpoints fail setup, 3 cells swapped
    slack ss: setup wns 0.4 tns 0.0, hold wns 2.4 tns 0.0
    Hold repair: 128 endpoints fail, 128 pins get buffers

so setup came out 12 ps better than the global route's estimate (-46.6 ps)
before any swap, and 118 SLVT swaps met it at SS with 0.4 ps to spare
(the plan aims at 5 ps); hold at FF needs 128 chain buffers.

The ECO's detailed route then stopped 16 minutes into its first pass::

    [ERROR DRT-1231] Pin u_retire_in.g_port\[2\].g_queue\[1\].entry_q\[54\]$_SDFFE_PN0P_/SE
    does not have access point

The flop and its scan-enable net were not among the ECO's edits; the
nearest edit is an SLVT swap one row below. The pass had laid tracks over
every guide of the die and counted 15,253 violations at 80% (the route
stage's first pass: 12,315), so the router was routing the whole die again
from the guides and the old wires saved nothing. The ECO now takes the
wires off every signal net (47,385) after its edits and routes with the
route stage's seven passes, since three would have left about 2,600
violations by the route stage's own counts.

The ECO of ``cfd30ad``, a scratch run
-------------------------------------

After the sign-off run of ``67a0b35`` (``runs/top_signoff_second.rst``)
the ECO's plan changed (``cfd30ad``), and the fill stage and the final
stage of that commit ran on the same route database in a scratch worktree,
on fourteen threads, beside the sign-off run and the own checks::

    SLVT rounds 1 to 6: 140, 13, 2, 1, 1, 0 endpoints within 5.0 ps of setup
    slack ss: setup wns 6.1 tns 0.0 (plan)
    Slew: 13 drivers swapped to SLVT for slews over 300.0 ps at SS, 31 pins left
    Hold repair: 747 endpoints below 5.0 ps (from ports: 20.0 ps), 745 pins get buffers
    Leaf clock nets routed by the default rule: 386
    Number of violations = 18475, 2648, 1979, 152, 8, 7, 6
    slack ss: setup wns 0.2 tns 0.0, hold wns 13.9 tns 0.0   (final stage)
    slack tt: setup wns 155.4 tns 0.0, hold wns 7.9 tns 0.0
    slack ff: setup wns 213.7 tns 0.0, hold wns 3.2 tns 0.0

The final stage's report listed no slew over its limit. Of the 6 router
markers, 5 are M2 spacings at flops on clock nets and 1 a net beside VDD;
they were not read further. No GDS, sign-off run or flat check was made of
this scratch result: the figures are the flow's own, with all three corners
in one session, so the sign-off's port hold at FF may read up to about 12
ps lower (see ``runs/top_signoff_second.rst``). ``make top-final`` at
``cfd30ad`` reruns the top's global route (its hold script changed, with
the same plan for that stage) and, if the global route's database is the
same, only the ECO onward.
