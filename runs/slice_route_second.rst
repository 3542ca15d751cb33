Slice: second route, GDS and sign-off
=====================================

Second pass of ``rop_slice`` from global route to GDS with the fixes of the
first (flow of ``c7f1f29``, slice RTL unchanged since ``c38c27f``,
``HOLD_DEPTH`` 48), then ``signoff run signoff/rop_slice.toml``.

Global route
------------

Keeping M2 and M3 freer for pin access (adjustments 0.45 and 0.35, the rest
0.2) was tried first, since the first route had left M4 and M5 at 25 and 15%
while its misses sat on M2 and M3. The global router could not place the
demand::

    M2    131074   73470   56.05%   2 / 0 / 490
    M3    205531  129140   62.83%   0 / 2 / 54
    M4    195962   74997   38.27%   2 / 1 / 368
    [ERROR GRT-0116] Global routing finished with congestion.

The flat 0.2 went back in. With it the route had no overflow, and two
repair rounds left setup at +30.0 ps (SS) and hold at +7.9 ps (FF).

Detailed route and extraction
-----------------------------

Eight threads instead of four halved the router's time. The pins now stand
clear of the straps, and no short was left::

    [INFO DRT-0199]   Number of violations = 10009.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    5_2_route 3634 s
    slack ss: setup wns 19.3 tns 0.0, hold wns 23.1 tns 0.0
    slack ff: setup wns 372.9 tns 0.0, hold wns 4.8 tns 0.0

Sign-off
--------

25 checks pass, among them slack, electrical, parasitics, routing, drc, lvs,
ir, equiv, rtl, gatesim and crossings. Three fail::

    FAIL  mutants  fail all: 50 % (at least 85), 15 of 30 caught
    FAIL  clocks   fail port_skew/func/SS/clk: 0.06888 ns (at most 0.0588),
                   u_banks.byp_data[53]$_SDFF_PN0_/CLK at 0.2863, mean 0.2174;
                   36 of 3705 port registers over
    ERROR record   runs/signoff.csv has no row for rop_slice

The slice's bench ran only the workload. With all twelve runs (commit
``ba15b0d``) the mutants catch 25 of 30, one short of the bar, and 19 of
20 control mutants. The 36 late registers are the banks' bypass data, which
the extracted tree clocks 69 ps after the mean against 59 ps allowed. This
needs a change to the slice's tree and another route, and stays open in
``signoff/pending``. The record is written by the last run with
``--record``.

Own checks on the final database: SLVT 0 of 20,333 cells, hold buffers
123.9 of 3,212.3 um2 (3.86%), and both scan chains (1,853 and 1,852 flops)
flush in as many cycles.

============================  ===============  ===============
figure                        first route      second route
============================  ===============  ===============
router time, violations       7,655 s, 0       3,634 s, 0
setup WNS at SS (extracted)   -34.4 ps         +19.3 ps
hold WNS at FF (extracted)    +5.8 ps          +4.8 ps
slew misses at SS             33 pins          0
shorts (routing, lvs)         24, 2            0, 0
sign-off                      6 fail, 1 error  2 fail, 1 error
============================  ===============  ===============
