Top: fourth GDS and sign-off run, H-tree on M6 and M7 and port hold margins
===========================================================================

The top was built again from its tree stage with the flow of ``5ec85fe``,
which differs from ``904e9d4`` (``runs/top_signoff_third.rst``) in four ways:

- the H-tree's 18 nets alone take the global router's clock layers, M6 and
  M7, and the tree cells keep clear of the M7 straps
  (``runs/top_htree_layers.rst``);
- the leaf clock nets take the default rule before the first route instead
  of in the ECO;
- the ECO's hold plan keeps 35 ps on paths from input ports and 15 ps on
  paths from a slice's outputs, for the two differences that flat timing
  showed at ``904e9d4`` (``runs/top_flat_hold.rst``);
- the ECO takes the wires off only the nets it changed, those of the cells
  beside its new buffers and those in the route's last markers, and routes
  in a session of its own that starts again after a pin without access
  point.

The slice is the one signed off before, its flow unchanged since
``34c2e9f``. A first build of the same changes without the strap clearance
(``a57093b``) was stopped in its ECO, once its route had shown one H-tree
branch on M5.

Stages
------

Figures from each stage's own log: placement parasitics for the tree,
estimated global-route parasitics for the global route, extracted
parasitics from the ECO on. Paths through the SRAMs rest on their
typical-only view and are estimates.

==================================  ============================================
stage                               figure
==================================  ============================================
tree and its repair                 registers 438.2 to 510.9 ps at SS, skew
                                    72.6 ps; setup -24.0 ps at SS (335 s, 281 s)
global route                        no overflow (M6 11.84%, M7 3.18%); setup
                                    -55.9 ps, TNS -3.3 ns at SS; hold +0.7 ps
                                    at SS, 0.0 ps at FF (998 s)
detailed route                      6 violations after seven passes: 18,512,
                                    2,808, 2,242, 137, 18, 6, 6 (3,673 s)
ECO plan, extracted                 setup -60.9 ps, TNS -1.7 ns at SS; hold
                                    -16.2 ps at SS, -8.7 ps at FF
ECO edits                           347 SLVT swaps (setup +5.1 ps at SS);
                                    964 endpoints below their hold limits,
                                    768 hold buffers on 764 pins, 200 left
                                    for a later round
ECO route                           5,419 nets without wires; 17,288, 6,352,
                                    6,076, 89, 16, 16, 0 violations (3,786 s)
final report                        setup +5.3 ps at SS; hold +19.1 ps at SS,
                                    +10.2 ps at TT, +3.4 ps at FF
==================================  ============================================

The ECO's route took no less time than before. Its first pass still reads
every guide of the die (565,291) and routes every tile again, with the kept
wires in place (17,288 violations after it, 17,859 at ``904e9d4`` where
every signal net lost its wires), and its second and third passes left more
than the route stage's (6,352 and 6,076 against 2,808 and 2,242). The whole
ECO stage took 4,145 s, against 3,910 s at ``904e9d4``. No pin without an
access point stopped it, so the restart was not needed.

Flat hold
---------

Flat timing (``make check-flat-timing``) on this build, both levels with
extracted parasitics::

    PASS flat_timing func ss: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps
    FAIL flat_timing func ff: setup WNS 223.6 ps TNS 0.0 ps, hold WNS -1.7 ps TNS -1.7 ps
    PASS flat_timing scan ss: setup WNS 5282.2 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps
    FAIL flat_timing scan ff: setup WNS 5603.2 ps TNS 0.0 ps, hold WNS -1.7 ps TNS -1.7 ps

The three paths of ``904e9d4`` pass. One endpoint misses, from another
input bit into the same register::

    Startpoint: raster_data[109] (input port clocked by clk)
    Endpoint: u_raster_in.head_config_q[3]$_SDFF_PN0_
      249.0 ^ raster_data[109] (in)
      266.0 ^ input14934/Y (BUFx2_ASAP7_75t_R)
      292.2 ^ _67744_/Y (OR5x1_ASAP7_75t_L)
      316.4 v u_raster_in.head_config_q[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      -1.7   slack (VIOLATED)

The ECO plans one chain for each endpoint, on its worst path. Here that
was ``raster_data[110]``'s branch into the same OR gate, so the other
input bits' paths kept no more than they had.

A further stage was tried that swapped the LVT cells on port paths below
35 ps at FF to their RVT twins, which keep the routing. Its plan session
on extracted parasitics read setup -1,191.7 ps at SS after 33 swaps, 28 of
them hold buffers, and -2,373.6 ps (TNS -17.3 us) after 5 swaps with the
hold buffers left out (three OR5x1, one OA21x2, one AND2x2). Five swaps
cannot cost that, so the session's timing after a swap to RVT is not to be
trusted, and we did not find the cause in the time. The stage was taken
out again, and the build signed off below is the ECO's, without it. The
right fix is a second hold round in the ECO for endpoints whose other
port paths stay below the limit, which costs another ECO route.

Sign-off
--------

The slice's final files were written again when the top's final stage was
changed and changed back (the flavour swap above), with the same views to
the byte, so the slice was signed off again on its new GDS:
``signoff run signoff/rop_slice.toml -j 3 --record`` at ``9166e93``,
SIGNOFF PASS with 28 checks, setup +15.8 ps at SS and hold +6.4 ps at FF,
the same figures as its run at ``0afcee9``, where the outline's new goal
(``die_area_um2`` 9,668.4 um2 at most) first passed.

The top's first run started while the slice's was still going and failed
only ``levels``, which needs a passing run of the slice on the same GDS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rop_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: levels

Its other 28 checks passed, setup +5.3 ps at SS and hold +3.4 ps at FF.
The run was repeated once the slice's had passed:

``signoff run signoff/rop_top.toml -j 12 --record`` at ``6ef8843``
(flow files as at ``5ec85fe``): SIGNOFF PASS with 29 checks in both modes,
setup +5.3 ps at SS, hold +3.4 ps at FF, 36,274 timed endpoints, routing,
DRC, LVS, electrical and clocks passing, and static IR drop VDD 1.98% and
VSS 1.94% against the top's 2.0% share, both at ``u_slice3``::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on this build
------------------------

=============================  ==============================================
check                          result
=============================  ==============================================
``check-clock`` SS             insertion 502.8 ps, skew 88.9 ps, tap spread
                               7.3 ps: pass
``check-clock`` FF             324.9 ps, 65.4 ps, 3.1 ps: pass
``check-flat-timing``          setup +5.3 ps at SS, hold +19.1 ps at SS;
                               hold -1.7 ps at FF in both modes: fail
``check-floorplan-top``        keep-outs, routing layers, ``htree_layers``
                               (M6 285.5 um, M7 292.3 um, 16.5 um elsewhere
                               within 1.5 um of pins), scan chains and scan
                               enable pass; the damaged case fails
                               ``htree_layers`` as it must
``check-cell-mix``             top SLVT 3.91%, hold buffers 3.08%; slice
                               0.02% and 3.28%: pass
``check-scan-flush``           16 of 16 chains: pass
``check-four-state``           ready 133 cycles after release: pass
``check-idle-power``           idle 1.819 mW is 6.1% of the workload's 30.061 mW: pass
=============================  ==============================================

