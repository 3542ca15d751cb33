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

Result of the second attempt
----------------------------

The rebuild of ``c9861e3`` (``runs/release_1_0.rst``) ran the fill stage
with the edit to its end (7,530 s on fourteen threads). Its ECO route
converged in its eleventh pass (17,317, 6,407, 6,171, 102, 10, 7, 6, 6,
6, 6 and 0 markers), and the final stage, the views and the top's sign-off
run followed (``signoff run signoff/rop_top.toml -j 10 --record``, inside
``make -j 2 signoff SIGNOFF_FLAGS=--record``). It passed 28 checks and
failed one, the same as before, at another flop of the same net::

    FAIL  clocks       8 of 10 items passed, 1289 s
            fail slew/func/TT: 61.618 ps (at most 60), u_clock_ctrl.spine_rst_q$_DFF_P_/CLK; 1 of 8045 pins over
            fail slew/scan/TT: 61.618 ps (at most 60), u_clock_ctrl.spine_rst_q$_DFF_P_/CLK; 1 of 8045 pins over
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The net read in OpenSTA on the final database and sign-off's SPEF at TT::

    net clknet_1_0_0_clknet_htree_always_on_regs
    clock_eco_017628/A                              BUFx4f_ASAP7_75t_SL      input slew 71.1/70.0
    u_clock_ctrl.spine_rst_q$_DFF_P_/CLK            SDFHx1_ASAP7_75t_L       input slew 61.6/60.4
    u_clock_ctrl.u_sync_reset.meta_q$_DFF_PN0_/CLK  DFFASRHQNx1_ASAP7_75t_L  input slew 39.9/38.4
    rst_sync_n$_DFF_PN0_/CLK                        DFFASRHQNx1_ASAP7_75t_L  input slew 40.0/38.5
    clkbuf_1_0_0_clknet_htree_always_on_regs/Y      BUFx12f_ASAP7_75t_SL     output slew 14.5/11.1
     Wire capacitance: 21.544-21.544

The buffer did what it was placed for: the two flops behind it are no
longer among the pins over the limit. But it stood at the far end of the
net's northern branch, so the long wire from the driver at (106.5, 68.2)
up the spine and along its western arm stayed on the driver's net, now
ending at the buffer's input (71.1 ps, not a register pin, so not judged)
and passing ``spine_rst_q`` at (93.8, 107.6) on the way, which the route
took from 57.0 ps to 61.6 ps. The plan had read that flop at or below
57 ps and left it on the net. So a buffer beside the far pins cannot mend
a slew that the branch's wire makes; it has to split the wire.

Third attempt: half way along the branch
----------------------------------------

``45cfbdf`` changes where the buffer goes and what it drives
(``flow/top/clock_slew_plan.tcl``, read by ``flow/top/eco_fill.tcl``):

- The pins over 57 ps are found as before.
- The buffer goes to the midpoint between the net's driver and the centre
  of those pins. A midpoint over a slice moves to the slice's nearest
  edge, into the spine, where the legalizer finds it a site.
- It drives every leaf cell's pin on the net that lies nearer to it than
  to the driver (Manhattan distance); a slice's pin stays on the driver.
  The stage fails if a listed pin would stay on the driver.
- The plan file now carries the location, and the fill stage fails on a
  line without one.

On the route stage's database of the rebuild, with the parasitics that
the fill stage extracts, the plan reads::

    Clock pin u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK on clknet_1_0_0_clknet_htree_always_on_regs: 58.5 ps at TT
    Clock pin u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK on clknet_1_0_0_clknet_htree_always_on_regs: 58.5 ps at TT
    Clock slew plan: the midpoint on clknet_1_0_0_clknet_htree_always_on_regs lies over u_slice2, moved 15.704 um to its edge
    Clock slew plan: clknet_1_0_0_clknet_htree_always_on_regs driven at (106.522, 68.175), buffer at (82.699, 103.656) for 3 pins: {u_clock_ctrl.spine_rst_q$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK}

The two synchronizer flops at (124, 7) stay on the driver. An estimate on
placement parasitics (``estimate_parasitics -placement`` with the flow's
wire settings, on a scratch session of the same database, before and
after the same ``insert_buffer``) gives at TT::

    before u_clock_ctrl.spine_rst_q$_DFF_P_/CLK               slew 57.2 arrival 374.9
    before u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK            slew 66.6 arrival 378.6
    before u_clock_ctrl.u_sync_reset.meta_q$_DFF_PN0_/CLK     slew 56.7 arrival 374.7
    after u_clock_ctrl.spine_rst_q$_DFF_P_/CLK               slew 19.7 arrival 390.0
    after u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK            slew 21.5 arrival 392.0
    after u_clock_ctrl.u_sync_reset.meta_q$_DFF_PN0_/CLK     slew 53.6 arrival 374.3

This is an estimate, not the routed figure. The three flops' clock comes
about 15 ps later at TT. Their paths on the final database of
``c9861e3``, read before the change with sign-off's SPEF: the worst setup
from ``spine_rst_q`` has 38.7 ps at SS (into a clock gate's enable), the
worst hold into it 22.3 ps at FF (its scan-in pin), and into
``slice_rst_q[0]`` 36.3 ps at FF; the later launch adds hold margin on
the paths out of them.

Result of the third attempt
---------------------------

The build folder of ``c9861e3`` did not reach a next session: the machine
was replaced. The third attempt ran in the rebuild of ``f8bf0aa`` (the flow
of ``45cfbdf``) from an empty build folder (``runs/release_1_0.rst``). Its
fill stage placed the buffer where the plan above had put it::

    Clock slew plan: clknet_1_0_0_clknet_htree_always_on_regs driven at (106.522, 68.175), buffer at (82.699, 103.656) for 3 pins: {u_clock_ctrl.spine_rst_q$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK}
    Clock slew ECO: clock_eco_0 at (82.699, 103.656) on clknet_1_0_0_clknet_htree_always_on_regs drives 3 pins: {u_clock_ctrl.spine_rst_q$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK}
    Signal nets whose wires were taken off for the ECO's route: 5449

Its ECO route converged in eight passes (17,443, 6,405, 6,136, 86, 15, 13,
13 and 0 markers; 3,805 s for the stage on fourteen threads). The top's
sign-off run (``signoff run signoff/rop_top.toml -j 10 --record``) passed
every check::

    PASS  clocks       10 of 10 items passed, 926 s
    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the clock slew at TT, as the run's report gives it::

    slew/func/TT: 53.806 ps (at most 60), u_clock_ctrl.slice_rst_q[1]$_DFF_P_/CLK; 0 of 8045 pins over
    slew/scan/TT: 53.806 ps (at most 60), u_clock_ctrl.slice_rst_q[1]$_DFF_P_/CLK; 0 of 8045 pins over

The worst pin is now a flop of the always-on group that the plan did not
touch (``slice_rst_q[1]``), 6.2 ps under the limit. The routed slews of the
three flops behind the buffer were not read on their own. The paths of the
later clock, which the estimate above weighed, stay met: setup +4.4 ps at
SS and hold +3.3 ps at FF are on other paths (``u_overlap_queue`` and the
queue SRAM's write data). The item is closed by this attempt.
