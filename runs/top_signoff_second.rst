Top: second GDS and sign-off run, on the slice of 34c2e9f
=========================================================

The top was built from synthesis on the routed slice of ``34c2e9f`` with
the flow at ``eabfb9d`` up to its detailed route, and the fill stage's ECO
and the final files with the flow at ``67a0b35`` (RTL ``6d70395``). The
route and the ECO's plan are in ``runs/top_rebuild.rst``. All runs were on
this machine (15 cores, 47 GB), the routes alone on fourteen threads.

Route and ECO
-------------

The route stage's seven passes left 5 router markers (4,367 s). The ECO
swapped 118 cells to SLVT, added 128 hold buffers, took the wires off every
signal net (47,385) and routed the die again in seven passes::

    Number of violations = 20869, 3300, 2682, 172, 14, 13, 12
    Router violations after the ECO: 12

All 12 are M2 spacings between a flop and its own leaf clock net, held to
the double spacing of the tree builder's non-default rule. The sign-off's
routing check holds such nets to the LEF's spacing and counts none.

The final stage's report, with each corner's parasitics read from the
extraction and all three corners in one session::

    slack ss: setup wns -3.0 tns -8.8, hold wns 5.1 tns 0.0
    slack tt: setup wns 157.0 tns 0.0, hold wns 4.8 tns 0.0
    slack ff: setup wns 214.7 tns 0.0, hold wns -2.3 tns -5.4
    max slew: _53411_/Y 320.00 326.08 -6.08 (VIOLATED)

Sign-off
--------

``signoff run signoff/rop_top.toml -j 10 --record`` (2,162 s, recorded in
``runs/signoff.csv``)::

    SIGNOFF FAIL rop_top (not signed off): 22 passed; failed: routing, ir,
    drc, lvs, clocks, electrical; open: slack

Routing, IR, DRC, LVS and clocks failed only on their pending rows, which
no longer had a miss under them; those rows are removed.

=============  ==============================================================
check          result
=============  ==============================================================
routing        0 rule violations, 0 shorts, 0 of 48,561 signal nets open
drc            258 rules of the deck run, no marker; the GDS holds every wire
               and cell of the database
lvs            0 shorts, 0 of 48,563 nets open, every port labelled (the kit
               has no LVS deck: metal and vias traced to the cells' pins)
ir             static drop VDD 1.981% (13.9 mV), VSS 1.937% (13.6 mV), both at
               slice 3, against the top's 2.0% share; the M5 straps over the
               spine SRAMs (``516cdbd``) took the VDD drop from 2.45% at the
               map SRAM (a run of 9d66519 on the earlier machine)
clocks         clock slew 33.1 ps at TT (limit 60, 8,041 register clock pins);
               port registers within 27.2 ps of the mean at SS (limit 58.8,
               958 registers)
electrical     slew 326.1 ps at SS at ``_53411_/Y`` (limit 320): an RVT INVx2
               that drives ``check_data[26]`` to all four slices; capacitance
               passes
slack          setup -3.0 ps at SS, 4 of 18,037 endpoints (overlap queue,
               ``head_q`` to ``rd_ptr_q``); hold -13.8 ps at FF (107
               endpoints), -6.6 ps at SS (2) and -6.3 ps at TT (17), on raster
               and scan inputs
=============  ==============================================================

The other groups passed: lock, size, design, structure, parasitics, equiv,
corners, bench, grid, placement, crossings, coverage, macros, exceptions,
constrained, sdc, gatesim, rtl, mutants, levels and goals. Figures on paths
through the SRAMs rest on their typical-only view and are estimates.

Why the port paths read lower at sign-off
-----------------------------------------

The ports' delays count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the sign-off's SDC helpers). With three corners in
one session the flow picks one register for all of them; the sign-off, one
corner a run, picks one for each. At FF the flow's reference register
arrived at 289.1 ps and the sign-off's at 277.5 ps, so the sign-off launches
the raster inputs 11.6 ps earlier and reads their hold 11.5 ps lower
(-13.8 against -2.3 ps at ``raster_data[59]``).

Own checks on this build
------------------------

=====================  =====================================================
check                  result
=====================  =====================================================
``make check-clock``   SS: insertion 527.4 ps (595), skew 105.8 ps (100),
                       tap spread 3.9 ps (15), fails on skew; the latest sink
                       is the spine SRAM ``u_queue_ram1`` at 527.4 ps, the
                       earliest a slice register at 421.6 ps. FF: 355.5 ps,
                       83.2 ps and 2.1 ps, passes. 22,898 registers and 74
                       SRAM clock pins, both levels' extracted parasitics
flat timing            setup -51.8 ps at SS, TNS -1.4 ns, func mode; hold
                       -27.2 ps at SS and -29.9 ps at FF in both modes
=====================  =====================================================

The flat setup miss runs from the spine's reset register
(``spine_rst_n``, launched at 509.9 ps) across the die into slice 1, and
through the slice's reset buffers to the enable of clock gate ``_28934_``
(arrival 1,460.9 ps against 1,409.1 ps required). Timed at the top on the
slice's timing view, the same path meets the view's setup at ``rst_n``
(530.2 ps) by 6.5 ps. The view gives that setup as one figure with no input
slew, while flat timing sees 98 ps of slew at the slice's first input
buffer; that is the likely cause of the 58 ps between the two, not yet
shown. Synthesis merged the four slice reset registers of the clock control
with the spine's, so one register drives the resets of the spine and all
four slices.

The flat hold misses are raster and scan inputs, whose reference register
in the flat SDC (the mean over both levels' registers) differs again from
the top's.
