Top: third GDS and sign-off run, kept reset registers and SRAM clock pins
=========================================================================

The machine was replaced before this session, so both levels were built
again from a clean checkout with ``make`` on the new one (15 cores,
47 GB). The slice's flow is unchanged since ``34c2e9f``; the top was built
with the flow and RTL at ``904e9d4``, which differs from the build of
``67a0b35`` (``runs/top_signoff_second.rst``) in four ways:

- the ECO of ``cfd30ad`` (setup swaps to 5 ps at SS, SLVT drivers for
  slews over 300 ps, hold chains to 5 ps and to 20 ps on port paths, leaf
  clock nets by the default rule), which had only a scratch run before;
- the five reset registers of the clock control kept apart in synthesis
  (``436557a``; the RTL change after the freeze is in
  ``runs/rtl_freeze.rst``);
- the level of buffers that the tree builder put between each spine SRAM's
  clock buffer and its two clock pins taken out (``904e9d4``);
- ``check-clock`` runs both corners whatever the first gives (``fd2472a``).

Slice
-----

``make slice-final slice-abstract``: route clean after its passes in
2,121 s on eight threads. ``signoff run signoff/rop_slice.toml -j 4
--record``: SIGNOFF PASS, 27 checks passed, setup +15.8 ps at SS and hold
+6.4 ps at FF, every recorded figure equal to the record of ``34c2e9f``
(``runs/signoff.csv`` unchanged by the run).

Top build (flow at ``904e9d4``)
-------------------------------

Figures from each stage's own log: placement parasitics for the tree,
estimated global-route parasitics for the global route, extracted
parasitics from the ECO on. Paths through the SRAMs rest on their
typical-only view and are estimates.

=========================================  ====================================
stage                                      figure
=========================================  ====================================
synthesis                                  five reset flops in the clock control
                                           (one before); 38,664 cells
tree (248 s)                               424 leaf gates, 428 copies, 69
                                           padding buffers removed, 15 buffers
                                           taken out below the SRAM clock
                                           buffers; SRAM clock pins 479.9 to
                                           500.6 ps (about 510 ps with the
                                           builder's level); top registers
                                           438.2 to 510.9 ps, mean 478.1 ps,
                                           skew 72.6 ps at SS, 46.2 ps at FF;
                                           tap spread 4.6 / 1.8 ps
tree repair (206 s)                        setup -24.0 ps, TNS -0.54 ns at SS
                                           (raster_valid into the idle count)
global route (886 s, four threads)         no overflow; setup -58.5 ps, TNS
                                           -4.34 ns at SS; hold +1.8 ps at SS,
                                           0.0 ps at FF after 1,611 chain
                                           buffers
detailed route (4,798 s, 14 threads)       20,973 / 3,432 / 2,730 / 170 / 31 /
                                           10 / 10 violations in seven passes
                                           (9 M2 spacings at flop pins, one M4
                                           end-of-line keep-out at an SRAM pin)
ECO plan, extracted                        setup -38.1 ps, TNS -2.17 ns at SS
                                           before; 383 setup swaps in nine
                                           rounds and 12 slew swaps to SLVT
                                           (29 pins left over 300 ps, none
                                           over 320); +5.7 ps after; 520 hold
                                           buffers
ECO route (5_3_fill 3,910 s, 14 threads)   wires taken off 46,638 signal nets,
                                           377 leaf clock nets by the default
                                           rule; 17,859 / 2,784 / 2,115 / 83 /
                                           16 / 16 / 0 violations
final report, extracted, three corners     setup +1.7 ps at SS; hold +14.7 ps
                                           at SS, +7.8 ps at TT, +2.7 ps at
                                           FF; no slew or capacitance
                                           violation
=========================================  ====================================

Sign-off
--------

``make views``, then ``signoff run signoff/rop_top.toml --out
build/signoff/rop_top -j 10 --record`` (recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

A first run of the same inputs was stopped once slack and electrical had
failed only on their pending rows, which no longer had a miss under them;
the rows were removed and the run started again. Figures of the recorded
run: setup +1.7 ps at SS and hold +2.7 ps at FF in both modes (hold +14.7 ps
at SS, +7.8 ps at TT), 36,274 timed endpoints; static IR drop VDD 1.98%
(13.9 mV) and VSS 1.94% (13.6 mV) against the top's 2.0% share; routing,
DRC (1,386 s), LVS, electrical and clocks pass. Paths through the SRAMs
rest on their typical-only view and are estimates.

Own checks on this build
------------------------

=========================  ================================================
check                      result
=========================  ================================================
``make check-clock``       SS: insertion 516.6 ps (595), skew 84.0 ps (100),
                           tap spread 8.3 ps (15); latest sink the top
                           register ``u_raster_in.fence_data_q[0][171]``,
                           earliest a register of slice 3 at 432.6 ps. FF:
                           344.2 ps, 66.7 ps, 7.0 ps. Both pass (22,902
                           registers and 74 SRAM clock pins, both levels'
                           extracted parasitics); at ``67a0b35`` an SRAM pin
                           was the latest sink and skew 105.8 ps
flat timing                setup +1.7 ps at SS (was -51.8 ps on the merged
                           reset register), hold +14.7 ps at SS; hold
                           -4.8 ps at FF, TNS -8.9 ps, in both modes: fails
idle power                 6.1% (1.826 of 30.091 mW), passes
cell mix                   SLVT 4.01% (1,884 of 46,948 cells), hold buffers
                           3.07% of cell area, passes
scan flush                 16 of 16 chains, passes
=========================  ================================================

The flat hold misses at FF are three paths: ``raster_data[110]`` and
``raster_data[13]`` into ``u_raster_in.head_config_q`` (-4.8 and -1.5 ps)
and slice 2's ``cfg_out_data[11]`` into the top's ``cfg_in_data[95]``
(-1.4 ps). Each captures at a late top register (328 to 330 ps at FF)
against a launch near 267 ps: the flat port reference register and the
slices' early registers lie lower than the top's view gives, which the
top's sign-off, on the slice's timing view, does not see. They need hold
buffers on those three paths in a further ECO; not done in this session.
