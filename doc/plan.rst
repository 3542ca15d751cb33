==================
Jyvaskyla-ROP plan
==================

Jyvaskyla-ROP is the raster-ordered blend interlock of one render backend.
Fragment quads come back from the shader cores in any order, but for
raster-ordered draws the blend unit must still see the quads of each pixel in
primitive order. The unit holds back the blend grant of a quad until every
earlier quad on its pixels has been granted, and lets all other quads through
at once. The GPU has twelve render backends with one unit each.

Quads enter on the raster stream in primitive order, each with a 12-bit
primitive tag, and come back on the retire ports when their shading is done. A
quad that finds no earlier ungranted quad on any of its pixels is granted as
soon as it retires. A quad that does find one is queued in its tile's overlap
queue and is granted once every earlier quad on its pixels has been granted.
Because the ordering is per pixel, quads that share no pixel do not wait for
each other, except for the raster order kept inside one tile's overlap queue.

We keep a 16-bit state entry per pixel for 64 resident 16x16 tiles. The
entries are split over four identical scoreboard slices, interleaved by quad
address so that neighbouring quads of a primitive go to different slices.
Each slice takes one raster quad and one retire a cycle. The top level holds
what the slices share: the raster and retire crossbars, the overlap queues,
the retired-primitive map, the tile-slot allocator, the grant merger, the
configuration decoder and ring, and the clock control.

The block is built in ASAP7 at 850 MHz as one top level with four instances of
one hardened slice, planned at about 94,000 cells and 37 SRAM macros in all.
As built it has about 127,000 cells, nearly all of the excess in the top's
own logic (Sizes and margins, Cells as built). What is
seen at the ports is specified in the Jyvaskyla-ROP interface specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level (spine logic, 5 SRAMs, 4 slices)
     - ``rop_top``
   * - Hardened partition, placed four times
     - ``rop_slice``, one parameter ``HOLD_DEPTH`` (48, accepted range 16 to
       48), instantiated with no override
   * - Clock
     - ``clk``, one domain, 1.176 ns
   * - Reset
     - ``rst_n``, asserted asynchronously, released through a two-stage
       synchronizer
   * - Modes
     - ``func`` and ``scan`` (shift at 10 ns with ``scan_en`` = 1)
   * - SRAM macros
     - ``fakeregfile_128x64`` (36) and ``fakeregfile_64x64`` (1), each behind
       a wrapper

Ordering protocol
=================

Addresses
---------

A quad is addressed by its tile (``tile[9:0]``) and its place in the tile
(``quad[5:0]`` = ``{qy[2:0], qx[2:0]}``, eight by eight quads). The tile slot
is ``tile[5:0]``, which allows 64 resident tiles, and the slot keeps
``tile[9:6]`` of its resident tile. The slice of a quad is ``{qy[0], qx[0]}``.
Each slice owns 16 quad addresses of each slot, 1,024 quad words in all, in
eight banks of 128 words.

.. list-table:: Quad word address inside a slice
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - Bank
     - ``{qy[1], qx[2], qx[1]} ^ slot[2:0]``
   * - Row
     - ``{slot[5:0], qy[2]}``

The XOR with the slot puts the same quad position of neighbouring tiles in
different banks, to avoid bank conflicts between work on a tile and on the
next one.

A quad word holds the four pixels of one quad, 16 bits each. Pixel ``p`` is
the one covered by ``cov[p]`` and sits in bits ``16p+15`` to ``16p``.

.. list-table:: Pixel entry
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 11 to 0
     - ``tag``
     - Tag of the quad that last took the pixel
   * - 12
     - ``head``
     - The pixel is owned by an ungranted quad that did not collide, and
       ``tag`` is its tag
   * - 15 to 13
     - ``queued``
     - Number of collided quads queued behind the owner on this pixel

A quad takes a pixel when it writes it while nothing is pending there. A
colliding quad does not take the pixel. We keep the owner's tag rather than
the last writer's because a retire must tell a non-colliding owner from a
queued quad even after later quads have landed on all of its pixels, and a
last-writer tag loses exactly that.

Raster
------

Raster quads are handled in raster order within each slice. A quad reads its
word and collides if any covered pixel has ``head`` = 1 or ``queued`` > 0.

* A quad that does not collide writes its tag and ``head`` = 1 on its covered
  pixels and leaves ``queued`` alone.
* A colliding quad adds one to ``queued`` on each covered pixel, reserves one
  hold buffer entry in its slice, and is reported to the top. The top appends
  ``{tag, quad, cov}`` to the overlap queue of the quad's tile slot and sets
  the primitive's bit in the retired-primitive map.
* A colliding quad stalls, without writing, while any covered pixel has
  ``queued`` at ``queued_limit``, while the slice's reservations are at
  ``hold_limit``, or while the slice has no credit for a collision report. It
  reads its word again when it is issued again.

Retire
------

Retires arrive in any order. The slice reads the quad's word.

* If every covered pixel has ``head`` = 1 and the retire's tag, the quad is
  the owner. It is granted at once and ``head`` is cleared on its pixels.
* Otherwise the quad was queued. Its retire ``{tag, tile, quad, cov, handle}``
  is parked in the slice's hold buffer, which has room because an entry was
  reserved for the quad at raster time, and the slot is woken for a head
  check.

Release
-------

Each slot's overlap queue is a list in raster order, and only its head entry
can be released. A head check searches the hold buffer for the head's
``{tag, tile, quad}``. If the retire is there and no covered pixel has
``head`` = 1, the head is released. It is granted with the parked handle,
``queued`` drops by one on its pixels, its hold entry and reservation are
freed, and the next entry becomes head.

This is enough for order. When the head is checked, every earlier queued quad
of the slot has been released, and the only other earlier quad that can be
pending on its pixels is an owner, whose ``head`` bit shows it. A later quad
cannot take one of those pixels, because ``queued`` is not zero there. Note
that a queued quad also waits behind earlier queued quads of its tile on
other pixels, since the queue keeps the tile's raster order.

A slot needs a head check when its list gets a new head (an append to an
empty list, or a pop), and when its slice reports an owner's ``head`` bits
cleared, by a grant or by a map-path clear, or a retire parked for that slot.
The wake-ups are sent after the operation that caused them has passed its
bank. The request is sticky, and a wake-up that arrives in the cycle in which
a check is launched keeps it set, so the slot is checked once more. A slot
has at most one check outstanding, and checks of different slots overlap in
a pipeline.

Grant order
-----------

Each grant port has one FIFO, fed by three sources: owner grants from its
slice, releases from its slice, and map-path grants from the top. The rule
that holds is that, on every pixel, the order in which grants enter the FIFO
is the order of their state changes. A grant is not written in the cycle of
its state change. A slice grant reaches the FIFO a few cycles later, and a
map-path grant is written before its slice clears ``head``. Four measures
give the rule:

* A slice makes at most one grant a cycle and sends its grants out one a
  cycle in the order of their state changes. When a release and an owner
  grant fall in one cycle, the release goes first.
* A slice holds a raster quad that does not collide in its read cycle while
  two or more grants wait in the slice. Its raster result therefore never
  leaves the slice ahead of a grant whose state change it has seen.
* Grants and raster results cross the arm through one register each, so the
  top sees them in the cycles in which the slice sent them.
* The top writes a slice grant into the FIFO before it acts on a raster
  result of the same cycle.

A map-path grant needs its quad to have settled, which for an owner means
its raster result has reached the top. Every older grant on its pixels
changed state before that quad's raster write, and by the measures above it
is in the FIFO before the top acts on the raster result. A later state change
on the same pixels needs the map-path quad's ``head`` cleared first, and the
top sends that clear only after it has written the map grant.

The FIFO of a port is built as a slice FIFO of eight entries, a map FIFO of
two and a one-bit order FIFO of ten entries that says which of the two goes
next, behind the port register. A grant goes straight to the port register
when all three are empty. The slice has eight grant credits and the map path
may have two grants outstanding per port. Credits return when a grant leaves
its FIFO. A slice with no grant credit makes no state change that grants.

Retired-primitive map
---------------------

The map holds one bit per tag, in the 64x64 SRAM with row ``tag[11:6]``. A
bit says that some quad of the primitive has been queued. It is set when a
collision report is appended, and a row is cleared when raster tags move into
it again. The map carries no order, because a bit per tag cannot tell which
quad of a primitive has been granted. It lets the common case skip the slice
read.

The retire crossbar looks the tag up in a row cache of two lines. If the row
is cached, the bit is clear and fewer than two map grants of the port are
outstanding, the grant is written now, and the slice only clears ``head`` by a
masked write. All other retires, cache misses and re-injected retires
included, take the slice read path. A miss also starts a fill of the row,
which takes two cycles. Every bit set is written through to a cached copy of
its row, and a row clear clears the cached copy. Sets and clears wait while a
fill is under way, and one that falls in the cycle in which the fill is
launched is merged into it.

This is safe because a retire is fenced until its own quad has settled (see
below). A settled quad whose primitive bit is clear did not collide and is
therefore the owner of its pixels.

When the oldest pending quad of the head beat has its tag in a row other
than the current one, the map clears each row from the old row plus one up
to the new one, one a cycle, while the raster waits. The compare against the
current row and the row after it is registered a cycle ahead. The first
quad after reset sets the current row, waits one cycle after setting it and
clears nothing, because the sweep has zeroed the map. The tag window of the interface
specification (Interface rules) keeps live tags out of a row that is
cleared.

Fence by identity
-----------------

A retire can arrive while its own quad is still between the raster port and
its slice's write, or while the quad waits for its tile slot. The fence has
two parts. A quad still in the raster buffer is fenced by its lane, which
the retire path compares directly. A quad that has issued from the slot stage
has an entry in its slice's fence table, which has eight entries, is filled
at the slot stage in order and is freed in order, up to two a cycle. A quad
issues only if its slice's table has a free entry. An entry settles at the
slice write if the quad did not collide, or once its append and map bit are
done if it did.

A retire whose ``{tag, tile, quad}`` matches a buffered lane or an unsettled
entry of its slice is parked there with its handle and leaves the retire
stream, blocking no other retire. A retire parked on a lane moves into the
lane's fence entry when the quad issues. Re-injection is by level. Each
cycle the lowest settled entry that holds a retire sends it to the slice,
ahead of new retires and without a second fence compare, with the raster
quad's coverage. The entry forgets the retire only when the re-injection is
actually sent, and an entry is never freed while it holds one. Each entry
holds one retire, which the interface rules make enough.

We do not fence by a count of accepted quads, because that makes retires wait
for raster stalls that only those retires can clear.

Hold buffer reservation
-----------------------

Every colliding quad reserves a hold entry at raster time and keeps it until
its release. A queued retire therefore always finds a free entry and never
stops the slice's retire path. Without the reservation, retires of queued
quads that are not heads can fill the buffer, and the head's own retire then
waits behind them with nothing left to free an entry.

As a consequence, a slice never has more than ``HOLD_DEPTH`` quads queued.
A released quad frees its entry and its reservation one cycle after the
release.

Tile slots
----------

Slots are direct mapped. A quad passes the slot check if its slot is
allocated to its tile, or if the slot is drained, in which case it claims the
slot for its tile. A slot is drained when no slice reports an ungranted quad
of it and no quad of it is in the crossbar register. A lane also waits when
an earlier lane of its beat, issued in this cycle or still pending, uses the
slot for another tile, whether by claiming it or by passing as resident. At
most one slot is claimed a cycle, by the oldest lane that needs one. A quad
whose slot holds another tile waits, and the raster stream waits behind it.

The drain lookups are made a cycle ahead, for the head beat and the beat
behind it. The resident tile is looked up once for each beat, in the cycle in
which the beat arrives as the head, else while it waits behind the head, and
the head beat then carries its match forward. The last claim and the quads
issued since are folded in through registered lane pairs, so the stage acts on
the same state as a direct lookup. Conflicts between lanes of one beat, and a
lane's wait on an older pending quad of its slice, are registered lane pairs
too. The drain state is one cycle old, so a drained slot can be claimed one
cycle later than a direct lookup would allow, which is the safe side.

A slice's busy vector shows a quad from the cycle after the quad leaves the
crossbar register, so the two conditions together leave no cycle in which a
quad that has passed the slot check is counted nowhere.

Overlap queue
-------------

The 512 entries are one pool in four SRAMs of 128, with a singly linked list
per slot. An entry holds ``{tile[9:6], tag, quad, cov, next}`` in bits 34 to
0, where ``next`` is nine bits of SRAM and index. Each list ends in a
preallocated free entry, its tail, so an append is one write of the new entry
at the tail with a pointer to a newly chosen free entry. A list is empty
exactly when its head and tail pointers are equal. After reset, slot ``n``
has its tail at entry ``n`` / 4 of SRAM ``n`` mod 4.

The heads stay in the SRAMs. Per slot the top keeps only the head and tail
pointers and the check flags (check needed, check or release under way,
released but not yet advanced). Tree priority encoders pick the slots.

* Appends. One append a cycle in all, round robin over the four slices'
  report FIFOs whose head may go. A report waits in order in its FIFO,
  which holds back that slice's colliding quads through the report
  credits.
* Order across slices. The head of a report FIFO goes only once every
  older quad of its slot in the other slices has settled or is the append
  candidate, so every list is in raster order. Of two quads issued in one
  cycle the one in the lower lane is older. In the cycle after a quad
  issues, its fence entry records the entries of the other slices that hold
  older quads of its slot and are still unsettled, and every cycle the
  record keeps only those entries that are still unsettled and not the
  candidate. Settles of the current cycle (a raster result that did not
  collide) are left out of a record as it is formed. An entry's record is
  valid from the cycle after it is formed until the entry is freed, and an
  entry without a valid record waits. Each FIFO registers a wait bit from
  the record of its head in the next cycle, which is a report that enters
  the FIFO in this cycle when the FIFO is empty or has just one report
  that is taken. A report behind an older collided quad of another slice
  is appended two cycles after that quad's append at the earliest.
* Append pipeline. The append sets the map bit and settles the quad's
  fence entry in one cycle, and it waits while the map cannot take the
  set, during a row fill among others. It takes two cycles from the pick.
  The pick takes a report and looks up its slot's tail into a candidate
  register, and the write allocates the new tail and writes the entry in
  the next cycle, with the tail forwarded from an append to the same slot
  just before. A collided quad therefore settles one cycle later than with
  a one-cycle append, and one behind an older collided quad of its slot in
  another slice two cycles later again. A report credit returns when its
  report moves into the candidate register, so up to five reports of a
  slice are in flight.
* Free entries. The new tail comes from the SRAM after the old tail's, or
  the next one round with a free entry, so a busy slot spreads over the
  pool. Each SRAM hands out its never-used entries first (from 16, above the
  initial tails) and then the indices of released entries, kept as a ring in
  bits 41 to 35 of the same SRAM's rows. One index per SRAM is fetched ahead.
  An append waits when a release returns an entry into its tail's SRAM in
  the same cycle, because the return takes that SRAM's write port.
* Head reads. One head read a cycle, round robin over the slots, serves both
  checks and releases. A check reads the head entry and sends
  ``{tile, quad, cov, tag}`` to the head's slice on a bus shared by the four
  slices. A release spends one read to follow the head's next pointer before
  the next check of the slot. A check whose slice has no check credit is
  tried again later. The check of a new head reads its entry no earlier than
  two edges after the append, so the entry's write has landed.

Stalls and progress
-------------------

Only the raster stream stalls on a resource. Queued counts at the limit, hold
reservations at the limit, report credits, fence table space, raster
credits, a busy tile slot, map row clears and a configuration word on the
ring all stop raster issue. What frees each of
them (retires, head checks, releases and grants) never waits for raster
issue. Grants wait only for ``grant*_ready``. Fence space and report
credits are freed as quads settle, and an append waits for the older
quads of its slot in the other slices to settle, which is progress of
quads already issued, not of new ones. The oldest unsettled quad either is
at the head of its report FIFO with nothing to wait for or is still in its
slice, where nothing younger holds it, so appends always progress.

Configuration
-------------

Configuration words arrive as lanes of the raster stream, with ``cov`` = 0
and a non-zero opcode. Their format and the registers are in the interface
specification (Configuration). A configuration lane waits until it is the
first unissued lane, that is until no earlier lane of its beat was pending
at the start of the cycle. It ends the issue prefix, and nothing issues
until the word is back. The word goes round the ring from slice 0 to slice
3, with one register per hop, and only one word is on the ring at a time.
Each slice passes it on only once its raster FIFO and pipeline are empty.

The slices carry no index, since they are instantiated without an override.
A slice loads an opcode 1 word when bit 0 of the mask (payload bit 20) is
set, and passes it on with the four mask bits rotated right by one, so the
next slice finds its own bit at bit 0. After four slices the word is back
in its original form. Reserved opcodes pass unchanged. When the word is back
at the top, raster issue resumes with the next lane. The word is therefore a
barrier in raster order, and retires, checks and grants go on meanwhile.

Reset and sweep
---------------

All flops except the two of the reset synchronizer have a synchronous reset.
A reset does not clear the SRAMs, and an old owner left in a quad word would
make later quads on that pixel wait for ever. After reset each slice
writes zeros to rows 0 to 127 of its eight banks, and the top writes zeros to
the 64 rows of the map, in 128 cycles. No operation is issued and the ready
outputs stay low until all slices report the sweep done. Quads that reach a
slice during the sweep wait in its FIFOs. The gate enable register resets to
open and cannot close before every sweep is done, so a reset that arrives
while the unit idles reaches all flops. The four-state reset check (an
Icarus run of the RTL from all-X, commit 28c9208) finds no unknown ready,
grant valid or scan output after reset, and ready rises 133 cycles after
the release.

Units
=====

The slice was planned at about 20,000 cells with eight SRAMs, and the top at
about 14,000 cells of its own with five SRAMs. The counts as built are under
Sizes and margins, Cells as built.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``slice_raster``
     - Raster pipeline, collision result and stall decision, written first
   * - ``slice_retire``
     - Owner test, owner grant, parking of queued retires
   * - ``slice_hold``
     - Hold buffer of ``HOLD_DEPTH`` entries searched by ``{tag, tile,
       quad}``, reservation count
   * - ``slice_release``
     - Head checks, ``queued`` update, release grant, check result to the top
   * - ``slice_banks``
     - One read and one write per bank and cycle between raster, retire and
       release, the bypass registers and the sweep
   * - ``slice_drain``
     - Count of ungranted quads per slot, giving the 64-bit slot-busy vector
   * - ``slice_config``
     - Configuration ring node and the slice's two limit registers

.. list-table:: Top units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``raster_in``
     - Raster buffer (a ring of three beats), slot stage, fence tables with the lane
       and entry probes and the parked retires, configuration lane decoding,
       map row clears, raster crossbar to the four slices
   * - ``tile_alloc``
     - Direct-mapped slot allocation with the resident ``tile[9:6]`` per slot
   * - ``retire_in``
     - Port skid buffers, one queue per slice at each port, round-robin choice
       per slice, re-injection of fenced retires, map lookup
   * - ``overlap_queue``
     - 512-entry pool with per-slot lists, head and tail pointers, free
       rings, report FIFOs, append arbitration, head reads, check launch
   * - ``prim_map``
     - Retired-primitive map in the 64x64 SRAM and its two-line row cache
   * - ``grant_merge``
     - Per grant port a slice FIFO, a map FIFO and an order FIFO
   * - ``config_ring``
     - Carries configuration words from ``raster_in`` round the slices and
       back
   * - ``clock_ctrl``
     - Five clock gates driven by one enable register, the always-on wake-up
       group, reset synchronizer and the registered reset copies

Slice boundary
--------------

All slice outputs come from registers, and all inputs are registered or enter
a FIFO before any logic. Flow control across the boundary is by credits, with
no combinational ready. The spine can therefore add register stages without
changing the slice. A sender's credit counter starts at the receiver's depth
after reset. The raster and retire FIFOs have eight entries because the
credit loop runs through the arm registers. With four, a slice could not take
one quad a cycle (Sizes and margins, Queues and buffers).

On the arms, grants and raster results pass one register each. Credits,
check results, wake-ups and ``slot_busy`` come straight from the slice's
output registers, and the ring has one register per hop.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Gated arm clock, registered synchronous reset from the top
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Two chains per slice
   * - ``ras_valid``, ``ras_data[31:0]``
     - in
     - Raster quads of this slice in raster order (raster lane format)
   * - ``ras_credit``
     - out
     - One pulse per entry leaving the raster FIFO (8 entries)
   * - ``ret_valid``, ``ret_clear``, ``ret_data[39:0]``
     - in
     - Retires (retire format), ``ret_clear`` = 1 for a map-path clear
   * - ``ret_credit``
     - out
     - Retire FIFO credit (8 entries)
   * - ``chk_valid``, ``chk_data[31:0]``
     - in
     - Head check, ``{tile, quad, cov, tag}`` of a slot's head. The data bus
       is shared by the four slices
   * - ``chk_credit``
     - out
     - Check FIFO credit (2 entries)
   * - ``chk_done``, ``chk_released``, ``chk_slot[5:0]``
     - out
     - One result per check, in check order
   * - ``rwr_valid``, ``rwr_collided``, ``rwr_data[31:0]``
     - out
     - One raster result per quad, in raster order, the quad in raster lane
       format
   * - ``col_credit``
     - in
     - One per collision report taken by the top (4 entries)
   * - ``gnt_valid``, ``gnt_data[21:0]``
     - out
     - Owner grants and releases, ``{slot, grant}``, one a cycle in
       state-change order
   * - ``gnt_credit``
     - in
     - One per slice grant leaving the grant FIFO (8 credits)
   * - ``wake_clear_valid``, ``wake_clear_slot[5:0]``
     - out
     - An owner's ``head`` bits were cleared
   * - ``wake_park_valid``, ``wake_park_slot[5:0]``
     - out
     - A queued retire was parked
   * - ``slot_busy[63:0]``
     - out
     - Slot has an ungranted quad in this slice, from the cycle after its
       ``ras_valid``. The bit clears about two cycles after the last grant
   * - ``cfg_in_valid``, ``cfg_in_data[27:0]``
     - in
     - Ring word ``{opcode[3:0], payload[23:0]}``
   * - ``cfg_out_valid``, ``cfg_out_data[27:0]``
     - out
     - Ring word passed on
   * - ``swept``
     - out
     - Sweep after reset done
   * - ``busy``
     - out
     - Any operation in a FIFO or pipeline, for idle detection. Parked hold
       entries do not count

Pipeline and latency
====================

SRAM timing
-----------

An SRAM input driven in one cycle is captured at the edge that ends it, and
read data is valid 0.22 ns after that edge. A read and a write of one address
at the same edge return the old data, and the design never depends on it.

Slice pipeline
--------------

Each cycle an issue stage picks at most one operation per source: a release
check after its hold buffer hit, a retire or clear, and a raster quad. Each
needs its bank's read port, and a read-modify-write reserves the bank's write
port for the next cycle. A clear only writes and takes a free write port in
its own cycle. On one bank, a release goes before a retire or clear, and a
retire before a raster quad.

In the read cycle the read data is merged with the write captured at the same
edge, through one bypass register per write source that holds bank, row, data
and, for a clear, the coverage mask. The four compares, the next word and the
write then complete in the same cycle, and the results go to output
registers. This is the tag loop. It cannot be pipelined further without
breaking per-pixel order, and its budget is derived under Sizes and margins.

A clear only writes, in its issue cycle. A second owner's head-clear wake-up
in one cycle waits in a one-entry register and leaves two cycles after its
write instead of one. A park wake-up leaves in the cycle after the hold
buffer write, which is one cycle after the retire's read.

A slice makes at most one grant a cycle. A retire and a head check that hit
the hold buffer issue in the same cycle only on different banks and with at
least two grant credits left. With one credit left, the retire waits while
the check takes it. Every retire that
reads, including one that will park, takes a grant credit at issue, and so
does a check that hit. The credit comes back if no grant follows. A clear
takes none. Head checks that miss the hold buffer use no bank and no credit,
but pass the pipeline so that ``chk_done`` stays in check order.

A colliding raster quad that stalls stays at the head of the raster FIFO and
is issued again every second cycle. The quad issued behind it in the
meantime is dropped and issued again after it. A raster quad that does not
collide is held in its read cycle while two or more grants wait in the
slice (Grant order).

``slice_drain`` adds one per raster quad at entry and takes one off per grant
and per clear. A map-path grant thus counts as ungranted until its clear
reaches the slice.

Raster path
-----------

The raster path at the top is the raster buffer (a ring of three beats,
registered ready), the slot stage, and the crossbar register to the slice
raster FIFO. The head lanes' quad, configuration and slice bits are
registered, so the slot stage starts from flops, and a pop moves a pointer
instead of the beat data. ``raster_ready`` needs room in the buffer and
every sweep done. A beat that becomes the head in the cycle it arrives
waits one cycle. The slot stage works on the head beat only, lanes in
order, drops empty lanes and issues the longest prefix whose lanes pass. A
lane passes when its slice has a raster credit and a free fence entry and
its slot check passes. At most one lane per slice issues a cycle, so a second
lane for the same slice ends the prefix, and the prefix stops at the first
lane that fails. A quad gets its fence entry when it issues.

Retire path
-----------

A retire passes the port skid buffer (two entries, registered ready), then one
queue per slice at each port (two entries). Each slice chooses among its four
port queues by round robin, with settled fence retires first. The chosen
retire is compared with its slice's fence table, looked up in the map, and
sent either to the grant FIFO with a clear to the slice, or to the slice's
retire FIFO. Only the head of a port queue is looked up in the map. A
re-injected retire always goes to the slice's retire FIFO. Looking it up would
put the fence table's settle state, the row lookup and the map-path decision
in one cycle, which is too long for the clock. Every choice needs a retire
credit. A port's head moves into its slice queue when that queue frees an
entry in the same cycle. The round robin, the credit check and the chosen
queue's head are registered from the next queue state, which adds no latency.

While ``grantK_ready`` is held low, slice K stops granting and its retire
FIFO and queues fill. A retire port then stops once its head is a retire for
slice K, because the buffering is finite. The other grant ports go on as long
as the retires of the held slice use only some of the retire ports.

A non-colliding retire on the slice path passes the port register, the
crossbar with map lookup, the slice input, the bank read and classify, the
slice's grant register, the arm register and the grant port register. As
built, ``grantK_valid`` rises at the seventh edge after the retire transfer,
so the grant can be transferred at the eighth, on the map path at the third
(``+test=latency``). The eighth edge is the requirement's bound, and it
leaves no room for a further register stage on the west or east arm on this
path. A retire that comes while its quad is still on its way to the slice
is held in the fence and re-injected on the slice path once the quad has
settled, so its grant is transferred 14 edges after the quad's raster
transfer (15 for the first quad after a reset, which waits a cycle after
setting the map row). A retire 1 to 5 edges after its raster transfer is
therefore granted at ``n + 13`` to ``n + 9``, which misses the eight-cycle
bound of the requirements. Meeting it would need the retire to follow its
quad inside the slice instead of returning through the top. It is listed
as open.

Head checks
-----------

The top reads one head a cycle, round robin over the slots that have a
non-empty list, a check needed and no check or release under way, and sends
the check to the head's slice if that slice has a check credit. In the
slice, the hold buffer is searched one cycle before issue. A hit reads the
word as a release with a grant credit, and ``chk_done`` returns one a cycle
in check order. A release pops the list, and the next head starts its own
check.

Timing bounds
-------------

The interface specification leaves two timings open that idle power and the
grant latency under load rest on. We fix them here as built. The reference
model gives both (``gate_close_edge`` and ``retire_grant_bound``), and the
testbench checks them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Timing
     - Bound
     - Checked by
   * - Gates closing after the last grant, nothing else in flight
     - Edge max(V + 18, T + 16), exactly. A map-path grant that waited in
       its port FIFO closes them at T + 16
     - ``+test=idle``
   * - Gates closing after any grant transfer or port valid
     - Not before edge T + 16 or L + 17
     - Every run
   * - Grant of a settled retire that did not collide, with a head check
       of its slice in its issue cycle
     - Edge n + 8, or n + 9 when the check releases a quad
     - ``+test=latency``

V is the first edge at which the last grant is valid at its port, T the edge
of its transfer, L the last cycle with a valid on a raster or retire port, and
n the edge of the retire transfer.

Gate closing. On the slice path the port register that offers a grant at
edge V sends its grant credit back at the same edge, and the slice registers
the credit at V + 1, so the slice is busy until edge V + 2. On the map path
the slice's clear reaches its retire FIFO at edge V, and its wake-up, bypass
and credit registers keep the slice busy until the same edge. The enable
register then counts 16 idle cycles and closes the gates at V + 18. A grant
that ``grantK_ready`` holds keeps the grant merge busy until its transfer,
which gives T + 16 instead. So a grant taken in its first valid cycle closes
the gates 17 edges after its transfer, and a grant taken later 16 edges after
it. With nothing else in flight, the arm clocks run for at most 18 cycles
after the last grant is offered, unless ``grantK_ready`` holds it.

Retire under a head check. A head check that hit the hold buffer and a
retire issue in one cycle when they use different banks and the slice holds
two grant credits (``grant_room_two``). The retire then loses nothing, and
its grant is transferred at edge n + 8 if the check grants nothing. If the
check releases its quad, both grants reach the slice's grant queue in one
cycle, the release leaves first, and the retire's grant follows at n + 9. A
retire that shares its retire edge with another retire of its slice can be
chosen second and wait one cycle more, so the bound is n + 8 + a + r, where a
is the number of such retires chosen ahead of it and r is 1 for a releasing
check. When only one credit is left, the check takes it and the retire waits,
which happens only while grants back up behind ``grantK_ready``.

Floorplan
=========

The four slices sit at the corners of the die, mirrored so that their pin
edges face a cross-shaped spine. The spine's arms follow the data flow. The
north arm carries the raster path from the north edge to the centre, the west
arm the retire ports, the east arm the grant ports, and the south arm clock,
reset and scan. We spread each arm's register stages along it, so that each
stretch of an arm holds spine cells and no plain channel between slices is
wider than 12 um.

The SRAMs are 8.36 by 33.6 um with all pins on one 33.6 um edge (M4). In each
slice the eight SRAMs stand upright in mirrored pairs whose pin edges face a
shared logic channel, two pairs high (67.2 um), along the slice's side away
from the spine. No SRAM pin faces the die edge. A row of eight with pins
toward the logic would need 8 x 33.6 = 269 um and does not fit.

The five spine SRAMs (1,358 um2) do not fit at the 22 um crossing, and at
33.6 um they do not fit across the east-west arm. They stand in single file
in the north and south arms, next to the centre, with their pins facing the
arm's logic and a register stage for the distance. The north arm holds two
overlap queue SRAMs, beside the raster path. The south arm, which carries
little logic, holds the map SRAM nearest the centre and the other two overlap
queue SRAMs.

Slices route on M1 to M5, power included. The top routes signals on M1 to M7
and the H-tree on M6 and M7. M8 and M9 carry only the top's power mesh.

Clocking, gating, reset and scan
================================

An H-tree on M6 and M7 runs from the ``clk`` pin at the middle of the south
edge up the south arm to the centre, and from there to one tap at each
slice's clock pin and one tap for the spine. All branches have the same
buffers and wire length, and the spine tap gets a branch of the same shape as
a slice branch rather than a short stub. The slice's clock pin is at the
middle of its edge facing the north-south arm, and the four slice branches
are mirror images. Below each tap the usual tree is built.

Clock gates (``ICGx1_ASAP7_75t_R`` behind a wrapper, with ``SE`` tied to
``scan_en``) sit at the centre where the tree branches, one at the root of
each slice arm. The spine's gate stands at the spine tap, which the spine
branch folds back to the centre, and a buffer of the gate's delay takes its
place at the root of the spine branch, so every branch has the same cells
and wire and the five taps stay balanced. When the unit idles, the four
slice arms and everything below them stop, and only the trunk, the spine
branch up to its gate and a small always-on group keep running.

Synthesis adds leaf gates below that (58 over 1,907 flops in the slice at
commit daa2300, 424 in the top at commit 6d70395). Each register's
synchronous reset is folded into its data and enable so that synthesis can
still gate it. In the top, a leaf gate's own tree would put its clock pin
about 200 ps ahead of its registers, and its enable path would lose that
much. So every leaf gate is an ICGx5, a gate whose registers spread over the
spine is copied so that each copy drives at most 24 registers near it, and
a gate drives its registers without a tree of its own. The tree below the
spine tap is then balanced so that the gated registers, the ungated ones and
the always-on group arrive together, and each slice branch gets the same
delay below its tap so that the slices' registers meet the spine's mean.

On release 1.0 the H-tree's 18 nets have 286.1 um of wire on M6 and
292.6 um on M7, and use other layers only within 1.5 um of their pins
(15.7 um in all, ``make check-floorplan-top``).

The always-on group hangs below the spine tap at the same depth as the other
registers, because it samples the port valids and must meet the port budgets
with its registers near the mean clock arrival. One enable register on the
ungated clock drives all five gates. It opens them at the edge after any
port valid, and closes them after 16 consecutive cycles with no valid,
nothing busy (every unit's ``busy``, grant FIFOs empty) and every sweep
done. It resets to open. The enable register is ANDed into each ready output
and holds it low while the clock is stopped.

The idle-power check (``make check-idle-power``, a run of the workload
bench on both levels' netlists, cut into its workload and idle windows)
gives the standard cells of the whole block an idle power of 1.823 mW on
release 1.0. That is 6.1% of their 30.065 mW under the workload, against 15%
allowed.

The reset synchronizer has the only flops without scan, written as a
behavioural asynchronous-assert flop pair in its wrapper. The spine and each
slice get the synchronized reset through one register of their own on the
ungated clock, so all of them leave reset on the same edge.

Hold on spine-to-slice and ring paths must meet 5% OCV on the part of the
tree below the root, which is not shared between launch and capture. We keep
the taps equal, put the spine's registers at the same depth as the slices',
and repair the rest with hold buffers in the top, at its global route and in
its ECO (see Slice budget).

The design has full scan. ASAP7 has no scan flop with an asynchronous reset,
which is why the flops use a synchronous one. Chains are stitched by location,
and the top has sixteen of them, each under 2,000 flops:

* Chains 0 to 7 are the slice chains, two in each slice. Chain ``2k`` enters
  at ``scan_in[2k]``, runs through the slice chain of the same index in slice
  ``k`` and leaves at ``scan_out[2k]``, and likewise for ``2k+1``. The RTL
  connects each slice's scan ports straight to these top ports. The slice
  chains hold 1,853 and 1,852 flops at ``HOLD_DEPTH`` 48.
* Chains 8 to 15 hold the top's own flops, about 1,000 each, from
  ``scan_in[8+j]`` to ``scan_out[8+j]``. ``scan_out[15:8]`` is tied low in
  the RTL and connected by the flow's stitching.

The scan-flush check (``make check-scan-flush``) shifts through every chain
traced from its ``scan_out`` port. On release 1.0 it passes on all 16
chains at the top and both chains of the slice.

Sizes and margins
=================

Slice outline
-------------

We count utilization as the placer reports it, SRAMs included. The eight
SRAMs take 8 x 8.36 x 33.6 = 2,247 um2. For the cells we take an average of
0.13 um2, that is one scan flop (``SDFHx1``, 0.365 um2) in six cells and
small gates of about 0.085 um2 for the rest.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - 0.13 um2 a cell
     - 0.18 um2 a cell
   * - Cells, 20,000
     - 2,600 um2
     - 3,600 um2
   * - SRAMs
     - 2,247 um2
     - 2,247 um2
   * - Outline at 54%
     - 8,976 um2
     - 10,828 um2
   * - Side of a square outline
     - 94.7 um
     - 104.1 um

We start from a 95 um square. Inside it the SRAM block is
4 x 8.36 + 2 x 10 = 53.4 um wide with two 10 um channels, and 67.2 um high.
The cells then fill 2,600 of the 6,729 um2 outside the SRAMs (39%), which
leaves room for the bank logic in the channels and for the wiring to the
spine edges.

As built at ``HOLD_DEPTH`` 48 with FIFOs of eight, the slice has 16,819
cells at first synthesis and a 98.328 um square outline, sized from the
netlist at 54%. It is placed at 54.2% with a setup WNS of -2.9 ps at SS
after detailed placement (commit 9c2f4ca). Earlier outlines were sized the
same way at ``HOLD_DEPTH`` 32 (93.672 um, commit daa2300).

Spine and die
-------------

We planned the arms 22 um wide, an upright SRAM (8.36 um) and a 13.6 um strip of
rows beside it. The north SRAM file is 2 x 33.6 = 67.2 um long and the south
file 28.0 + 2 x 33.6 = 95.2 um. An arm is as long as the slice is high, and
the south file needs a slice at least about 96 um high with the SRAM halos. If
the first synthesis gives a smaller area, we keep the area at 54% and make
the outline taller than wide.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - 95 um slice
     - 104 um slice
   * - Die side, 2 x slice + 22 um
     - 212 um
     - 230 um
   * - Spine area, 2 x die x 22 - 22 x 22
     - 8,844 um2
     - 9,636 um2
   * - Top cells, 14,000 at 0.13 or 0.18 um2
     - 1,820 um2
     - 2,520 um2
   * - Spine SRAMs
     - 1,358 um2
     - 1,358 um2
   * - Spine utilization
     - 36%
     - 40%

A die of about 230 um, as first estimated, matches the larger cell area.
The top is dominated by flops (fence tables, head registers, grant FIFOs,
retire queues), and its average cell is likely nearer the upper figure.

The built spine and die depart from these estimates, because the top's own
logic was about 42,300 cells at synthesis (commit 26f9bab), about three times
the 14,000 estimated. It is about 39,200 cells since the slot lookups were
reworked (commit 6d70395), and the spine keeps its width. At the planned width
(23.76 um on the 2.16 um grid) global placement needed 86% density. We widened
the spine on that grid until the placed cells filled about 62% of the spine
rows, and pipelining the spine's long paths added 13% of cell area on the way.
The arms are 103.68 um long, set by the south SRAM column with its halos and
the clock, reset and scan cells below it, so the die was 2 x 103.68 + 32.40 =
239.76 um.

That spine was too full to route. After the clock tree and its repairs the
cells filled 63% of the spine rows, and the detailed router stalled at 7,822
violations on M2 and M3 in the densest rows after three passes of 35 to 50
minutes. We widened the spine to 43.20 um, so the die is now 2 x 103.68 +
43.20 = 250.56 um. The same cells fill 41% of the 16,240 um2 of spine rows
after detailed placement, and global placement aims at a density of 0.5 so
that they spread along the arms instead of crowding the crossing.

.. list-table:: Top as placed (commit 8932b2d, RTL 26f9bab)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Spine width
     - 32.40 um
   * - Die side
     - 239.76 um
   * - Spine rows used
     - 62.4%
   * - Setup WNS, TNS at SS after detailed placement
     - -76.6 ps, -0.31 ns

.. list-table:: Top as placed with the wider spine (RTL 6d70395)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Spine width
     - 43.20 um
   * - Die side
     - 250.56 um
   * - Spine rows used
     - 41.2%
   * - Setup WNS, TNS at SS after detailed placement
     - -2.6 ps, -2.8 ps

The timing is with ideal clocks and slice views from a placed, unrouted slice,
so it is an estimate. At RTL 6d70395 the same stages give setup WNS -2.4 ps
and TNS -0.03 ns at SS after detailed placement, on a path from the retire
choice through the fence probe into a parked handle. The slices sit mirrored
at the corners with their pin edges on the east-west arm, and the overlap
queue and map SRAMs stand in single files in the north and south arms.

Pins
----

The top has 405 signal pins: 130 for raster on the north edge, 168 for
retire on the west edge, 72 for grants on the east edge, and 35 for clock,
reset and scan on the south edge. At one pin per two tracks of M4 or M5 (0.096
um) the raster pins need 12.5 um and the retire pins 16.1 um, both within the
arm. The slice has 323 signal pins (144 in, 179 out), which take 31 um
of its 190 um of spine-facing edge.

Tag loop
--------

The loop runs from the SRAM's clock to its write data inputs in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,176
   * - Setup uncertainty
     - -35
   * - SRAM clock to output, 218 ps plus 10% for its typical-only view
     - -240
   * - SRAM write setup
     - -50
   * - Left for logic
     - 851
   * - Left for logic at 5% late derate (851 / 1.05)
     - 810

The logic is the bank select, the bypass select, four tag compares, the
reduction to one result, the next word and the write data select. With the
bypass hit computed in the issue cycle from registered addresses, only its
select stays in the loop, and the path is about 15 gates of about 40 ps at SS
(``NAND2xp5`` at 40 ps slew and 3 fF), about 600 ps. The compare and
next-word logic is shared by the eight banks, so the loop can launch at one
bank's clock pin and capture at another's or at a bypass register. The skew
between those clock pins counts against the 210 ps left, and the slice's
clock tree must keep the banks' pins close.

The routed slice meets setup at SS by 15.8 ps and hold at FF by 6.4 ps
in both modes (slice sign-off, release 1.0), and the tag loop is among the
paths timed. These paths start and end at SRAM pins, so their slack rests
on the SRAM's typical-only view and is an estimate.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, and port
registers must lie within 5% of the period (59 ps) of it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Outside
     - Inside, 1,176 - outside - 35
   * - Raster inputs, ``raster_ready``
     - 590 ps
     - 551 ps
   * - Retire inputs, ``retire*_ready``
     - 650 ps
     - 491 ps
   * - Grant outputs, ``grant*_ready``
     - 410 ps
     - 731 ps

A flop's setup is about 30 ps and its clock to output about 120 ps at SS.
A ready output also passes the AND with the reset and gate-open registers
(about 40 ps). The tightest port, ``retire*_ready``, still leaves about 330 ps
for wire and buffers. The port registers sit near the pins on the arms, and
the 100 um from the edge to the centre is crossed by the next register
stage.

Slice budget
------------

One budget must hold in all four places. Each slice port meets a register on
the arm outside it, the configuration ring included, so no path runs from
one slice straight into another. The outside of a slice port is then the arm
register, the wire to the slice pin and the skew between the taps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Input and output delay
     - 300 ps
   * - Inside at each end, 1,176 - 300 - 35
     - 841 ps
   * - Minimum input delay
     - 0 ps
   * - Minimum output delay
     - 0 ps

Outside, the arm register's clock to output is about 120 ps, up to 50 um of
wire with a buffer about 60 ps, and the late and early derates on the part
of the tree below the root (about 450 ps at SS) about 45 ps. With the 15 ps
tap spread that is 240 ps, within 300 ps. Inside, a slice input is a buffer
and a register and a slice output a register driving its pin, far below
841 ps.

The slice constraints set 300 ps of input and output delay and minimum
delays of 0, all counted from the mean clock arrival. The slice's own hold
repair therefore treats an input as changing no earlier than that arrival.
For hold, the early side of the tree below the root (about 45 ps of
derates) and the 15 ps tap spread are not in the slice budget. Hold on the
paths into and out of the slices is repaired in the top instead. The top's
hold repair, at its global route and in its ECO, times each slice through
its timing view and puts hold buffers in the top's own logic, so the slice
is the same in all four places.

Flat timing with extracted parasitics times every path across a slice
boundary in its own place. On release 1.0 it meets hold at SS and FF in
both modes in all four places (``make check-flat-timing``).

Clock insertion
---------------

The insertion from ``clk`` to any register must stay within 595 ps and the
skew within 100 ps. We plan about 250 ps for the H-tree, a trunk of about
110 um and a branch of about 70 um on M6 and M7, and about 345 ps below each
tap. The five taps must arrive within 15 ps of each other at SS and FF.

On release 1.0 the insertion is 503.0 ps at SS and 325.1 ps at FF, the
skew 88.8 and 65.4 ps and the tap spread 7.2 and 3.1 ps
(``make check-clock``).

IR split and bump pitch
-----------------------

The drops of the two levels add. The estimate below is for a 230 um die.
The built die of 250.56 um lowers the SRAM load to 0.88 W/mm2, which leaves
the figures on the safe side. We share the 2.5% per rail as 0.5% for
the slice, from its pins, and 2.0% for the top, from the bumps to the slice
pins. The SRAMs count 1.5 mW each, 55.5 mW for 37, which is 1.05 W/mm2 on
the 0.053 mm2 of a 230 um die. With the standard cells the load is about
2 W/mm2, about 106 mW or 170 mA at 0.63 V.

The drop between feed points grows about as the load density times the
square of the bump pitch. From the reference of 2.7% at 1.6 W/mm2 with 50 um
bumps and one feed point each (the Jyvaskyla-ROP design review, R12):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Drop at the top
   * - SRAMs only, 50 um, one point per bump
     - 2.7 x 1.05 / 1.6 = 1.8%
   * - SRAMs only, 40 um, one point per bump
     - 1.8 x 0.64 = 1.1%
   * - Full load, 40 um, one point per bump
     - 2.7 x 2.0 / 1.6 x 0.64 = 2.2%

Even at 40 um the full load is over the top's share with one feed point per
bump. Each bump is therefore fed as points along its M9 straps under a 16 um
pad, which spreads the current where it enters the mesh. On a 230 um die a
40 um pitch gives six by six bump sites, 18 for each net, about 9.3 mA
each.

The sign-off runs of release 1.0 give a worst static drop of 0.32%
(2.2 mV) in the slice, from its pins, and at the top VDD 1.98% (13.9 mV)
and VSS 1.94% (13.6 mV), both within their shares.

Queues and buffers
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Store
     - Size
     - Reason
   * - Hold buffer per slice
     - 48
     - ``HOLD_DEPTH``, sets the slice size (16 to 48 accepted)
   * - Overlap pool
     - 512
     - Four 128-word SRAMs, 64 entries always held as preallocated tails
   * - Raster buffer
     - 3 beats
     - Ring with registered ready and registered head lanes, so a pop moves
       a pointer
   * - Fence table per slice
     - 8
     - Covers a quad from the slot stage until it settles. Moving the
       allocation from the port to the slot stage took the fence flops from
       2,560 to about 1,300 with the workload unchanged at 3.35 raster and
       3.31 retire quads a cycle (commit 0bd2b52)
   * - Slice raster FIFO, retire FIFO
     - 8, 8
     - Credit loops through the arm registers, eight credits each at the top
   * - Slice check FIFO
     - 2
     - One check a cycle per slice at most
   * - Collision report credits
     - 4
     - Report FIFO per slice at the overlap queue. A credit returns when its
       report enters the append's candidate register, so up to five reports
       of a slice are in flight
   * - Grant FIFOs per port
     - 8 + 2
     - Slice FIFO by eight credits, map FIFO of two, order FIFO of ten
   * - Retire port skid buffer
     - 2
     - Registered ready
   * - Retire queue per port and slice
     - 2
     - Removes head-of-line blocking at the retire crossbar
   * - Map row cache
     - 2 lines
     - Rows of the tags now retiring, filled from the SRAM in two cycles

Each queued quad holds a hold reservation until its release. Apart from
the few releases whose pop is still on its way, at most 4 x ``HOLD_DEPTH``
pool entries therefore hold quads, 192 at the built depth of 48. With the
64 tails, at most about half of the 512 entries are in use, and an append
never stalls for a free entry. The free rings were used 865 times in one
``+test=overlap`` run (commit 2a2d52e).

With slice FIFOs of four, the credit loop through the arm registers capped a
slice below one quad a cycle, and the workload reached 3.03 raster and 3.04
retire quads a cycle. With eight it reached 3.34 and 3.31 (``+test=workload``,
commit 3ba9a3a). With the spine pipelined and ``HOLD_DEPTH`` 48 it reaches
3.436 raster and 3.403 retire quads a cycle (RTL 26f9bab).

The retire queues are per slice because a single first-in first-out buffer
per retire port would saturate at 0.655 of the port rate, 2.62 retires a
cycle, below the 3.2 required.

The slice was planned at about 20,000 cells at ``HOLD_DEPTH`` = 32, with the
depth to be set within 16 to 48 to come nearest to 20,000 once synthesis had
counted the cells. Each hold entry costs about 90 cells.

.. list-table:: Slice cells by hold depth (commit c38c27f)
   :header-rows: 1
   :widths: 40 30 30

   * - ``HOLD_DEPTH``
     - Cells
     - From 20,000
   * - 16
     - 13,159
     - -6,841
   * - 32
     - 14,517
     - -5,483
   * - 48
     - 16,015
     - -3,985

The slice is smaller than planned at every accepted depth, so we build it at
48, the nearest. The slice flow's synthesis at that depth gives 16,819 cells
(commit 9c2f4ca). The top's own logic is about 39,200 cells at synthesis
(commit 6d70395), nearly three times the 14,000 planned, which is why the
spine and die are wider than derived above (Spine and die).

Cells as built
--------------

The tables below count the cells of both levels' final netlists by unit, as
``make plan-cell-table`` writes them here with ``scripts/cell_table.py``
from ``build/rop_slice/final.v`` and ``build/rop_top/final.v``. How cells are
counted:

- Flops keep their RTL register names through synthesis. A flop named with
  an instance prefix (``u_raster_in.``) belongs to that unit. A flop named
  after a wire of the level's own module (``ras_data``, ``ret_data``,
  ``grant0_data``) belongs to the unit that drives the wire in the RTL.
- Logic cells lose their names in synthesis. Each one goes to the unit
  whose flops, SRAM pins or ports its output cone reaches most often. The
  Shared column counts the cells whose cone also reaches another unit, so a
  unit's combinational outputs count with the unit that registers them.
- Cells that the flow adds are listed apart by the names its tools and
  scripts give them: the H-tree, the clock tree below the taps, hold
  buffers, port buffers, the reset tree and scan-enable buffers, and the
  resizer's repair buffers and gate clones.
- SRAM wrappers count with the unit that drives them, and the macros are
  listed apart. Tap cells, fillers and decaps are physical only and are not
  in the netlists. Areas are the LEF sizes of the kit's cells.

.. Generated by scripts/cell_table.py (make cell-table) from build/rop_slice/final.v and build/rop_top/final.v.

.. list-table:: Cells of rop_slice by unit (release 1.0, f8bf0aa)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Shared
     - Cell area um2
     - Of the level
   * - ``rop_slice`` own logic
     - 10
     - 0
     - 0
     - 1.0
     - 0.0%
   * - ``u_raster`` (slice_raster)
     - 827
     - 340
     - 64
     - 171.8
     - 5.4%
   * - ``u_retire`` (slice_retire)
     - 3,253
     - 655
     - 952
     - 513.1
     - 16.1%
   * - ``u_hold`` (slice_hold)
     - 2,192
     - 1,782
     - 5
     - 694.6
     - 21.8%
   * - ``u_release`` (slice_release)
     - 2,611
     - 149
     - 0
     - 359.0
     - 11.3%
   * - ``u_banks`` (slice_banks)
     - 2,484
     - 127
     - 669
     - 296.0
     - 9.3%
   * - ``u_drain`` (slice_drain)
     - 4,145
     - 585
     - 4
     - 602.5
     - 18.9%
   * - ``u_config`` (slice_config)
     - 187
     - 67
     - 1
     - 34.0
     - 1.1%
   * - RTL logic
     - 15,709
     - 3,705
     - 1,695
     - 2,671.9
     - 83.9%
   * - Clock tree
     - 948
     - 0
     - 
     - 188.9
     - 5.9%
   * - Hold buffers
     - 1,431
     - 0
     - 
     - 104.3
     - 3.3%
   * - Port buffers
     - 322
     - 0
     - 
     - 23.5
     - 0.7%
   * - Reset and scan-enable buffers
     - 86
     - 0
     - 
     - 8.7
     - 0.3%
   * - Repair buffers
     - 1,527
     - 0
     - 
     - 186.8
     - 5.9%
   * - Standard cells
     - 20,023
     - 3,705
     - 
     - 3,184.1
     - 100.0%
   * - SRAM macros
     - 8
     - 
     - 
     - 2,247.2
     - 

.. list-table:: Cells of rop_top by unit (release 1.0, f8bf0aa)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Shared
     - Cell area um2
     - Of the level
   * - ``rop_top`` own logic
     - 414
     - 196
     - 0
     - 92.4
     - 1.3%
   * - ``u_clock_ctrl`` (clock_ctrl)
     - 104
     - 13
     - 2
     - 14.9
     - 0.2%
   * - ``u_raster_in`` (raster_in)
     - 10,038
     - 2,068
     - 3,386
     - 1,580.7
     - 22.3%
   * - ``u_tile_alloc`` (tile_alloc)
     - 3,208
     - 309
     - 170
     - 464.7
     - 6.6%
   * - ``u_config_ring`` (config_ring)
     - 472
     - 117
     - 5
     - 71.4
     - 1.0%
   * - ``u_retire_in`` (retire_in)
     - 9,310
     - 2,048
     - 1,164
     - 1,516.2
     - 21.4%
   * - ``u_prim_map`` (prim_map)
     - 1,120
     - 181
     - 198
     - 165.0
     - 2.3%
   * - ``u_overlap_queue`` (overlap_queue)
     - 9,191
     - 2,277
     - 1,155
     - 1,590.8
     - 22.4%
   * - ``u_grant_merge`` (grant_merge)
     - 2,860
     - 836
     - 5
     - 504.2
     - 7.1%
   * - RTL logic
     - 36,717
     - 8,045
     - 6,085
     - 6,000.3
     - 84.6%
   * - H-tree
     - 19
     - 0
     - 
     - 4.8
     - 0.1%
   * - Clock tree
     - 1,139
     - 0
     - 
     - 244.6
     - 3.4%
   * - Hold buffers
     - 2,159
     - 0
     - 
     - 220.3
     - 3.1%
   * - Port buffers
     - 398
     - 0
     - 
     - 29.0
     - 0.4%
   * - Reset and scan-enable buffers
     - 12
     - 0
     - 
     - 0.9
     - 0.0%
   * - Repair buffers
     - 6,538
     - 0
     - 
     - 591.5
     - 8.3%
   * - Standard cells
     - 46,982
     - 8,045
     - 
     - 7,091.4
     - 100.0%
   * - SRAM macros
     - 5
     - 
     - 
     - 1,357.7
     - 

.. list-table:: Whole design against the plan (release 1.0, f8bf0aa)
   :header-rows: 1

   * - Level
     - Planned cells
     - RTL logic
     - Standard cells
     - Cell area um2
     - SRAMs
   * - ``rop_slice``, one copy
     - 20,000
     - 15,709
     - 20,023
     - 3,184.1
     - 8
   * - ``rop_top`` own
     - 14,000
     - 36,717
     - 46,982
     - 7,091.4
     - 5
   * - Whole design, top and 4 slices
     - 94,000
     - 99,553
     - 127,074
     - 19,828.0
     - 37

.. End of the generated tables.


The plan sized the slice at about 20,000 cells at ``HOLD_DEPTH`` 32 and the
top's own logic at about 14,000, 94,000 cells in all with 37 SRAMs. As
built, the slice is on its estimate and the top is not:

- One slice holds 20,023 standard cells at ``HOLD_DEPTH`` 48, of which
  15,709 are its RTL's (16,819 at synthesis) and 4,314 the flow's. The four
  slices hold 80,092 against 80,000 planned.
- The top holds 46,965, of which 36,716 are its RTL's and 10,249 the
  flow's. Its RTL gave 39,230 cells at synthesis (commit ``6d70395``),
  2.8 times the estimate.
- The whole design holds 127,057 standard cells against 94,000, 35% more,
  and the whole excess is the top's. The 37 SRAMs are as planned.

Nothing was added to or cut from the RTL to reach a size. The top's flops
are what the plan's queue sizes (Queues and buffers) give, 8,045
in all. The estimate of 14,000 cells would have left fewer than one logic
cell per flop, while the selects, compares and picks around these stores
take 3.6 logic cells per flop in the top (28,671 for 8,045) and 3.2 in the
slice (12,004 for 3,705). The plan gave no estimate per unit, so for each
unit we give where its cells come from in the RTL.

``raster_in`` (10,038 cells, 2,068 flops). The fence tables take 1,312
flops: four slices of eight entries, each with its 30-bit quad key, an
8-bit parked handle and three flags. The order records add 768 flops (32
entries x 24 entries of the other slices) and a valid flag per entry, and
96 slot compares of six bits in the cycle after issue. The raster buffer holds three beats of
128 bits with an 8-bit parked handle per lane (480), and the crossbar
register 4 x 32 bits. Each cycle every slice's retire key (26 bits) is
compared with its eight fence entries and with the lanes of the three
beats, 44 compares in all, and a settled entry with a parked retire is
picked and its 38 bits selected for re-injection. The crossbar then routes
any of four lanes to each slice. The probe compares feed ``retire_in``'s
choice as well, which is why 3,386 of these cells are shared.

``retire_in`` (9,310 cells, 2,048 flops). Each of the four ports has a
skid buffer of two 40-bit entries (320 flops) and one queue of two 38-bit
entries per slice (1,216). The per-slice queues are the fix for the
crossbar's head-of-line blocking (the Jyvaskyla-ROP design review, R4), and
they hold four times the entries of one two-entry queue per port. Each slice picks among
four port queues by round robin, with the next head registered a cycle
ahead from the next queue state, and sends the chosen retire (152 flops)
to its slice or as a map-path grant (64).

``overlap_queue`` (9,191 cells, 2,277 flops). The per-slot head and tail
pointers of the linked lists take 1,152 flops (64 slots x 9 bits x 2), the
report FIFOs 528 (four slices x four entries) and the check flags 192. The
pointers came with the single pool of 512 entries (the design review, R5).
The logic is their 64-way selects on a decoded slot, the round-robin pick
over 64 slots for head reads, the decoders that update the flags of up to
several slots a cycle, and the free rings of the four SRAMs.

``tile_alloc`` (3,208 cells, 309 flops). The resident tile of each slot is
only 256 flops, but each cycle eight lanes (the head beat and the beat
behind it) look up their slot's resident tile and drained state across the
four slices' 64-bit busy vectors, and compare slots and tiles lane by lane.
That makes it the unit with the most logic per flop.

``grant_merge`` (2,860 cells, 836 flops). Per grant port it has the slice
FIFO of eight 16-bit grants (512 flops in all), the map FIFO of two (128),
the order FIFO of ten bits (40) and the port register (64). The FIFO sizes
follow the slice's eight grant credits and the map path's two.

``prim_map`` (1,120 cells, 181 flops). The two-line row cache holds
2 x 64 bits and its rows. Each of the four slices' lookups selects one bit
of a cached line, and every set is written through to its cached copy.

``config_ring``, ``clock_ctrl`` and the top's own logic (989 cells
together). The ring has one 28-bit register per hop into each slice (117
flops). The clock control has the five arm gates, the enable register, the
idle count, the reset synchronizer and the five kept reset registers. The
top's own logic is the arm registers of grants and raster results (196
flops) and the gating of the ready outputs.

The flow's 10,249 cells in the top are mostly repair buffers (6,538, 8.3%
of the top's cell area), which the resizer puts on the long nets of the
250.56 um die, against 1,527 in the slice. The hold buffers take 3.1% of
the top's cell area and 3.3% of the slice's, within the specification's
10%.

In the slice, ``slice_hold`` has 1,782 flops (48 entries of a 28-bit key,
an 8-bit handle and a valid bit) but only 410 logic cells, because its
search compares count with ``slice_release``, which registers the
result. ``slice_drain`` (4,145 cells) holds a count of
ungranted quads for each of the 64 slots.

Protocol models
===============

The ordering protocol was checked with two Murphi models before the RTL of
the spine was written, at the smallest size at which requests collide, and
the append order across slices with a third once it was built. They
check ownership (one owner per pixel, ``head`` bits that match the owners,
the owner's tag kept), data (handle and coverage of each grant), per-pixel
grant order, the overlap queue in raster order, one tile per slot, no tag
value live twice, and that every accepted quad can still be granted.
``model/murphi/run.sh`` builds them with ``rumur`` and the C compiler at
``-O2 -mcx16`` and runs each configuration on four threads. It is run
outside CI and fails a model that takes more than 300 s.

Message model
-------------

The message model has ``raster_in``, ``tile_alloc``, ``retire_in``, one
slice, ``overlap_queue`` and ``grant_merge`` as units that exchange messages
through FIFOs. A unit acts at once on the message at the head of one of its
input FIFOs, so messages on different channels arrive in any order, and a
message that a unit's state does not expect fails an assertion. The raster
stream never ends. Tags wrap and slots change tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Model
     - Design
   * - Live quads
     - 3
     - bounded by the tag window
   * - Quad addresses, pixels
     - 1 of 2 pixels, or 2 slots of 1 pixel
     - 1,024 a slice, 4 pixels
   * - Tiles sharing a slot
     - 2
     - 16
   * - Tags, tags per map row
     - 2, 1
     - 4,096, 64
   * - Hold entries, queued limit
     - 2, with both limits at 1 or 2
     - 48, 7
   * - Free overlap queue entries
     - 2
     - 448
   * - Fence entries, FIFOs
     - 3, 1 or 2
     - 8, 2 to 8

It leaves out the other slices and grant ports, configuration lanes and the
ring, the map row cache (a lookup may miss at any time instead), the retire
port queues (retires arrive in any order anyway), banks and cycle timing,
reset and the sweep. The 64-tag row margin of the tag window needs four tags
on map rows of two. That configuration was clean for safety and deadlock at
57.9 million states in 1,591 s, past the time limit, so it is not in the
script, and its liveness was not proven.

Slice pipeline model
--------------------

The pipeline model runs one rule per slice cycle: the hold buffer search
one cycle before issue, issue of a release check, a retire or clear and a
raster quad on their banks' ports with release before retire or clear before
raster, the write-port reservation, SRAM reads that return the old word with
one bypass register per write source, the stall and re-issue that drops the
quad behind, parking and freeing, the grant queue and the pending second
wake-up, grant and report credits, and the hold reservation. The top acts
between cycles after any delay, in order on each channel.

Its sizes are one tile slot, two one-pixel quad addresses in two banks, three
live quads, two tags, two grant credits (eight in the design) and two hold
entries, with both limits at 1 or 2. The script also runs both addresses in
one bank with one grant credit, and one quad address of two pixels. It leaves
out tile slots and ``slot_busy`` (in the message model), the other slices,
configuration, reset and the sweep, and the retire port queues. With one slot,
releases never come in consecutive cycles, so the grant queue never holds two
grants. The raster stall behind queued grants and the pending second wake-up
are therefore not exercised, and rest on the testbench.

.. list-table:: Model runs (model/murphi/run.sh, commit 100719f, four threads)
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration
     - States
     - Time
   * - Messages, one slot, two tiles
     - 2,635,146
     - 98 s
   * - Messages, two slots, one pixel
     - 1,610,356
     - 53 s
   * - Pipeline, two banks
     - 2,506,326
     - 86 s
   * - Pipeline, one bank, one grant credit
     - 1,915,890
     - 60 s
   * - Pipeline, one quad address of two pixels
     - 358,394
     - 11 s

Every configuration ends with no error found.

Order model
-----------

The order model has two slices, each with its fence, its report FIFO of
colliding quads and its grant port, and the top's overlap queue of one
slot. It follows the append rule as built: each fence entry records the
older unsettled quads of its slot in the other slice, a report FIFO's head
is appended only once that record is empty, and the append candidate
counts as settled. Releases wait for the listed tags to retire and for
room in the grant port, retires come in any order, and the blend units may
hold their grants for any finite time. One event happens per step, so
events of one cycle are taken in every order. It checks that each slot's
list stays in raster order, that no quad is granted ahead of an older
quad on its pixels, and that everything drains once the raster stream
ends. Rumur's liveness shows that draining is always possible from every
reachable state, which means it happens under any schedule that keeps
taking every rule that stays enabled. Covers show a report waiting for an
older quad of the other slice, both still in their slices and already
reported, and a case where a round robin alone would append the later
quad first.

Its sizes are four live quads, two fence entries and one report credit a
slice, one grant entry a port, two overlap queue entries and both limits at
1 or 2. It leaves out the map path, row clears, tiles sharing a slot,
raster credits, map stalls and the raster stall behind queued grants. Age
is the raster index, so the lane compare of one issue cycle is not
checked. Five live quads, which a full pool and the port coupling of the
interface specification (Where requests meet) need, were clean at
10.26 million states in 1,206 s on two threads, past the time limit, so
that size is not in the script. Three slices at four quads with one fence
entry were clean at 7.59 million states in 735 s. Three slices with two
fence entries, and two slots, did not finish and are undecided.

.. list-table:: Order model run (model/murphi/run.sh, commit afc7e64, two threads)
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration
     - States
     - Time
   * - Order, two slices
     - 1,079,048
     - 110 s

It ends with no error found. With the old append rule, a round robin over
the slices' FIFOs without the records, the list goes out of raster order in
15 steps (a later quad of slice 1 is appended before an older quad of
slice 0 is written). With record bits dropped only on the settle event, a
record formed in the cycle in which the other slice's quad settles keeps
that bit for ever, and the report waits for ever (a deadlock in 298,070
states). Either half of the fix in the design review (finding A1) alone
passes at this size. Neither broken rule is in the script.

What the models found
---------------------

Each fix was removed in turn, and the model found a counterexample. The
cases are listed in the Jyvaskyla-ROP design review (Counterexamples of the
protocol models) with the testbench case that repeats each one. Two of them
bear on rules stated here:

* Settling a collided quad's fence entry at its collision report, before the
  append, breaks order. A retire that gets through in that gap hits a clear
  map bit and is granted on the map path ahead of the owner. An entry
  therefore settles only once the append and the map bit are done.
* "A grant is written into the FIFO no later than the cycle of its state
  change" cannot be built, because a slice grant reaches the top cycles later.
  Written as it stood, an owner granted on the slice path could be passed by
  a later quad that takes the pixel and is granted on the map path. The rule
  became per-pixel FIFO order equal to state-change order, with the measures
  under Grant order.

In the pipeline model each bypass (raster, retire, clear and release) was
needed, and without it the model found two owners, a ``head`` bit that came
back or a wrong ``queued`` count. Dropping the quad behind a stalled one was
needed for order, the clear had to honour the write-port reservation, every
reading retire needed a grant credit, the credit had to come back when a
retire parked, and a park needed its wake-up. Two measures were not needed:
a check on an append to an empty list (the fence holds the head's retire
until its append, so the check finds nothing), and map row clears for the
correctness of stale set bits. A bit cleared while its primitive is live is
unsafe, which is what the tag window prevents.

What had to be decided
----------------------

The models fixed these points, which the design follows:

* The fence is by identity on ``{tag, tile, quad}``, holds one retire per
  entry, and keeps an entry until its retire has been sent on.
* A collided quad settles after its append and map bit. A slot counts as
  drained only when no quad of it is between the slot stage and its slice's
  busy vector.
* Head checks run on every pop, park wake-up and head-clear wake-up, map
  clears included, and the request is sticky.
* A hold entry is reserved from the raster write until one cycle after the
  release.
* The top acts on one cycle's slice outputs together and writes the slice
  grant into the FIFO before it acts on a raster result.
* Every reading retire and every check that hits takes a grant credit at
  issue, returned when no grant follows. Every read-stage operation holds its
  bank's write port.
* A stalled raster quad is issued again and the one behind it is dropped.
* The hold buffer is searched one cycle before issue. A stale miss is safe
  because the park wake-up leaves with the hold buffer write.
* ``chk_done`` comes one a cycle in check order, and grants leave one a cycle
  with a release first. A second head-clear wake-up in one cycle waits one
  cycle.

Verification
============

A reference model of the protocol with per-pixel queues stands behind a
self-checking top-level testbench, which is written from this plan and the
interface specification and not from the RTL. Each run checks the
per-pixel grant order against the model and one grant per retire with the
right handle and coverage, and ends in ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained traffic in 2x2 quad blocks, prints
       ``FIGURE raster_quads_per_cycle`` and
       ``FIGURE retire_quads_per_cycle`` (both at least 3.2) and gives the
       activity for power
   * - ``+test=overlap +seed=1``
     - Heavy overlap: layers, multi-quad primitives over many tiles, partial
       coverage
   * - ``+test=limits +seed=2``
     - Configuration packets amid overlap, ``queued`` and hold reservations
       at their limits, fence and report credits exhausted
   * - ``+test=backpressure +seed=3``
     - Long ``grant*_ready`` low periods, grant sources meeting on a pixel,
       other ports going on while one is held
   * - ``+test=slots +seed=4``
     - Tile slot conflicts and retires of quads still waiting for their slot
   * - ``+test=reset +seed=5``
     - Reset alone in mid-traffic with pixels owned and quads queued, reset
       during the sweep, a transfer in the first cycle after it
   * - ``+test=idle +seed=6``
     - Gates closing, wake-up with a transfer in its first cycle, reset while
       idle
   * - ``+test=latency``
     - The eight-edge bound on a non-colliding retire, on both paths
   * - ``+test=directed``
     - One scenario for each hazard of the design reviews and each Murphi
       counterexample, also run alone with ``+scenario=NAME``
   * - ``+test=random``, seeds 11, 12 and 13
     - Random mix of all of the above, tag jumps inside the window included

Besides the testbench, short checks of the project's own cover the four-state
reset (Icarus from all-X), the scan flush through every chain, idle power,
the cell mix, the floorplan and flat timing. Each was seen to fail once on a
damaged input.
