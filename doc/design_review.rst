===========================
Jyvaskyla-ROP design review
===========================

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding came with a failing case, worked step by step, and the
plan was fixed for every one. No requirement was eased. Test runs are entries
of the top-level testbench (``+test=NAME``), directed scenarios run inside
``+test=directed`` and are named by their ``+scenario=NAME``, and layout runs
are named by their run record's title or by the flow stage and commit that
show the fix. Later changes to
the architecture were reviewed the same way (Review of the changed
architecture, Review of the append order across slices).

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 35 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An owner and seven queued quads bring a pixel's ``queued`` to 7, and an
       eighth quad stalls in its slice. A fence by a count of accepted quads
       makes the owner's retire wait for the stalled quad, which waits for
       the owner's grant. A full queue or a slot conflict closes the same loop.
     - serious
     - Fence by identity. A retire waits aside, blocking no other retire,
       only while its own ``{tag, tile, quad}`` is on its way to the slice. A
       stalled quad reads its word again when it resumes.
     - ``+scenario=r1``, ``+scenario=queued7``, ``+test=limits``, the
       message model
   * - R2
     - One primitive has quad Y in resident tile 5 and quad X at the same
       place in tile 69, waiting for slot 5. With a six-bit tile, X's retire
       carries Y's key, so both wait for ever or X is granted in Y's place.
     - serious
     - The retire carries ``tile[9:0]`` and the handle shrinks to eight bits,
       keeping 40 bits. A retire of a quad still waiting for its slot waits
       in the fence.
     - ``+scenario=r2``, ``+test=slots``, the message model
   * - R3
     - A's primitive never queued. B collides on A's pixel, retires first and
       is the blocked queue head. A is granted on the map path, its masked
       clear reads nothing and wakes nothing, and B is never released.
     - serious
     - A slot's head check is woken by every owner grant and clear in the
       slot, after the write has passed its bank, and by every release (see
       also C3).
     - ``+scenario=c3``, ``+scenario=checks``, ``+test=overlap``, the
       message model
   * - R4
     - One first-in first-out buffer per retire port in front of four slices
       saturates at 0.655 of the port rate, 2.62 retires a cycle against the
       3.2 required.
     - serious
     - One queue per slice at each retire port, with a round-robin choice
       per slice.
     - ``+test=workload`` (Throughput in the interface specification)
   * - R5
     - A primitive over a whole tile collides with 64 quads in 16 cycles.
       Eight entries per slot fill after eight, and the raster stops for a
       shader round trip while other slots' entries stay empty.
     - serious
     - One pool of 512 entries with a linked list per slot, one write per
       append through a preallocated tail, and pipelined head checks.
     - ``+test=overlap``, ``+test=workload``
   * - R6
     - With ``grant_ready`` low, a fixed priority between grant sources
       reorders a pixel. Releases first let B pass A's owner grant, and
       owner grants first let a new owner C pass B's waiting release.
     - serious
     - One FIFO per grant port, into which the grants of each pixel enter in
       the order of their state changes (the plan, Grant order). A full FIFO
       stops its slice's granting state changes.
     - ``+scenario=r6``, ``+test=backpressure``, the message model
   * - R7
     - In 36 slots an owner and a colliding head share a pixel of slice 0,
       and every head retires first. Parked heads fill the hold buffer, the
       rest stall the retire ports, and no owner's retire can get in.
     - serious
     - Every colliding quad reserves a hold entry at raster time until its
       release, and the raster stalls at ``hold_limit`` (C1). A queued
       retire, head or not, always finds room, and the retire path never
       waits for the hold buffer.
     - ``+scenario=r7``, ``+test=limits``, the message model
   * - R8
     - ``rst_n`` falls in mid-cycle with ``raster_valid`` high. A ready from a
       synchronous-reset register stays high to the next edge, where the
       rasterizer dispatches the quad and the skid buffer drops it. Its
       retire can never be granted.
     - serious
     - Every ready output is ANDed with the reset synchronizer's output,
       which asserts asynchronously, and stays low until the sweep after
       reset has ended.
     - ``+test=reset``, four-state reset check (commit 28c9208)
   * - R9
     - ``fakeregfile_128x64`` is 8.36 x 33.6 um with all pins on one long
       edge. A row of eight with pins toward the logic needs 269 um against
       a 95 um slice.
     - serious
     - Upright mirrored pairs whose pins face a shared logic channel, two
       high (67.2 um), and the outline sized at 54% from that footprint.
     - slice placement at ``HOLD_DEPTH`` 48 (commit 9c2f4ca, 98.328 um at
       54.2%), the slice global-route runs, and the slice's second route
       (no violation, no short, 58% after repair; ``runs/slice_route_second.rst``)
   * - R10
     - Wake-up registers clocked ahead of the H-tree are port registers
       about 300 ps early, against 59 ps allowed. Gates on the valids alone
       leave 366 ps less the insertion delay, which fails at 400 ps of
       insertion.
     - serious
     - Gates at the centre where the arms branch, and the always-on group
       below the spine tap at the same depth as the other registers. The
       gates open in the cycle after a valid, while ready is low.
     - the top placement runs, ``+test=idle``, and the top's second clock
       tree (``runs/top_clock_tree.rst``): the always-on group is delayed at
       its root to the mean arrival of the spine's registers (10 buffers),
       and the registers lie within 54.7 ps at SS on placement parasitics.
       On the routed top (sign-off run of the flow at 094c211) the 960 port
       registers lie within 35.0 ps of the mean at SS, against 58.8 ps
   * - R11
     - The five spine SRAMs take 1,358 um2 against 400 um2 at a 20 um
       crossing, and at 33.6 um they do not fit across the east-west arm.
     - moderate
     - Single file in the north and south arms next to the centre, pins
       facing the arm's logic, with a register stage for the distance. The
       south file of three is 95.2 um long and sets the least slice height
       (the plan, Spine and die).
     - the top placement runs (arms of 103.68 um set by the south column,
       die 239.76 um, then 250.56 um with the spine widened to route)
   * - R12
     - The SRAMs alone load the top with 1.05 W/mm2. At 50 um bumps with one
       feed point each, 2.7% at 1.6 W/mm2 scales to 1.8%, over a 1.5% top
       share before any standard cell.
     - moderate
     - Bumps at a 40 um pitch, each fed as points along its M9 straps under
       a 16 um pad, and the 2.5% shared as 0.5% for the slice and 2.0% for
       the top. With the cells the same scaling still gives 2.2% for one
       point per bump, and the spread feed must carry the margin.
     - the slice's sign-off run (its 0.5% passes); the top's sign-off IR
       check on the flow at ``9d66519``, on the machine before the present
       one and not recorded in ``runs/signoff.csv``: VDD 2.45% at the map
       SRAM, over the 2.0% share, VSS within it. Eight pairs of M5 straps
       over each spine SRAM followed (``516cdbd``); the top's recorded
       sign-off run on the flow at ``67a0b35`` reads VDD 1.981% and VSS
       1.937%, both within the 2.0% share (``runs/top_signoff_second.rst``)


Cases from a second review
==========================

A second review of the plan worked six more cases through it. Each held for
the plan as it then stood. The last column gives the status as the design
now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 14 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - Primitives 0 to 3 each cover the 16 quad places of slice 0 in one
       tile, and 48 quads queue behind primitive 0. Once it is granted, the
       retires of primitives 2 and 3 fill the hold buffer. A non-head
       retire of primitive 1 then finds no entry and stops the retire path,
       and the head's retire behind it is never classified.
     - serious
     - A hold entry is reserved for each colliding quad at raster time and
       freed one cycle after its release. The raster stalls while the slice
       is at ``hold_limit``.
     - Fixed
     - ``+scenario=c1`` (sized to ``HOLD_DEPTH`` 48),
       ``+scenario=hold_limit``, the message model
   * - C2
     - Slot 0 is empty. P (tag 5, tile 0) passes the slot check and N (tag 5,
       tile 64, same place) follows a cycle later while P is still in the
       crossbar. The slot looks drained and goes to tile 64, N is granted as
       the owner in P's place, and P's retire is parked for ever.
     - serious
     - A quad in the crossbar register keeps its slot busy until its slice's
       busy vector shows it, and an earlier lane of the beat that uses the
       slot for another tile holds back the later lanes.
     - Fixed
     - ``+scenario=c2``, ``+test=slots``, the message model
   * - C3
     - A owns a pixel and its slot's queue is empty. A is granted on the map
       path, B reads the pixel before A's clear lands, collides, and becomes
       head with no grant or release left to start its check. A retire
       classified between its slice write and its append is parked the same
       way.
     - serious
     - A slot needs a check whenever it gets a new head, and on every clear
       or park report for the slot. The request is sticky.
     - Fixed
     - ``+scenario=c3``, ``+scenario=checks``, the message model
   * - C4
     - A reset clears the flops but not the SRAMs. An old owner stays, and a
       new quad on its pixel waits for ever. A reset while the unit idles
       gives the gated flops no edge, so their synchronous reset is lost.
     - serious
     - The gate enable resets to open and stays open until every sweep is
       done. A 128-cycle sweep zeroes the slice banks and the map, and ready
       stays low until it ends.
     - Fixed
     - ``+test=reset``, ``+test=idle``, four-state reset check (commit
       28c9208)
   * - C5
     - Each list's next entry is fixed by its previous append, so two slices
       can append in one cycle to lists whose tails are in the same SRAM,
       which has one write port. One entry is lost and its quad is never
       granted.
     - serious
     - The overlap queue makes one append a cycle in all, round robin over
       the slices, so two appends never meet on a write port.
     - Handled by one append a cycle
     - ``+scenario=c5``
   * - C6
     - "At most 4,032 primitives between" allows tags 4,033 apart. A queued
       quad with tag 63 is still live when tag 0 comes round, row 0 of the
       map is cleared, and the old quad is later granted on the map path
       while its queue entry hangs the tile.
     - moderate
     - The tag window is stated with the oldest ungranted tag, and tags
       never move backwards (the interface specification, Interface rules).
     - Rule stated and tested at exactly 4,032
     - ``+scenario=c6``, tag jumps in ``+test=random``

Review of the changed architecture
==================================

The working microarchitecture changed the plan in the slice boundary, the
pipelines and the answers to C1 to C6, so it was reviewed again in the same
way, from the requirements and the changed plan alone. Its eleven findings
follow. The fixes are in the plan as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Lane 0 passes the slot check as the resident of slot 5 and lane 1
       finds slot 5 drained and claims it for another tile in the same beat,
       because a lane that passes as resident was not counted. Two tiles
       share the slot.
     - serious
     - A lane also waits when an earlier lane of its beat, issued or
       pending, uses the slot for another tile, by claiming it or as its
       resident.
     - ``+test=slots``, ``+scenario=c2``
   * - 2
     - A slice could make two grants in a cycle with one grant output. The
       backlog let a map-path grant of a later owner pass an older slice
       grant on the same pixel.
     - serious
     - One grant a cycle per slice. The slice holds a non-colliding raster
       quad while two or more grants wait in it, grants and raster results
       cross the arm through equal registers, and the top writes a slice
       grant before it acts on a raster result of the same cycle.
     - The slice pipeline model, ``+scenario=slice_then_map``,
       ``+test=backpressure``
   * - 3
     - Slice FIFOs of four with the credit loop through the arm registers
       cap a slice near 0.8 quads a cycle, and the unit below 3.2.
     - serious
     - Slice raster and retire FIFOs of eight with eight credits.
     - ``+test=workload``: 3.03 to 3.34 raster and 3.04 to 3.31 retire
       quads a cycle (commit 3ba9a3a)
   * - 4
     - A retire stored in a fence entry in the cycle the entry settles could
       be lost. The testbench found a second form, where the waiting bit was
       cleared while the slice had no retire credit.
     - moderate
     - Re-injection is by level, and an entry keeps its retire until the
       re-injection is sent and is never freed while it holds one (commit
       8ab95d5).
     - ``+scenario=r7``, ``+scenario=chase``, ``+test=random`` seeds 11 and
       12
   * - 5
     - A tag window checked only by distance lets a tag step back past the
       oldest live tag, and a tag value becomes live twice.
     - moderate
     - Tags never move backwards and never wrap past the oldest live tag
       (the interface specification, Interface rules).
     - ``+scenario=c6``, tag jumps in ``+test=random``, the message model
   * - 6
     - Gates at the slice arm roots but after the spine tap would put a
       gate in four of the five branches and unbalance the taps.
     - moderate
     - The spine's gate stands at the centre in a branch of the same shape
       as the slice branches, so each tap follows one gate.
     - Open, H-tree run (tap spread pending)
   * - 7
     - Taking the new tail from the tail's own SRAM lets a busy slot fill one
       SRAM while the others stay empty.
     - moderate
     - The new tail comes from the next SRAM round with a free entry. Free
       entries come from a never-used counter and then from a ring of
       returned indices in the same SRAM.
     - ``+test=overlap`` (ring used 865 times, commit 2a2d52e),
       ``+scenario=c5``
   * - 8
     - A map bit set while its row sits in the row cache is not seen by the
       next lookup, which grants a queued quad on the map path.
     - minor
     - Every set is written through to a cached copy of its row, a row clear
       clears the copy, and a fill merges sets made while it runs.
     - ``+scenario=fill_merge``, ``+scenario=map_rows``
   * - 9
     - A head register's valid bit does not say whether the list is empty
       while a pop is still advancing the head, so an append could take a
       list that is not empty for an empty one.
     - minor
     - A list is empty exactly when its head and tail pointers are equal.
     - ``+test=overlap``, ``+scenario=checks``
   * - 10
     - The tag loop budget assumed no clock skew, but the compare logic is
       shared by the eight banks, whose clock pins differ.
     - minor
     - The skew between the banks' clock pins is counted in the loop (the
       plan, Tag loop).
     - the slice global-route runs (global route only, the routed slack of
       the tag loop is pending)
   * - 11
     - With ``grantK_ready`` held low, every retire port stops once the
       retire at its head is for slice K, because the buffering is finite.
     - minor
     - None in the design, since the blend unit must take every grant in
       finite time. The outcome is stated (the interface specification,
       Where requests meet).
     - ``+test=backpressure`` checks that the other grant ports go on while
       the held port's retires use one retire port

Review of the append order across slices
========================================

The overlap queue's appends were changed from a round robin over the
slices' report FIFOs to an order that keeps every tile's list in raster
order across slices (the plan, Overlap queue). The change was reviewed in
the same way, from the requirements and the changed plan alone. Its seven
findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - An older quad of the slot settles in the cycle in which a new
       quad's record is formed. If a record bit were dropped only on the
       settle event, it would stay set for ever, or be cleared by a later
       quad in the same entry, and the report would wait for ever.
     - serious
     - Settles of the forming cycle are left out of the record, and every
       cycle the record keeps only entries that are still unsettled, so no
       bit outlives its quad.
     - No directed case. The order model, which deadlocks without the
       fix. ``+test=random``, ``+test=overlap`` and ``+test=workload`` on
       the changed RTL
   * - A2
     - Four colliding quads of one 2x2 block in one tile, one per slice,
       are appended three cycles apart when a report waits for the older
       quad to settle, and the fence tables free in order, so the raster
       stream slows.
     - moderate
     - The append candidate counts as settled for the order, since it is
       appended before any later pick, so the appends are two cycles apart.
     - ``+test=workload``: 3.405 raster and 3.388 retire quads a cycle,
       3.434 and 3.417 before the change
   * - A3
     - A quad held in slice K behind ``grantK_ready`` holds a later
       colliding quad of its tile in slice J, and the later colliding quads
       of slice J in other tiles wait behind it in J's report FIFO, so their
       grants on port J wait for port K.
     - moderate
     - None in the design, since the blend unit must take every grant in
       finite time and the order itself needs the first wait. The coupling
       is stated (the interface specification, Where requests meet).
     - ``+scenario=port_coupling``: port 2 grants only the quads that the
       held quad does not precede, and every held grant follows within
       110 edges of ``grant1_ready`` rising
   * - A4
     - The append settles the fence entry in a fixed two cycles, while a
       map set waits for a row fill. A retire that finds the entry settled
       before the set has reached the cached row is granted on the map path.
     - moderate
     - The append, the settle and the set happen in one cycle, which waits
       while the map cannot take the set. This is the design as built, now
       stated in the plan.
     - ``+scenario=fill_merge``, ``+scenario=early_report``
   * - A5
     - A report that enters an empty FIFO has no registered wait bit yet, so
       it could be appended ahead of an older quad of its slot.
     - minor
     - The wait bit is registered from the head of the next cycle, which is
       the entering report when the FIFO is empty, and an entry whose
       record is not yet formed waits.
     - ``+test=order``
   * - A6
     - The message model has one slice, so the order across slices and its
       deadlock argument are not model-checked.
     - moderate
     - An order model of two slices and one slot checks the append rule
       as built (the plan, Protocol models, Order model).
     - The order model: list order, per-pixel grant order and draining at
       four live quads; three slices and larger sizes only partly
   * - A7
     - The order records are missing from the size accounting.
     - minor
     - Counted in the plan (Sizes and margins, Cells as built).
     - ``make plan-cell-table``

Counterexamples of the protocol models
======================================

Each fix was removed from the models in turn (the plan, Protocol models).
Every counterexample is repeated by a testbench scenario.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fix removed
     - Counterexample
     - Testbench
   * - Fence by identity (R1), the message model
     - Deadlock. Q0 in tile 69 is accepted, Q1 in tile 5 waits for the slot,
       and Q0's retire waits behind Q1. With ``queued_limit`` 1, O owns p, A
       collides, O is granted, B stalls at the limit and A's retire waits
       for B.
     - ``+scenario=r1``, ``+scenario=queued7``
   * - Ten-bit tile in the retire (R2), the message model
     - Q0 in tile 5 and Q1 in tile 69 share quad place and tag, both retire
       early, and two retires land in one fence entry.
     - ``+scenario=r2``
   * - Wake-up on a map-path clear (R3), the message model
     - Deadlock. A owns p and never queues, B collides, retires and parks,
       its check finds A's ``head``, and A retires on the map path.
     - ``+scenario=c3``
   * - One grant FIFO per port (R6), the message model
     - Order broken with ``grant_ready`` low. A owns p and is granted on the
       slice path, B later takes p and is granted on the map path first.
     - ``+scenario=r6``
   * - Hold reservation (C1), the message model
     - Deadlock with ``hold_limit`` 1. O owns p0 and p1 and is map-granted,
       A collides on p0 as head and B on p1, and B retires before A.
     - ``+scenario=c1``, ``+scenario=hold_limit``
   * - Heads kept at the top (R7), the message model
     - Deadlock in two slots. Slot 5's head Q2 is past its granted owner,
       slot 6 has owner Q1 and head Q3, and Q3, Q2 and Q1 retire in that
       order.
     - ``+scenario=r7``
   * - In-flight quads keep the slot busy (C2), the message model
     - Q0 (tag 5, tile 0) and Q1 (tag 5, tile 64) back to back, and the slot
       holds two tiles.
     - ``+scenario=c2``
   * - Check on a pop (C3), the message model
     - Deadlock with ``queued_limit`` 2. O owns p, A and B queue on p, B
       parks, A parks and O retires.
     - ``+scenario=checks``
   * - Check on a park (C3), the message model
     - Deadlock. O owns p, B collides, O is granted before B retires, B's
       check misses, and B parks later.
     - ``+scenario=checks``
   * - Settling after the append, the message model
     - Order broken. A owns p, B collides, and B retires after its report
       but before its append, hits the map and is granted first.
     - ``+scenario=early_report``
   * - Slice grant ahead of the raster result, the message model
     - Order broken. A owns p and retires on the slice path, B takes p a
       cycle later and is granted on the map path first. The slice's raster
       stall behind queued grants closes it in the RTL.
     - ``+scenario=slice_then_map``
   * - Tag window with the row margin, the message model
     - With a window of 4,096 two retires land in one fence entry. Without
       the row margin a distance of 4,095 breaks order.
     - ``+scenario=c6``
   * - Raster, retire, clear and release bypasses, slice pipeline model
     - Two owners, a ``head`` bit that comes back, or a wrong ``queued``
       count, one for each bypass.
     - ``+scenario=word_chase``
   * - Dropping the quad behind a stall, slice pipeline model
     - Quads of one word applied out of raster order.
     - ``+scenario=stall_behind``
   * - Write-port reservation for a clear, slice pipeline model
     - Two writes to one bank in one cycle.
     - ``+scenario=clear_port``
   * - Grant credit for every reading retire, slice pipeline model
     - A retire grants without a credit and overruns the grant FIFO.
     - ``+scenario=r6``, ``+test=backpressure``
   * - Credit return on a park, slice pipeline model
     - Deadlock once the parked retires have used up the credits.
     - ``+scenario=hold_reuse``
   * - Wake-up on a park, slice pipeline model
     - Deadlock, the parked head is never checked again.
     - ``+scenario=checks``
