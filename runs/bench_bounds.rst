Bench bounds on two timing survivors
====================================

At the RTL freeze two of the slice's mutants survived with written reasons
that said they changed only timing the specification did not bound:

* mutant 24, the retire unit's busy term (``rtl/slice_retire.sv`` line 278).
  In the netlist the whole OR chain up to ``gnt_credit_in`` is stuck at 0,
  so the unit's busy keeps only ``!queue_empty || gnt_valid``. The gates then
  close one cycle early after a slice-path grant taken at once, because the
  slice's registered grant credit no longer counts as activity.
* mutant 99, ``grant_room_two`` stuck at 0 (line 205). A retire then never
  issues in the cycle in which a head check that hit the hold buffer takes a
  grant credit, so it waits one cycle more.

The RTL stays as it is. We derived both timings from the RTL, stated them as
bounds in the plan (Pipeline and latency, Timing bounds) and in the
reference model (``gate_close_edge``, ``gate_close_floor`` and
``retire_grant_bound``), and the testbench now checks them.

Bounds and where the bench checks them
--------------------------------------

* Gate closing. With nothing else in flight, the gates close at edge
  max(V + 18, T + 16), where V is the first edge of the last grant's valid and
  T its transfer. ``closing_round`` in ``+test=idle`` runs one retire per slice
  on the slice path and on the map path, with the grant taken at once or held
  one or two cycles, and fails on any other closing edge. ``watch_gates`` in
  every run fails a closing before T + 16 or L + 17 (L the last cycle with a
  port valid).
* Retire under a head check. ``head_check_round`` in ``+test=latency`` puts a
  settled retire on another bank of the queued quad's slice, 0 to 12 cycles
  after the retire before it, in all four slices. The check grants nothing
  (owner pending) or releases the queued quad (owner retired 40 cycles
  before). The bound is n + 8 + a + r, with a = 1 when the two retires share
  an edge and r = 1 for a releasing check.

The unmutated design meets both exactly. The bench prints:

.. code-block:: text

   grant offered at edge 2301, taken at 2302: gates closed at edge 2319
   grant offered at edge 2417, taken at 2420: gates closed at edge 2436
   head check granting nothing, retire alone on its edge: grant at most 8 edges after the retire
   head check releasing a quad, retire alone on its edge: grant at most 9 edges after the retire

Mutant results
--------------

Both runs used the working tree of commit ``2a6123a`` (bench, model and
plan as committed there):

.. code-block:: text

   signoff run signoff/rop_slice.toml --only lock,design,bench,mutants -j 2 --out /var/cache/jyvaskyla-rop/helper_bench/slice
   signoff run signoff/rop_top.toml --only lock,design,bench,mutants -j 2 --out /var/cache/jyvaskyla-rop/helper_bench/top

The slice run's own lines:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 307 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

and the two mutants' failing lines:

.. code-block:: text

   24: BENCH FAIL cycle 2237: bench quad 1124 (tag 0c1 tile 140 quad 0 slice 0 cov 1111 handle ca)
       offered from edge 2220, transferred at edge 2221: gates closed at edge 2237, expected 2238
   99: BENCH FAIL cycle 4789: bench quad 84 (tag 301 tile 350 quad 2 slice 0 cov 1111 handle 8e)
       retired 9 edges after bench quad 83 (...): grant transferred 9 edges after its retire, bound 8

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (bench at ``0afcee9``)
     - After (``2a6123a``)
   * - Slice mutants, all
     - 26 of 30
     - 27 of 30
   * - Slice mutants, control
     - 19 of 20
     - 20 of 20
   * - Mutant 24
     - survived
     - caught by ``test=idle,seed=6``
   * - Mutant 99
     - survived
     - caught by ``test=latency``
   * - Bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - Workload, raster and retire quads a cycle
     - 3.434 and 3.417
     - 3.434 and 3.417
   * - ``+test=latency`` run time
     - 0.05 s
     - 0.35 s

The top's run (the CI bench step) passes its bench, 15 of 15 items, and its
mutants stay where they were at the freeze:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 841 s
   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Its survivors are the same four as before (16, 19, 29 and 108). Neither of
the two timing mutants is in the top's draw.

The "before" column is the same command on the unchanged bench at
``0afcee9`` (``--out /var/cache/jyvaskyla-rop/helper_bench/slice_base``).

The three slice survivors left are the configuration busy term, one bit of
the sweep's write mask and one bypass bit on the retire read. Their written
reasons at the RTL freeze stand, since none of them shows at the ports.

How the mutants were found
--------------------------

The mutant's text names only the first line of the busy assignment. In the
mutated netlist the stuck node is the OR of every term up to
``gnt_credit_in``, and the mutated ``rop_slice`` takes the place of all four
slice instances in the bench. A copy of the RTL with the same change, outside
the repository, closed the gates one edge earlier after every slice-path
grant taken at once (workload drain, idle and directed runs) and nowhere
else. A second copy with ``grant_room_two`` tied low gave one more cycle to a
retire whose issue fell in the cycle of a check that granted nothing (9 edges
after the queued quad's retire). With a releasing check the release goes
first in either design, so that case stays at n + 9 in both.

Open items and what was not checked
-----------------------------------

* The plan's Slice pipeline section says that at most one of a retire and a
  head check that hit is issued a cycle. The RTL issues both when their banks
  differ and two grant credits are left, which is what ``grant_room_two`` is
  for and what the new Timing bounds subsection states. That sentence needs
  correcting by the section's owner.
* The top's survivor 108 (``rel_takes_bank`` stuck at 1 in
  ``ret_credit_ok`` of slice 3) needs two credits for every retire and shows
  only with one credit left. No test was added for it here.
* The exact closing edge is checked for settled, non-colliding retires only.
  After a park, a raster quad left outstanding or a configuration word the
  gates close later, and only the floor is checked there.
* Coverage with the new bench (``signoff run signoff/rop_top.toml --only
  coverage -j 2``) gives 99.853% of lines and 99.509% of branches, the same
  as at the freeze. The gate-level runs were not repeated with the new bench,
  so the exact closing edge is checked on the RTL only.
