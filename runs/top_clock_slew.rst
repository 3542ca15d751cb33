Clock slew at two always-on flops
=================================

The rebuild of the top at ``51570dc`` (``runs/release_1_0.rst``) routed its
ECO clean: the ECO's route ended with 0 violations in its eighth pass
(17,366, 6,424, 6,147, 112, 8, 4, 4 and 0), so the eleven passes of
``bd25183`` cleared the four M2 spacings that seven passes had left at
``9f3115a``. Its sign-off run (``signoff run signoff/rop_top.toml -j 10
--record``, inside ``make -j 2 signoff SIGNOFF_FLAGS=--record``) then passed
28 checks and failed one::

    FAIL  clocks       8 of 10 items passed, 1749 s
            fail slew/func/TT: 61.028 ps (at most 60), u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK; 2 of 8045 pins over
            fail slew/scan/TT: 61.028 ps (at most 60), u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK; 2 of 8045 pins over
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Everything else passed on that build: setup +4.9 ps at SS, hold +3.3 ps at
FF, DRC, LVS, IR drop 1.98%, and the own checks that ran on it (flat
timing, clock report, cell mix, scan flush; see ``runs/release_1_0.rst``).

Cause
-----

The limit is the specification's clock slew at registers' clock pins, 60 ps
at the typical corner. Both pins over it are on one leaf net of the
always-on registers' tree, ``clknet_1_0_0_clknet_htree_always_on_regs``.
Read in OpenSTA on the final database and SPEF at TT (the sign-off's
figure to the femtosecond)::

    Driver pins
     clkbuf_1_0_0_clknet_htree_always_on_regs/Y output (BUFx12f_ASAP7_75t_SL) (107, 68)
    Load pins
     rst_sync_n$_DFF_PN0_/CLK                      (124, 7)
     u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK       (59, 108)   61.0 ps
     u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK       (59, 107)   61.0 ps
     u_clock_ctrl.spine_rst_q$_DFF_P_/CLK          (94, 108)   57.0 ps
     u_clock_ctrl.u_sync_reset.meta_q$_DFF_PN0_/CLK (124, 6)
     Wire capacitance: 21.773 fF, pin capacitance 1.850 to 2.428 fF

The tree builder gave the always-on group's five flops two buffers below
its root, and this one drives sinks 100 um apart in y from the die's
centre. The wire is nine tenths of the load, and its driver is already the
largest SLVT clock buffer, so no swap of a cell's flavour or size can take
1 ps off without new wires. The ECO of ``9f3115a`` routed this net again
(it is beside new hold buffers); the build of ``5ec85fe`` passed the same
check with its earlier route.

Fix
---

A scripted ECO stage on the filled database, ``5_4_clock``
(``flow/top/clock_slew.tcl``, planned by ``flow/top/clock_slew_plan.tcl``):

- In a session of its own, the plan extracts the filled database and reads
  every register clock pin's slew at TT. Each pin above 57 ps (3 ps under
  the limit) is listed with its net.
- The stage takes out the fillers, puts one ``BUFx4f_ASAP7_75t_SL`` at the
  centre of each net's listed pins, hangs those pins on it, legalizes it
  with every other cell held, takes the wires off the changed nets and
  those of the cells beside the buffer, routes them again with the
  ECO's router settings, fails on any router violation, and fills again.
- The top's final stage reads ``5_4_clock.odb`` (``flow/top/final.tcl``,
  which runs the shared ``flow/final.tcl`` on that checkpoint, so that the
  slice's final files and their sign-off stay as they are).

The plan on the rebuild read what sign-off read::

    Clock pin u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK on clknet_1_0_0_clknet_htree_always_on_regs: 61.0 ps at TT
    Clock pin u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK on clknet_1_0_0_clknet_htree_always_on_regs: 61.0 ps at TT
    Clock slew plan: 1 nets with pins above 57.0 ps at TT, of 8054 register clock pins
    Clock slew ECO: clock_eco_0 at (58.876, 107.729) on clknet_1_0_0_clknet_htree_always_on_regs drives 2 pins
    Clock slew ECO: 1 buffers; signal nets whose wires were taken off: 8

The two flops' clock then arrives one buffer later. Their timing paths
were read before the change: their D pins come from the reset
synchronizer on the same net with setup slack of 799 ps at TT; their
scan-in pins had 27.4 ps of hold at FF from ``slice_rst_q[0]``, which
moves with them, and 101 ps from ``u_retire_in``; their outputs go to the
slices' ``rst_n`` with 488 ps of setup at TT and to scan-in pins, where a
later launch adds hold.

Run
---

The stage's first run started on the rebuild's filled database at 16:22
(fourteen threads). Its route did not converge::

    [INFO DRT-0199]   Number of violations = 11779.     (first pass, 40 minutes)
    [INFO DRT-0199]   Number of violations = 11736.     (second pass, 37 minutes)

The hold ECO's route, from the unfilled route stage's database, fell from
17,366 to 6,424 in its second pass. These counts repeat those of the
repair stage of ``da09fb5`` on the same kind of database (11,675 and
11,644 markers in its first two passes, then DRT-1231 in its third), so
the cause lies in routing again on the filled database, not in the few
nets that this stage changed. It is not in the fillers themselves: the
stage takes them all out first (``remove_fillers`` leaves none of the
319,435). The run was stopped in its third pass, and the stage was taken
out of the flow again, so that ``make`` builds the database that was
signed off above; its scripts are in ``de51d61``.

A diagnostic run of the same edits with its marker report
(``detailed_route -droute_end_iter 1 -output_drc``, which ran two passes:
11,779 and 11,736 again) shows what the markers are. The report holds
10,002 of them: 10,000 metal spacings, 8,082 on M1 and 1,916 on M2, and
two cut spacings. 7,300 are between a signal net's shape and a cell, most
of them scan flops (``u_retire_in.g_port``, ``u_raster_in.fence_data_q``,
``u_overlap_queue``), and 1,526 are between a signal net and a supply
rail (997 VSS, 529 VDD), for example::

    violation type: Metal Spacing
    	srcs: net:_37854_ inst:u_retire_in.g_port\[3\].entry_q\[69\]$_SDFFE_PN0P_
    	bbox = (7.9020, 111.3320) - (7.9020, 111.3610) on Layer M1

Signals have no M1 wire in this design, so these are most likely the M1 shapes at the
pins' access points that the router keeps with the wires it did not take
off. On the filled database it reads them against the flops' own M1
shapes and the rails, and does not mend them by routing the few nets
again. Why the route stage's database, before fill, does not show them
was not found in this session.

Second attempt: ahead of the hold ECO's route
---------------------------------------------

The edit now belongs to the fill stage, ahead of the hold ECO's route,
which converged from the unfilled route. ``flow/top/eco_fill.tcl`` starts
``flow/top/clock_slew_plan.tcl`` after its hold plan; that session reads
the route stage's database at TT on the parasitics that ``eco_plan.tcl``
extracted from it, and lists every register clock pin above 57 ps. The
stage puts one ``BUFx4f_ASAP7_75t_SL`` at the centre of each listed net's
pins, legalizes it after the hold buffers, and routes its nets, and those
of the cells beside it, with the hold ECO's nets.

On the route of the rebuild the two pins read 58.5 ps before the ECO,
and 61.0 ps after it: the hold ECO routed their net again beside its new
buffers. The stage was run on a scratch copy of the route stage's
database up to the start of its route::

    Clock pin u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK on clknet_1_0_0_clknet_htree_always_on_regs: 58.5 ps at TT
    Clock pin u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK on clknet_1_0_0_clknet_htree_always_on_regs: 58.5 ps at TT
    Clock slew plan: 1 nets with pins above 57.0 ps at TT, of 8054 register clock pins
    Swapped 347 cells to SLVT
    Hold repair: 784 buffers inserted
    Clock slew ECO: clock_eco_0 at (58.876, 107.729) on clknet_1_0_0_clknet_htree_always_on_regs drives 2 pins
    Signal nets whose wires were taken off for the ECO's route: 5447

The hold plan is the rebuild's to the buffer (784), and six more nets lose
their wires (5,447 against 5,441). Its route, the final stage and both
sign-off runs on it were not run in this session: the fill stage takes
about 2 h 45 min on this machine, and the sign-off runs another hour. The
next ``make -j 2 signoff`` runs the fill stage again from the route
stage's database and everything after it.
