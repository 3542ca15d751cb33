Layout of the append order and the rst_n gating
===============================================

This run lays out main after the RTL changes that followed release 1.0
(the overlap queues in raster order across slices, ``rst_n`` gating the
ready and grant valid outputs, ``runs/rtl_freeze.rst``). It was made in the
checkout itself on an empty build folder, on a machine of 15 cores of an
Intel Xeon at 2.0 GHz and 47 GiB, with the thread counts that the Makefile
pins (``make views``).

Slice
-----

The slice's RTL, constraints and flow did not change, so its layout is
release 1.0's. Its stages ran again from synthesis on this machine with the
same results as before (detailed route 10,326 markers after the first
pass and 0 after the last), the route taking 4,686 s against 2,599 s on
the machine of release 1.0. Its sign-off at ``23ddf1e`` passed 28 checks
(setup +15.8 ps at SS, hold +6.4 ps at FF, the bench of that commit) and
wrote its record to ``runs/signoff.csv``.

First placement, 73eac92
------------------------

The top's resize stage ended with a worst slack of -126.3 ps, on the new
bound from ``rst_n`` to ``retire3_ready`` (976 ps less the 650 ps outside
delay)::

     1   26.5  103.3   90.0   90.0 ^ rst_n (in)
     2   14.5   24.4   42.6  132.6 ^ wire10438/Y (BUFx12f_ASAP7_75t_L)
     1    0.7   13.7   25.1  157.6 v _77714_/Y (INVx3_ASAP7_75t_L)
     1    1.3   21.8   38.0  195.6 v _77715_/Y (OR3x1_ASAP7_75t_L)
     2   22.7   20.6   33.7  229.3 v place15923/Y (BUFx10_ASAP7_75t_L)
     3   23.2   20.6   78.8  308.1 v place15922/Y (BUFx12f_ASAP7_75t_L)
     2    5.1   15.7   78.0  386.2 v rebuffer19003/Y (BUFx12f_ASAP7_75t_L)
     ...
                             452.3   data arrival time
                            -126.3   slack (VIOLATED)

Synthesis had merged ``rst_n``, the synchronized reset and the gate enable
into one gate (``_77715_``), which placement put at (210.8, 125.0) um, east
of the spine's centre and near the gate enable's register. The path from
the south pin at (124.8, 0.0) ran there and back to the west edge, about
430 um against about 240 um direct. The design's next paths, -108.0 ps
from the overlap queue's tail pointers to its head read address, had not
been repaired either.

The fix (``7008230``) keeps each output's gating without ``rst_n`` as a net
of its own, so that each output gets a last gate of its own with ``rst_n``.
A placement of that RTL in a separate worktree ended with a worst slack of
0.0 ps, the tightest ``rst_n`` path at +11.2 ps (``retire0_ready``) and the
overlap queue's paths met. Its placement was carried over to the checkout
and the run went on from the clock tree, until the four-state reset check
was found not to compile on the order records (Icarus rejected their
indices). The records were written again with generate loops
(``2032067``), and the run was started again from synthesis.

Run of 2032067
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 99 s
     -
   * - Placement and resize
     - 229 s and 177 s
     - worst slack -12.8 ps (``rst_n`` to ``retire3_ready``), TNS -155.1 ps,
       design area 47,687 um2 (77%)
   * - H-tree and clock tree
     - 595 s and 331 s
     - setup WNS -46.7 ps, hold WNS -43.1 ps at SS before the global
       route's repair
   * - Global route with hold repair
     - 1,621 s
     - no overflow (22.1% of the resources used); setup WNS -86.3 ps,
       TNS -21.8 ns at SS, hold +1.9 ps at SS and 0.0 ps at FF;
       ``rst_n`` paths +21.6 ps (``raster_ready``), +30.2 ps
       (``retire3_ready``), +32.1 ps (``retire0_ready``)

The worst setup path at global route runs from the spine's reset register
through seven buffers of its reset tree to a clock gate's enable::

     6   16.3  209.0  150.7  636.3 ^ u_clock_ctrl.spine_rst_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    24   33.5  118.7  127.6  763.9 ^ place16442/Y (BUFx5_ASAP7_75t_R)
     ...
    37   41.7  141.7  134.7 1517.9 ^ place16409/Y (BUFx5_ASAP7_75t_R)
     1    1.1   17.8   61.9 1579.8 ^ _78307_/Y (OR2x2_ASAP7_75t_L)
                17.8    0.2 1580.0 ^ _79409_/ENA (ICGx5_ASAP7_75t_SL)
                             -86.3   slack (VIOLATED)

Release 1.0 read -55.9 ps and TNS -3.3 ns at the same stage. The spine
reset now also resets the 768 order-record flops, which lengthens its
tree. The records are written before they are read, so they need no reset.
A run of 2032067 with the records' reset taken out, in a separate worktree
(not committed), gave at placement a worst slack of -11.0 ps
(``u_clock_ctrl.idle_count_q``) and TNS -28.2 ps, against -12.8 ps and
-155.1 ps, and at the clock tree setup -104.3 ps and TNS -10.1 ns at SS
before repair, against -46.7 ps and -7.7 ns. Its global route needed 32
minutes of extra iterations to remove overflow (the run above needed
three) and ended without overflow, but with setup -278.1 ps and TNS
-86.5 ns at SS before repair, against -86.3 ps and -22.1 ns at the same
point above. The repair that follows then stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_ctrl.g_slice_gate\[0\].u_gate_slice.u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net gate_open

So taking the reset off the records does not help as it stands: the
placement differs enough to congest the route. The cause of the spine
reset path remains to be worked on from the global route of the run above.

The netlist also has the port gating's kept nets (``raster_open``,
``retire_open[3:0]``) without loads: synthesis gave each output its own
gate with ``rst_n``, as intended, but from other nets, so the five gates
that drive the kept nets serve nothing (``RSZ-0104`` in the global route's
log).

The run was stopped after global route, since the RTL will change for the
kept nets. Its detailed route, ECO, final files, sign-off, flat timing and
the own checks on its layout were not run.
