RTL freeze
==========

The RTL is frozen at commit ``6d70395``. The slice's RTL has not changed
since ``c38c27f``. Later RTL changes need a reason from a report, a review
or a failing test, and the coverage run joins CI from this commit on.

The last changes before the freeze, and why:

- ``bc74c0f``: sixteen scan ports at the top, so that the slices' chains pass
  straight through and the top's own flops form eight chains under 2,000
  (the plan, Clocking, gating and scan).
- ``6d70395``: a re-injected retire always takes the slice path, which cut
  the path from the fence's settled flags into the map-path count (placed
  setup -76.6 ps at ``26f9bab``, -2.4 ps after); the resident-tile lookup
  once per beat and one-hot slot reads in the overlap queue, which took the
  top from 42,345 to 39,230 cells against the 42,000 ceiling.

Figures at the freeze:

========================================  ================================
figure                                    value and run
========================================  ================================
bench                                     12 of 12 runs pass
workload, raster and retire quads/cycle   3.434 and 3.417
coverage, lines and branches              99.85% and 99.51% (``--only coverage``)
mutants at the top, all and control       27 of 30, 19 of 20
mutants at the slice, all and control     26 of 30, 19 of 20 (bench ``f189c45``)
four-state reset check                    passes, ready 133 cycles after release
========================================  ================================

Four slice mutants and one control mutant survive. The bench's author found
each of them unobservable at the ports, or observable only as timing that the
specification does not bound: the slice's configuration busy term (the
raster decoder is busy whenever a slice holds the word), the retire busy term
(the gates close one cycle earlier, still more than 16 cycles after the last
grant), one stale tag bit after the sweep (a tag is only read with its owner
bit, which the sweep clears), one bypass bit on the retire read (a raster
write there collides and writes the same tag back), and ``grant_room_two``
(a retire waits one more cycle under contention).

Changes after the freeze
------------------------

- The spine's reset register and the four slice reset registers of the
  clock control carry ``(* keep *)``, and synthesis keeps a register so
  marked as a flop of its own. Reason, from a report: flat timing of the
  top built at ``67a0b35`` missed setup by 51.8 ps at SS from
  ``spine_rst_n`` across the die into a slice's clock gate enable, because
  synthesis had merged the five registers of equal inputs into one that
  drove the spine and all four slices. The new netlist has the five flops
  (top synthesis at this commit); the bench, the top's mutants, coverage
  and the four-state reset check were run again on it (results in the
  README). The slice's RTL is unchanged.
- The overlap queue's appends keep every tile's list in raster order
  across slices (``c3f9b05``, with the candidate counted as settled in
  ``73eac92``). Reason: with the appends taken round robin over the
  slices' report FIFOs, a later report of one slice was linked ahead of an
  earlier report of another slice in the same tile, and a queued quad
  waited behind quads that it never collided with. Each fence entry now
  records the older unsettled quads of its slot in the other slices, and a
  FIFO's head is appended only once that record is empty (the plan,
  Overlap queue). The change was reviewed as the requirements ask (the
  Jyvaskyla-ROP design review, Review of the append order across slices).
  Bench on this RTL: 15 of 15, workload 3.405 raster and 3.388 retire
  quads a cycle. The slice's RTL is unchanged.
- ``raster_ready``, ``retireK_ready`` and ``grantK_valid`` are gated by
  ``rst_n`` itself besides the synchronized reset (``c3f9b05``). Reason:
  the functional SDC timed ``rst_n`` as if it changed at the clock
  reference, and through the synchronizer and its reset network the
  outputs fell up to 505.1 ps at SS after ``rst_n``, which left a register
  of the chip on ``clk`` about 60 to 80 ps to reach the pin. The SDC now
  gives ``rst_n`` a 200 ps outside budget to these outputs (the
  Jyvaskyla-ROP integration notes, Clocks and reset).
- Each ready output's gating without ``rst_n`` is kept as a net of its own
  (``7008230``), so that every output gets its own last gate with
  ``rst_n``. Reason, from the top's placement of ``73eac92``: synthesis had
  merged ``rst_n`` with the synchronized reset and the gate enable into one
  gate, placed east of the spine's centre, and the path to
  ``retire3_ready`` missed its bound by 126.3 ps (``runs/top_layout_2032067.rst``).
- The order records are written with generate loops (``2032067``), since
  Icarus rejected their variable indices into packed arrays and the
  four-state reset check could not compile. The logic is the same, and the
  bench, coverage and the four-state reset check were run again on it.
- Each order record's bits for its own slice's entries are masked to zero
  in its next value (``15b7e1c``), so that synthesis keeps no register for
  them. Reason: the top's sign-off of the layout of ``cce86e0`` failed its
  size check with 42,284 synthesized cells besides buffers and ties
  against 42,000, and 256 of the records' 1,024 flops never left zero. The
  top now synthesizes to 41,750 such cells. A sequential equivalence run
  of ``raster_in`` against its previous text (yosys ``equiv_induct``)
  proved every point equal; the bench, the top's mutants, the reset gating
  proof and the four-state reset check were run again on it.
