Release 1.0
===========

Release 1.0 is the build of commit ``f8bf0aa`` (tag ``v1.0``), made and
signed off from a clean checkout of that commit on an empty build folder
(the last section below). The first build meant for it was that of
``51570dc``, made from a clean checkout of that commit by::

    git clone /work/main release && cd release
    ln -s /var/cache/jyvaskyla-rop/build build
    make -j 2 signoff SIGNOFF_FLAGS=--record
    make release

``make release`` came later (``dfc41da``) and runs the two commands
``signoff run signoff/rop_slice.toml --release`` and ``signoff run
signoff/rop_top.toml --release``, with the flow files unchanged; on the
checkout of ``51570dc`` they were run by hand.

The build folder was empty: the run began on a new machine (15 cores of an
Intel Xeon at 2.0 GHz, 47 GiB), whose ``/var/cache`` held no earlier build,
so every stage of both levels ran from synthesis on, with the thread counts
that the Makefile pins (four a stage, eight for the slice's detailed route,
fourteen for the top's detailed route and ECO). The slice's sign-off run
starts once the slice's views are built, beside the top's flow
(``51570dc``).

First start
-----------

The first start passed ``SIGNOFF_FLAGS="--release --record"``. The slice's
flow ran through its views, and its sign-off run stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The tool takes ``--release`` only in a run of its own, after a run that
wrote the record. ``make`` was started again with ``SIGNOFF_FLAGS=--record``
on the same checkout and build folder; the slice's stages were not run
again (their signatures were unchanged) except its three timing views,
whose signature reads the slice's SPEF, which did not exist yet when the
first start read the Makefile. The views came out the same.

The slice
---------

=================  ========  ================================================
stage              time      result
=================  ========  ================================================
synthesis          32 s      16,811 cells
scan to pins       85 s      scan, floorplan, SRAMs, taps, grid, pins
placement          162 s     global place, scan stitch, repair, detail
clock tree         181 s
global route       1,014 s
detailed route     5,391 s   10,326, 2,065, 1,669, 135, 19, 18, 18 and 0
                             violations in eight passes, eight threads
fill, final, GDS   188 s
timing views       98 s      SS, TT and FF, one corner a session
=================  ========  ================================================

``signoff run signoff/rop_slice.toml -j 10 --record`` on that build:
SIGNOFF PASS with 28 checks, 933 s. ``signoff run signoff/rop_slice.toml
-j 10 --release`` after it: SIGNOFF PASS with 29 checks (the record's 20
figures among them)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the slice's earlier builds: setup +15.8 ps at SS
and hold +6.4 ps at FF in both modes, 20,023 placed cells, 0 router
violations, static IR drop 0.32% (2.2 mV), the outline 98.328 um square
(9,668.4 um2) with 57.4% of the core in placed cells and SRAMs, the
workload at 3.434 raster and 3.417 retire quads a cycle, 15 of 15 bench
tests, mutants 27 of 30 (control 20 of 20), lines 99.51% and branches
99.08%. The three survivors keep their written reasons (7, 11 and 14).

The slice's own checks on that build, run while the top routed
(``make check-cell-mix-slice check-scan-flush-slice check-floorplan
check-four-state``)::

    PASS cell_mix: SLVT 5 of 20023 cells (0.02%, limit 25%), hold buffers 104.3 of 3184.1 um2 (3.28%, limit under 10%)
    PASS scan_flush rop_slice: 2 chains of 1853 1852 flops in build/rop_slice/final.odb, each pattern out after its length
    PASS four_state_reset: no unknown control output after reset, ready from cycle 133 after release

and the slice's eleven floorplan rules (outline, utilization, SRAM
orientation and group, keep-outs, pin sides, routing layers, scan chains
and scan enable) pass.

The top
-------

=================  ========  ================================================
stage              time      result
=================  ========  ================================================
synthesis          67 s
scan to pins       140 s     scan, floorplan, SRAMs, taps, grid, pins
placement          516 s     global place, scan stitch, repair, detail
H-tree and tree    489 s
tree repair        431 s
global route       1,823 s   with hold repair: setup -55.9 ps (TNS
                             -3,339 ps) at SS, hold 0.0 ps at FF, as at
                             ``5ec85fe`` (998 s there)
detailed route     9,270 s   18,512, 2,808, 2,242, 137, 18, 6 and 6
                             violations in seven passes, fourteen threads,
                             as at ``5ec85fe`` (3,673 s there)
ECO                9,956 s   hold plan and chains, then its route in
                             eight passes: 17,366, 6,424, 6,147, 112, 8,
                             4, 4 and 0 violations, fourteen threads
final, GDS         308 s
timing views       231 s     SS, TT and FF, one corner a session
=================  ========  ================================================

The figures after global route are those of the top's build at
``5ec85fe`` to the tenth of a picosecond, and the route's violations pass
by pass, so the stages repeat at their pinned thread counts on this
machine. Global route took 1.8 times and detailed route 2.5 times as long
as on the machine of that build. The ECO's first seven passes repeated
those of ``9f3115a``; its eighth, a stubborn-tiles pass that the eleven
passes of ``bd25183`` allow, took 11 minutes and cleared the last four M2
spacings::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Router violations after the ECO: 0, see build/rop_top/5_3_eco_drc.rpt

The session of the previous record ended during the ECO's first pass. The
next session started ``make -j 2 signoff SIGNOFF_FLAGS=--record`` again on
the same checkout and build folder: the stages whose signatures were
unchanged were not run again, and the ECO stage ran from its start.

Sign-off of the rebuild
-----------------------

Inside that ``make``, the slice's run was repeated (``signoff run
signoff/rop_slice.toml -j 10 --record``: SIGNOFF PASS, 28 checks, 1,061 s,
the same figures), and its release run was repeated beside the top's ECO
on the one core that the route left free (``signoff run
signoff/rop_slice.toml -j 1 --release``: SIGNOFF PASS, 29 checks, the
record's 20 figures among them).

The top's run, ``signoff run signoff/rop_top.toml -j 10 --record``, failed
one check of 29::

    FAIL  clocks       8 of 10 items passed, 1749 s
            fail slew/func/TT: 61.028 ps (at most 60), u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK; 2 of 8045 pins over
            fail slew/scan/TT: 61.028 ps (at most 60), u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK; 2 of 8045 pins over
    PASS  drc          3 of 3 items passed, 2754 s
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: setup +4.9 ps at SS, hold +18.3 ps at SS and +3.3 ps
at FF in both modes, 46,981 placed cells (7,091.3 um2), 0 router and 0 DRC
violations, static IR drop VDD 1.98% and VSS 1.94% at ``u_slice3``, 249.95
mW at TT (237.8 mW of it in the SRAMs' typical-only view, an estimate),
bench 15 of 15, mutants 27 of 30 with control 20 of 20 (survivors 16, 19
and 29 keep their written reasons), lines 99.85% and branches 99.51%. The
run wrote its figures to ``runs/signoff.csv``. The cause of the miss and
its fix are in ``runs/top_clock_slew.rst``.

The own checks on the same build (``make signoff-checks``, beside the
sign-off runs)::

    PASS cell_mix: SLVT 1836 of 46981 cells (3.91%, limit 25%), hold buffers 220.3 of 7091.3 um2 (3.11%, limit under 10%)
    PASS scan_flush rop_top: 16 chains of 1853 1852 1853 1852 1853 1852 1853 1852 1006 1001 1006 1006 1006 1006 1006 1006 flops in build/rop_top/final.odb, each pattern out after its length
    PASS clock_report ss: insertion 502.9 ps (limit 595), skew 88.7 ps (limit 100), tap spread 7.1 ps (limit 15)
    PASS clock_report ff: insertion 325.0 ps (limit 595), skew 65.2 ps (limit 100), tap spread 3.0 ps (limit 15)
    PASS flat_timing func ss: setup WNS 4.9 ps TNS 0.0 ps, hold WNS 18.3 ps TNS 0.0 ps
    PASS flat_timing func ff: setup WNS 223.2 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
    PASS flat_timing scan ss: setup WNS 5281.7 ps TNS 0.0 ps, hold WNS 18.3 ps TNS 0.0 ps
    PASS flat_timing scan ff: setup WNS 5603.0 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
    PASS idle_power rop_top: idle 1.820 mW (5906.3 to 6376.7 ns) is 6.1% of workload 30.063 mW (941.2 to 5645.2 ns), limit 15%
    PASS cell_table: 127,073 standard cells as built (46,981 in the top, 4 x 20,023 in the slices) against 94,000 planned, every cell classified

with the slice's (cell mix, scan flush, four-state reset) as listed above,
and every floorplan rule of both levels passing; at the top the H-tree's
18 nets run 286.1 um on M6 and 292.6 um on M7, and 15.81 um on other
layers within 1.5 um of pins (``htree_layers``). The picture
``runs/rop_top.png`` and the plan's cell tables (``make plan-cell-table``)
are from this build.

Flat hold at FF, the item that stopped the release of ``5ec85fe``, is met
on this build in both modes (+3.3 ps), with the top's own sign-off on the
slice's views at the same figure.

Release 1.0 is not made on this build: the top is not signed off, so the
top's release run was not started and nothing is tagged. A clock slew ECO
stage on the filled database (``de51d61``) did not converge in its route
and was taken out of the flow again (``runs/top_clock_slew.rst``).

The rebuild of c9861e3 on a new machine
---------------------------------------

The next session began on a new machine of the same kind whose
``/var/cache`` held no build, so the fill stage with the clock slew edit
(``e733e77``) could not start from the route of ``51570dc``. The commit
then on main, ``c9861e3`` (the flow of ``51570dc`` with that edit, and
records), was cloned and built from an empty build folder::

    git clone /work/main release && cd release
    ln -s /var/cache/jyvaskyla-rop/build build
    make -j 2 signoff SIGNOFF_FLAGS=--record

with the thread counts that the Makefile pins. This machine ran the
detailed routes 16% (top) and 21% (slice) faster than the one before.

=====================  ========  ========  ====================================
stage                  51570dc   c9861e3   result at c9861e3
=====================  ========  ========  ====================================
slice synthesis        32 s      39 s      16,811 cells
slice scan to pins     85 s      95 s
slice placement        162 s     158 s
slice clock tree       181 s     156 s
slice global route     1,014 s   1,017 s
slice detailed route   5,391 s   4,235 s   10,326, 2,065, 1,669, 135, 19, 18,
                                           18 and 0 violations, as before
slice fill to views    286 s     368 s
top synthesis          67 s      91 s
top scan to pins       140 s     149 s
top placement          516 s     402 s
top H-tree and tree    489 s     427 s
top tree repair        431 s     387 s
top global route       1,823 s   1,826 s   setup -55.9 ps (TNS -3,338.8 ps)
                                           at SS, hold 0.0 ps at FF, as before
top detailed route     9,270 s   7,792 s   18,512, 2,808, 2,242, 137, 18, 6
                                           and 6 violations, as before
top fill stage (ECO)   9,956 s   7,530 s   ECO route 17,317, 6,407, 6,171, 102,
                                           10, 7, 6, 6, 6, 6 and 0 markers
top final stage        --        235 s
top GDS and views      --        214 s
top sign-off run       --        2,555 s   FAIL, clocks (see below)
=====================  ========  ========  ====================================

The slice's sign-off runs on this build::

    signoff run signoff/rop_slice.toml -j 10 --record   (inside make)
    SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/rop_slice.toml --out build/signoff/rop_slice_release -j 6 --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of ``51570dc`` to the last digit (setup 0.015791 ns,
hold 0.006384 ns, 16,811 synthesized cells, 3,184.1 um2 of cells, 52.085
mW), and ``runs/signoff.csv`` was written with no change. The slice's own
checks on this build (``make check-cell-mix-slice check-scan-flush-slice
check-floorplan check-four-state``)::

    PASS cell_mix: SLVT 5 of 20023 cells (0.02%, limit 25%), hold buffers 104.3 of 3184.1 um2 (3.28%, limit under 10%)
    PASS scan_flush rop_slice: 2 chains of 1853 1852 flops in build/rop_slice/final.odb, each pattern out after its length
    PASS four_state_reset: no unknown control output after reset, ready from cycle 133 after release

and the eleven floorplan rules pass.

The top's fill stage began at its plan as before and then placed the
clock buffer::

    slack ss: setup wns -60.9 tns -1743.1, hold wns -16.2 tns -16.2
    slack ff: setup wns 205.4 tns 0.0, hold wns -8.7 tns -53.7
    Clock slew plan: 1 nets with pins above 57.0 ps at TT, of 8054 register clock pins
    Swapped 347 cells to SLVT
    Hold repair: 784 buffers inserted
    Clock slew ECO: clock_eco_0 at (58.876, 107.729) on clknet_1_0_0_clknet_htree_always_on_regs drives 2 pins: {u_clock_ctrl.slice_rst_q[0]$_DFF_P_/CLK} {u_clock_ctrl.slice_rst_q[2]$_DFF_P_/CLK}
    Signal nets whose wires were taken off for the ECO's route: 5447

A later session found the build folder kept and ran ``make -j 2 signoff
SIGNOFF_FLAGS=--record`` on the same checkout again; it went on from the
fill stage (the slice's stages, views and sign-off run were read as
unchanged by their inputs' content and ran again only where make always
runs them: the slice's sign-off run passed again with the same figures).
The ECO route converged in its eleventh pass, and the top's sign-off
run then read::

    FAIL  clocks       8 of 10 items passed, 1289 s
            fail slew/func/TT: 61.618 ps (at most 60), u_clock_ctrl.spine_rst_q$_DFF_P_/CLK; 1 of 8045 pins over
            fail slew/scan/TT: 61.618 ps (at most 60), u_clock_ctrl.spine_rst_q$_DFF_P_/CLK; 1 of 8045 pins over
    PASS  ir           2 of 2 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 2555 s
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +5.3 ps at SS, hold +3.1 ps at FF (+19.2 ps at SS),
IR drop 1.98% (VDD) and 1.94% (VSS), 46,982 placed cells, 7,091.4 um2 of
cells, 454.0 mm of wire, 0 router violations. The buffer took the two
flops it drove off the list, and the next flop on the same branch went
over the limit instead (``runs/top_clock_slew.rst``, result of the second
attempt). The own checks on this build::

    PASS cell_mix: SLVT 1837 of 46982 cells (3.91%, limit 25%), hold buffers 220.3 of 7091.4 um2 (3.11%, limit under 10%)
    PASS scan_flush rop_top: 16 chains of 1853 1852 1853 1852 1853 1852 1853 1852 1006 1001 1006 1006 1006 1006 1006 1006 flops in build/rop_top/final.odb, each pattern out after its length
    PASS clock_report ss: insertion 502.8 ps (limit 595), skew 88.6 ps (limit 100), tap spread 7.1 ps (limit 15)
    PASS clock_report ff: insertion 325.0 ps (limit 595), skew 65.2 ps (limit 100), tap spread 3.0 ps (limit 15)
    PASS flat_timing func ss: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
    PASS flat_timing func ff: setup WNS 222.9 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps
    PASS flat_timing scan ss: setup WNS 5283.7 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
    PASS flat_timing scan ff: setup WNS 5603.4 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps

So the rebuild of ``c9861e3`` is not signed off at the top either, and its
release run was not started. The third attempt at the clock slew
(``45cfbdf``) changes only the fill stage's clock slew plan and its reading
in ``flow/top/eco_fill.tcl``. The same checkout was moved to that commit
and its fill stage started again, but the machine was replaced before the
stage ended; the rebuild of ``f8bf0aa`` below ran it from an empty build
folder on another new machine.

What changed since the fourth build
-----------------------------------

The fourth build of the top (``runs/top_signoff_fourth.rst``, flow of
``5ec85fe``) signed off at both levels, but flat timing missed hold by
1.7 ps at FF on ``raster_data[109]`` into ``u_raster_in.head_config_q[3]``.

- Hold on other branches (``9f3115a``, ``flow/top/hold_branches.tcl``).
  Bits 108 to 111 of ``raster_data`` meet in one OR5 on the way to that
  register. Its D pin had 71 ps of setup slack at SS, less than a chain
  needs (85 ps and 20 ps of reserve), so the ECO's one chain for the
  endpoint went on bit 111's branch and the other bits kept 10.2 to
  15.8 ps at FF in the top's own timing, below the 35 ps kept on port
  paths. After the ECO's hold plan, every path to an endpoint below its
  own limit is now read (up to 16 an endpoint, at SS and FF), and a path
  through no chain of the plan gets a chain of its own on a pin of its
  branch that no planned path passes::

      Hold repair: 964 endpoints below 5.0 ps (from ports: 35.0 ps, from slices: 15.0 ps), 764 pins get buffers, 0 endpoints limited by setup, 200 wait for the next round
      Hold branches: 11963 paths read, 1025 below their limits, 28 not covered by the plan; 16 buffers added, 11 covered by chains added here, 0 limited by setup, 1 with no free pin
      Hold repair: 784 buffers inserted

- The ECO's route on that plan ended with four M2 spacings at flop pins
  after its seventh pass (17,366, 6,424, 6,147, 112, 8, 4 and 4 markers,
  3,915 s for the stage).
- A repair stage on the filled database (``da09fb5``) took the wires off
  the four nets in those markers and routed again with every other wire
  kept. The router's first pass read 11,675 markers (9,400 M1 and 2,249 M2
  spacings beside the fillers), its second 11,644, and its third stopped
  after 40 minutes at a scan pin without an access point (DRT-1231). The
  stage was taken out again (``a99794e``).
- The ECO's route now runs up to eleven passes (``bd25183``). The passes
  after the fourth work only around the markers and take seconds each.
- The bench's latency test counts the retires that a port takes for a
  slice whose grant port is held (``4eb1909``, ``runs/bench_mutant108.rst``),
  which catches the top's last surviving control mutant (108).

The rebuild of f8bf0aa on a new machine
---------------------------------------

The next session began again on a new machine of the same kind (15 cores
of an AMD EPYC, 47 GiB) with no ``/var/cache`` build, so the fill stage of
``45cfbdf`` could not start from the route of ``c9861e3``. The commit then
on main, ``f8bf0aa`` (the flow of ``45cfbdf`` with records and notes), was
cloned and built from an empty build folder at 05:43::

    git clone /work/main release && cd release
    ln -s /var/cache/jyvaskyla-rop/build build
    make -j 2 signoff SIGNOFF_FLAGS=--record

with the thread counts that the Makefile pins. Every stage repeated the
results of ``c9861e3`` (the same cell counts, slacks and router violations
pass by pass) up to the fill stage, whose clock slew plan is the only
change; this machine ran them in 45% to 73% of the time.

=====================  ========  ========  ====================================
stage                  c9861e3   f8bf0aa   result at f8bf0aa
=====================  ========  ========  ====================================
slice synthesis        39 s      21 s      16,811 cells
slice scan to pins     95 s      56 s
slice placement        158 s     111 s
slice clock tree       156 s     111 s
slice global route     1,017 s   542 s
slice detailed route   4,235 s   2,599 s   10,326, 2,065, 1,669, 135, 19, 18,
                                           18 and 0 violations, as before
slice fill to views    368 s     240 s
top synthesis          91 s      47 s
top scan to pins       149 s     108 s
top placement          402 s     272 s
top H-tree and tree    427 s     310 s
top tree repair        387 s     237 s
top global route       1,826 s   954 s     setup -55.9 ps (TNS -3,338.8 ps)
                                           at SS, hold 0.0 ps at FF, as before
top detailed route     7,792 s   3,509 s   18,512, 2,808, 2,242, 137, 18, 6
                                           and 6 violations, as before
top fill stage (ECO)   7,530 s   3,805 s   ECO route 17,443, 6,405, 6,136, 86,
                                           15, 13, 13 and 0 markers
top final stage        235 s     155 s
top GDS and views      214 s     116 s
top sign-off run       2,555 s   1,578 s   PASS, 29 checks
=====================  ========  ========  ====================================

The build ran from 05:43 to 10:03 (sign-off verdict of the top), with the
own checks ending at 10:28.

The slice's sign-off run inside ``make`` read ``lock`` as not applicable,
because the checkout's parent folder on this machine held no copy of the
locked limits that ``signoff lock`` compares with::

    SIGNOFF PASS rop_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With that copy in place (``signoff lock``: ``LOCK PASS``, 0 of 2 locked
files missing or changed), the same command was run again by hand on the
same build beside the top's tree stages, and its release run after it::

    signoff run signoff/rop_slice.toml --out build/signoff/rop_slice -j 10 --record
    SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/rop_slice.toml --out build/signoff/rop_slice_release -j 10 --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's figures are those of ``51570dc`` and ``c9861e3`` to the last
digit (setup 0.015791 ns, hold 0.006384 ns, 16,811 synthesized cells,
3,184.1 um2, 52.085 mW), and ``runs/signoff.csv`` kept its slice rows.

The top's run inside ``make`` (the lock copy was in place by then)::

    signoff run signoff/rop_top.toml --out build/signoff/rop_top -j 10 --record
    PASS  clocks       10 of 10 items passed, 926 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1578 s
    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and its release run, by hand with the command of ``make release``::

    signoff run signoff/rop_top.toml --out build/signoff/rop_top_release -j 10 --release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures from its report: setup +4.437 ps at SS
(``u_overlap_queue.head_q[179]`` to ``u_overlap_queue.rd_ptr_q[8]``), hold
+18.4 ps at SS and +3.26 ps at FF (``queue_wr_data[12]`` into the queue
SRAM's write data, on the SRAM's typical-only view, an estimate) in both
modes; clock slew at TT 53.8 ps at ``u_clock_ctrl.slice_rst_q[1]``, 0 of
8,045 pins over 60 ps; static IR drop VDD 1.98% (13.9 mV) and VSS 1.94%
(13.6 mV) at ``u_slice3``; 0 router violations, 0 opens and shorts of
48,676 signal nets, DRC deck of 258 rules clean; 7,091.45 um2 of cells,
454.0 mm of wire, 249.96 mW at TT on the workload (the SRAMs' share on
their typical-only view, an estimate); bench 15 of 15, mutants 27 of 30
(control 20 of 20), lines 99.85% and branches 99.51%. ``runs/signoff.csv``
took the top's new rows (cell area, hold, setup, power, wire length).

The own checks, inside ``make`` (``make -j 1 -k checks check-floorplan
check-floorplan-top cell-table``)::

    PASS four_state_reset: no unknown control output after reset, ready from cycle 133 after release
    PASS cell_mix: SLVT 5 of 20023 cells (0.02%, limit 25%), hold buffers 104.3 of 3184.1 um2 (3.28%, limit under 10%)
    PASS cell_mix: SLVT 1837 of 46982 cells (3.91%, limit 25%), hold buffers 220.3 of 7091.4 um2 (3.11%, limit under 10%)
    PASS scan_flush rop_slice: 2 chains of 1853 1852 flops in build/rop_slice/final.odb, each pattern out after its length
    PASS scan_flush rop_top: 16 chains of 1853 1852 1853 1852 1853 1852 1853 1852 1006 1001 1006 1006 1006 1006 1006 1006 flops in build/rop_top/final.odb, each pattern out after its length
    PASS clock_report ss: insertion 503.0 ps (limit 595), skew 88.8 ps (limit 100), tap spread 7.2 ps (limit 15)
    PASS clock_report ff: insertion 325.1 ps (limit 595), skew 65.4 ps (limit 100), tap spread 3.1 ps (limit 15)
    PASS flat_timing func ss: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps
    PASS flat_timing func ff: setup WNS 223.5 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
    PASS flat_timing scan ss: setup WNS 5284.2 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps
    PASS flat_timing scan ff: setup WNS 5603.0 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
    PASS idle_power rop_top: idle 1.823 mW (5906.3 to 6376.7 ns) is 6.1% of workload 30.065 mW (941.2 to 5645.2 ns), limit 15%
    PASS cell_table: 127,074 standard cells as built (46,982 in the top, 4 x 20,023 in the slices) against 94,000 planned, every cell classified

and every floorplan rule of both levels (eleven at the slice; keep-outs,
routing layers, ``htree_layers``, scan chains and scan enable at the top),
with the H-tree's 18 nets at 286.1 um on M6 and 292.6 um on M7 and
15.68 um on other layers within 1.5 um of pins. After the runs, ``make
plan-cell-table CELL_TABLE_BUILD="release 1.0, f8bf0aa"`` wrote the plan's
cell tables (the top's clock unit has the ECO's clock buffer more than at
``51570dc``), and ``make runs/rop_top.png`` drew the picture again, which
came out the same file as the committed one.

Against the README
------------------

Each row of the README's table of targets, against this build:

- Setup at SS: slice +15.8 ps, top +4.4 ps, flat +4.4 ps; as in the table.
- Hold: slice +22.0 ps at SS and +6.4 ps at FF (slice figures of the
  earlier builds, the same slice to the last digit), top and flat +18.4 ps
  at SS and +3.3 ps at FF; as in the table.
- Insertion, skew and tap spread: 503.0 / 325.1, 88.8 / 65.4 and
  7.2 / 3.1 ps; as in the table.
- Clock slew at TT: top 53.8 ps; slice 23.7 ps, from the slice's earlier
  builds (the same slice); as in the table.
- H-tree layers, SLVT share, hold-buffer area, idle power, IR drop, cells,
  slice outline, scan flush, four-state reset: the lines above; as in the
  table.
- Throughput, latency, bench, mutants and coverage: the sign-off runs'
  bench and reports above; as in the table.
- Sign-off: PASS at both levels with ``--record`` and with ``--release``.
