Top: first global and detailed route
====================================

First pass of ``rop_top`` past the clock tree, at RTL ``6d70395`` with the
routed slice's views (flow of ``3d48a98``).

Global route
------------

With the clock nets held to M6 and M7, the global router was still running
extra iterations against overflow after 28 of them, and the run was stopped.
The same placement without a tree had routed with no overflow in 74 s. With
the clock nets on M2 to M7 the route has no overflow, and no layer is over
40% used::

    M2    494464   171403   34.66%   0 / 0 / 0
    M3    623870   244829   39.24%   0 / 0 / 0
    M6    634407    77385   12.20%   0 / 0 / 0
    M7   1078506    43776    4.06%   0 / 0 / 0
    slack ss: setup wns -145.8 tns -60794.8, hold wns -94.6 tns -38410.3
    slack ff: setup wns 176.3 tns 0.0, hold wns -72.1 tns -43448.7

No setup or hold repair ran (see the clock-tree record). The worst hold
paths run from input ports (``scan_in``, ``raster_data``) into registers
that the tree clocks 100 to 135 ps after the reference register of the port
budgets, and the worst setup paths end on leaf clock-gate enables.

Hold ECO trial
--------------

A bulk hold repair was tried on this database with estimated parasitics:
one timing update finds every endpoint that fails hold, and each gets a
chain of HB4xp67 hold buffers (about 30 ps at FF and 52 ps at SS each) as
long as its hold slack asks for and its setup slack allows::

    1411 endpoints fail hold
    Inserted 1522 hold buffers at 1059 endpoints; 577 endpoints limited by setup
    slack ss: setup wns -113.2 tns -27376.5, hold wns -40.8 tns -6809.9
    slack ff: setup wns 176.4 tns 0.0, hold wns -39.1 tns -9079.9

(before: hold WNS -86.4 ps at SS and -55.4 ps at FF). The endpoints limited
by setup have both a short path that fails hold and a long one with no
slack, so buffers in front of the endpoint cannot mend them. The trial did
not route the buffers, and the script is not part of the flow.

Detailed route
--------------

The router's first pass on eight threads took 35 minutes and left 37,361
violations, most of them on M2 and M3 in the spine::

    Viol/Layer        M2     M3     M4
    Metal Spacing   4314   4829    713
    Short           3465   2287    564
    eolKeepOut      9006   1773   1421
    EOL             1611    444    301

The next passes took about 35 and 50 minutes each::

    [INFO DRT-0199]   Number of violations = 37361.   (pass 1)
    [INFO DRT-0199]   Number of violations = 8946.    (pass 2)
    [INFO DRT-0199]   Number of violations = 7822.    (pass 3)

At that rate the route could not end within the session, and the top has no
GDS yet. The slowest areas are the spine's densest rows, where placement
and the tree's repairs left M2 and M3 short of tracks. This route also read
the slice's timing views from before the slice's SLVT clock-buffer swap
(``runs/slice_clock_eco.rst``), so ``make`` now rebuilds the top from its
scan stage.
