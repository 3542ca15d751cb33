Floorplan check: the H-tree's layers at the top
===============================================

The requirements (Jyvaskyla-ROP requirements, Clock tree and timing) put
the scripted H-tree on M6 and M7. ``scripts/check_floorplan.tcl`` now has
a rule ``htree_layers`` for ``rop_top`` that reads the routed database.
Its nets are the 18 nets on the A pins of the tree's root, centre, spine
gate stand-in, drive, middle and tap buffers, from the ``clk`` port to the
input of each tap. Every wire segment and via of those nets must lie on M6
or M7, except where it lies within 1.5 um of one of the net's own pins,
which covers the via stacks and pin-access jogs. The rule fails when there
are not exactly 18 such nets or when a net has no wire. Each net's
segments are measured along their long side, less the parts within reach
of a pin, so a run from pin to pin on M4 counts in full.

The check was run with the script of ``bcfa207`` on the routed top
database of ``904e9d4``, in which the H-tree still routed on M2 to M7::

    CHECK_DB=/var/cache/jyvaskyla-rop/ref904/final.odb DESIGN=rop_top \
      openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl

It fails as it should, on 9 of the 18 nets (28 s)::

    PASS keepouts
    PASS routing_layers
      18 nets, um by layer: M2 14.4, M3 50.9, M4 180.6, M5 168.3, M6 93.9, M7 77.1
      wire off M6 and M7 within 1.5 um of pins: 26.10 um
    FAIL htree_layers
      clknet_htree_root has 2.90 um on M4, 122.04 um on M5, 23 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice0_drive has 1.15 um on M2, 1.09 um on M3, 39.92 um on M4, 28 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice0_middle has 0.39 um on M2, 9.04 um on M3, 22.04 um on M4, 8.20 um on M5, 3 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice1_drive has 8.55 um on M4, 0.81 um on M5, 2 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice1_middle has 0.18 um on M2, 12.10 um on M3, 21.04 um on M4, 5.21 um on M5, 7 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice2_drive has 40.76 um on M4 off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice2_middle has 17.26 um on M3, 22.60 um on M4, 7 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_slice3_middle has 0.11 um on M3, 6.30 um on M4, 17.04 um on M5, 5 vias off M6 and M7 beyond 1.5 um of its pins
      clknet_htree_spine_drive has 6.57 um on M5, 1 vias off M6 and M7 beyond 1.5 um of its pins
      chains 0 0 0 0 0 0 0 0 1006 1001 1006 1006 1006 1006 1006 1006
    PASS scan_chains
    PASS scan_enable
    check_floorplan /var/cache/jyvaskyla-rop/ref904/final.odb (rop_top): 4 rules hold, 1 fail

Two nets of that route already ran on M6 and M7 between their buffers,
``clknet_htree_slice3_drive`` (42.3 um on M6) and
``clknet_htree_spine_middle`` (42.0 um on M7). Their wire on other layers
lies at most 0.36 and 0.04 um from a pin, well inside the 1.5 um reach.

Damaged case
------------

``tests/cases/htree_layers.tcl`` adds an M4 run from the output pin of
``clkbuf_htree_slice0_drive`` to the input pin of
``clkbuf_htree_slice0_middle``. It is not named ``floorplan_*``, since CI
runs every such case on the slice's placed database. ``make
check-floorplan-top-case TOP=/var/cache/jyvaskyla-rop/ref904 THREADS=2``
built it from the same database, and the check failed as expected. The
net's line grows by the run's 40.76 um beyond reach and the M4 total by
44.1 um, and no other line changes::

    FAIL htree_layers
      clknet_htree_slice0_drive has 1.15 um on M2, 1.09 um on M3, 80.68 um on M4, 28 vias off M6 and M7 beyond 1.5 um of its pins
    PASS case htree_layers: the check failed as expected

Two more damaged copies were checked by hand and not kept. With the wire
of ``clknet_htree_spine_drive`` removed the rule reports ``has no wire``,
and the slice's database read as the top gives ``0 H-tree nets, expected
18``.

Other rules at the top
----------------------

The top runs ``keepouts``, ``routing_layers``, ``htree_layers``,
``scan_chains`` and ``scan_enable``. The outline, utilization, SRAM and
pin rules describe the slice and stay the slice's only. Three faults of
the script turned up on the top's routed database and were fixed:

- ``routing_layers`` read routed wires with a call that the installed
  OpenROAD does not have, so on any routed database it could not run.
  Wires are now read path by path (``dbWirePathItr``). Its test that every
  supply pin is on the supply layer is kept for the slice only, since the
  top's straps on M6 to M9 all end in pins at the die edge
  (``supply pins on M6 M7 M8 M9, expected M9 only``).
- ``scan_chains`` took the stitched flops' larger twins (SDFHx2, SDFHx4,
  21 of them at ``904e9d4``) for flops outside any chain, for example
  ``scan_in[8] reaches u_raster_in.beat_count_q\[0\]$_SDFF_PN0_, which is
  no scan flop``. It now accepts the sizes that the flow allows.
- With those accepted, chain 13 reached ``map_wr_en``, whose output also
  feeds the map SRAM's ``wen_in``. The search took the SRAM for a hardened
  block and followed the same pin again without end. Only a block's
  ``scan_in`` pins continue a chain now.

``make check-floorplan`` also gives the database to the script now, which
it did not before. On ``build/rop_slice/3_4_detail.odb`` all 9 slice
rules hold, and the five ``floorplan_*`` cases, run as CI runs them, each
still fail on their own rule.

Not checked
-----------

The rule has not yet passed on a database, because no top build with the
H-tree on M6 and M7 exists yet. That run is ``make check-floorplan-top``
on the new ``build/rop_top/final.odb``, with ``make
check-floorplan-top-case`` after it. Seven of the 18 nets are so short
that every point of them lies within 1.5 um of a pin, so the rule passes
them on any layer: ``clk`` to the root buffer, the centre buffer's net to
the five gates, and each gate's net to its driver, 1.44 um away. At
``904e9d4`` these seven routed on M2 to M4 and passed.
