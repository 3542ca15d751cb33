=====================================
Jyvaskyla-ROP interface specification
=====================================

The unit takes fragment quads from the rasterizer in primitive order, takes
the same quads back from the shader clusters in any order when they retire,
and gives the blend unit one grant per retired quad. For every pixel the
grants leave in raster order. Everything below is what can be seen at the
ports of ``rop_top``, and it is enough to check the unit from its ports alone.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south, middle
     - Core clock, 1.176 ns. Shift clock at 10 ns in scan mode
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, holds every clock gate open. Held at 0 in
       functional operation. Shift replaces the state of every flop in the
       scan chains, so a reset must follow it
   * - ``scan_in[15:0]``
     - in
     - 16
     - south
     - Scan chain inputs. Bits 7:0 feed the slice chains (bits 2k+1:2k to
       slice k), bits 15:8 the top's own chains
   * - ``scan_out[15:0]``
     - out
     - 16
     - south
     - Scan chain outputs. Bits 7:0 come straight from the slices, bits 15:8
       are low in the RTL and connected by the stitching
   * - ``raster_valid``
     - in
     - 1
     - north
     - Raster beat offered
   * - ``raster_ready``
     - out
     - 1
     - north
     - Raster beat can be taken
   * - ``raster_data[127:0]``
     - in
     - 128
     - north
     - Four lanes, lane ``k`` in bits ``32k+31`` to ``32k``, lane 0 oldest
   * - ``retireK_valid`` (K = 0 to 3)
     - in
     - 1
     - west
     - Retire offered on port K
   * - ``retireK_ready``
     - out
     - 1
     - west
     - Retire can be taken on port K
   * - ``retireK_data[39:0]``
     - in
     - 40
     - west
     - Retire
   * - ``grantK_valid`` (K = 0 to 3)
     - out
     - 1
     - east
     - Grant offered on port K
   * - ``grantK_ready``
     - in
     - 1
     - east
     - Blend unit takes the grant
   * - ``grantK_data[15:0]``
     - out
     - 16
     - east
     - Grant

Port timing is given in the Jyvaskyla-ROP integration notes (Port timing).

Transfers
=========

Every data port uses valid and ready.

* A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both high.
* Once valid is high, the sender keeps valid and data unchanged until the
  transfer. The only exception is a reset of the unit (see Reset).
* Every ready output is a register ANDed with ``rst_n``, the synchronized
  reset and the clock gate state. It never depends on a valid input in the
  same cycle.
* ``grantK_valid`` is a register ANDed with ``rst_n`` and the synchronized
  reset. It never depends on ``grantK_ready`` in the same cycle.
* A ready output can fall at any edge without a transfer. ``grantK_ready`` can
  be driven in any pattern.

Formats
=======

Raster lane
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 31 to 22
     - ``tile[9:0]``
     - Tile number
   * - 21 to 16
     - ``quad[5:0]``
     - ``{qy[2:0], qx[2:0]}``, the quad's place in the 16x16 tile
   * - 15 to 12
     - ``cov[3:0]``
     - Coverage, ``cov[p]`` for pixel ``p`` = 2y + x inside the quad
   * - 11 to 0
     - ``tag[11:0]``
     - Primitive tag

Raster order is the order of beats, and inside a beat lane 0 to lane 3. A lane
is one of three kinds.

.. list-table:: Lane kinds
   :header-rows: 1
   :widths: 20 20 60

   * - ``cov``
     - ``tag[11:8]``
     - Kind
   * - not 0
     - any
     - Quad
   * - 0
     - 0
     - Empty lane, dropped
   * - 0
     - not 0
     - Configuration lane (see Configuration)

The unit uses the pixel number ``p`` only as an index. The rasterizer and the
blend unit may use any fixed numbering of the four pixels.

Retire
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 39 to 28
     - ``tag[11:0]``
     - As rastered
   * - 27 to 18
     - ``tile[9:0]``
     - As rastered
   * - 17 to 12
     - ``quad[5:0]``
     - As rastered
   * - 11 to 8
     - ``cov[3:0]``
     - As rastered
   * - 7 to 0
     - ``handle[7:0]``
     - Payload handle, returned in the grant

A retire may use any of the four retire ports.

Grant
-----

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 15 to 8
     - ``handle[7:0]``
     - From the retire
   * - 7 to 4
     - ``cov[3:0]``
     - From the retire
   * - 3 to 2
     - ``qy[2:1]``
     - Quad row inside the slice's share of the tile
   * - 1 to 0
     - ``qx[2:1]``
     - Quad column inside the slice's share of the tile

Grant port K carries the quads with ``{qy[0], qx[0]}`` = K.

Configuration
=============

A configuration lane carries a 4-bit opcode in ``tag[11:8]`` and a 24-bit
payload, made of lane bits 31 to 16 followed by lane bits 7 to 0.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 15 85

   * - Opcode
     - Effect
   * - 0
     - Empty lane, dropped
   * - 1
     - Slice limits
   * - 2 to 15
     - Reserved. The word travels round the slices like opcode 1 and changes
       nothing

.. list-table:: Slice limits payload
   :header-rows: 1
   :widths: 18 20 22 40

   * - Payload bits
     - Lane bits
     - Field
     - Meaning
   * - 23 to 20
     - 31 to 28
     - ``slice_mask[3:0]``
     - Bit K selects slice K (grant port K)
   * - 19 to 9
     - 27 to 17
     - unused
     - Ignored, sent as zero
   * - 8 to 6
     - 16, 7, 6
     - ``queued_limit[2:0]``
     - Loaded into each selected slice
   * - 5 to 0
     - 5 to 0
     - ``hold_limit[5:0]``
     - Loaded into each selected slice

Each slice has two limit registers. They cannot be read back.

.. list-table:: Configuration registers (one set per slice)
   :header-rows: 1
   :widths: 18 8 14 20 40

   * - Register
     - Bits
     - Reset
     - Range
     - Effect
   * - ``queued_limit``
     - 3
     - 7
     - 1 to 7, and 0 is taken as 7
     - A colliding quad waits while one of its pixels has this many quads
       queued
   * - ``hold_limit``
     - 6
     - ``HOLD_DEPTH`` (48)
     - 1 to ``HOLD_DEPTH``, and 0 or a larger value is taken as
       ``HOLD_DEPTH``
     - A colliding quad waits while its slice has this many quads queued

A configuration lane is a barrier in raster order. Its limits apply to every
quad after it and to none before it. Lanes after it wait until the word has
been round all four slices. Retires and grants go on meanwhile.

The reset values give the full capacity, and normal operation needs no
configuration lane. Lower limits make the raster stall sooner, and never
change the grant order.

Grants
======

The unit keeps these promises.

* Every accepted quad, once its retire has been accepted, is granted exactly
  once, on grant port ``{qy[0], qx[0]}``, with the retire's handle and
  coverage and the quad's ``qy[2:1]`` and ``qx[2:1]``.
* For every pixel, the grants of the quads that cover it are transferred in
  raster order.
* A quad is not granted before its retire is accepted.

No other order is promised. Grants of quads that share no pixel can leave in
any order, on one port or on different ports.

Interface rules
===============

The rasterizer, the shader clusters and the blend unit must keep these rules.
The unit's behaviour is not defined when one is broken.

* Raster before retire. A quad's retire is transferred at least one edge
  after the quad's raster transfer. A quad is sent to the shader only after
  ``raster_ready`` has taken it.
* One retire per quad. Every accepted quad is retired exactly once, with the
  tag, tile, quad and coverage it was rastered with.
* One quad per primitive and address. A primitive has at most one quad for
  each ``{tile, quad}``.
* Tags in raster order. All quads of a primitive carry its tag and follow one
  another in raster order, with only empty or configuration lanes between
  them. Each new primitive takes a later tag modulo 4096, and tags may be
  skipped.
* Tag window. Let O be the oldest ungranted tag, P the tag of the previously
  accepted quad and N the tag of the quad being accepted. At every accepted
  quad both of these must hold:

  - (N - O) mod 4096 >= (P - O) mod 4096, so tags never move backwards, and
  - (N - O) mod 4096 <= 4032, so tags never wrap past the oldest live tag.

  The oldest ungranted tag is the tag of the earliest accepted quad, in
  raster order, whose grant has not yet been transferred. The rule holds
  trivially when no quad is ungranted. A tag may jump forward by any amount
  that keeps both conditions. A rule on the distance alone is not enough,
  because a tag could then step back past O and become live twice.
* Progress. A retire never waits for a later raster transfer or for a grant,
  and ``grantK_ready`` never waits for a raster or retire transfer. Every
  accepted quad is retired, and every grant is taken, in finite time.

The window leaves one row of 64 tags between the newest and oldest live tags,
so the retired-primitive map never clears the bit of a live primitive.

Latency
=======

A retire of a quad that did not collide, accepted at edge ``n``, has its
grant transferred at edge ``n + 8`` or at edge ``a + 14``, whichever is
later, where ``a`` is the edge of the quad's raster transfer (``a + 15``
for the first raster quad after a reset), when nothing contends with it:

* no other quad, retire or grant is in the unit or at its ports until the
  grant,
* no map row clear waits ahead of the quad (each row cleared delays its
  issue by one edge), and
* ``grantK_ready`` is high.

So a retire six or more edges after its raster transfer (seven for the
first quad after a reset) is granted by ``n + 8``, and one that follows its
raster transfer by one edge by ``n + 13``. The later bound comes from the
fence, which holds the retire until its quad settles and then sends it on
the slice path. On the map path ``grantK_valid`` is high from edge ``n + 3``.
Which path a retire takes depends on the map's row cache and is not visible
at the ports. A colliding quad has no bound, since it waits for other quads.

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Peak
   * - Raster
     - One beat of four lanes a cycle
   * - Retire
     - One retire a cycle on each of the four ports
   * - Grant
     - One grant a cycle on each of the four ports

Each slice takes one raster quad and one retire a cycle. A retire on the map
path only clears, and it waits a cycle while a read of the cycle before
holds its bank's write port, so one slice fed with retires alone takes about
0.97 a cycle, and fewer while raster quads of the slice use its banks. The
unit buffers up to three raster beats. Lanes are issued in order, and a beat
whose quad lanes repeat a slice takes more than one cycle. Four lanes in
random slices give about 1.8 quads a cycle. The four quads of a 2x2 quad
block (4x4 pixels) fall in the four slices, and the rasterizer is expected
to send them in one beat. A lane whose slot an older lane of its beat claims
issues in the next cycle, so a 2x2 block in a new tile takes two cycles.
After a reset, slot k holds tile k, so tiles 0 to 63 need no claim.

The unit sustains at least 3.2 raster quads and 3.2 retires a cycle, a
figure stated for ``HOLD_DEPTH`` = 32 and kept at the built depth of 48.
The rate is measured by ``+test=workload`` over 4,000 cycles after 800
cycles of warm-up, with this traffic:

* A screen of 32x32 tiles is swept in 4x4 quad blocks. Each block is drawn
  as one to four primitives, whose quads are sent 2x2 block by 2x2 block,
  and a beat ends before a second quad of one slice.
* 10% of quads have partial coverage and 5% are left out.
* After 3% of blocks, a primitive of 1x1 to 2x2 quads is drawn over one of
  the last six blocks.
* Each quad retires 24 to 200 cycles after its acceptance (2% of quads one
  cycle after), on a random one of the four ports, so retires come in
  random order.
* Each ``grantK_ready`` is low in 2% of cycles.

Configuration lanes, map row clears, tile slot conflicts and the raster
stalls of Where requests meet lower the raster rate.

.. list-table:: Workload runs (``+test=workload``)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Commit
     - ``HOLD_DEPTH``
     - Raster quads a cycle
     - Retires a cycle
   * - 0eaa2bd
     - 32
     - 3.40
     - 3.33
   * - ce2e0bd
     - 32
     - not recorded
     - 3.38 to 3.43
   * - 26f9bab
     - 48
     - 3.436
     - 3.403

Reset
=====

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer.

* From the fall of ``rst_n``, every ready output and every ``grantK_valid`` is
  low, without waiting for an edge, until the sweep after the reset has
  ended. No port takes a transfer while the logic behind it is in reset.
  If ``rst_n`` falls no later than 200 ps after the clock reference of the
  port budgets, as from a register on ``clk``, the outputs are low at the
  next edge (see the Jyvaskyla-ROP integration notes, Clocks and reset).
* ``clk`` must keep running while ``rst_n`` is low and afterwards. A pulse of
  any width resets the whole unit, and ``rst_n`` may rise at any time.
* Let edge ``r`` be the first edge at which ``rst_n`` is high. The unit then
  clears its scoreboard and map SRAMs. No transfer takes place at an edge
  before ``r + 128``, and the ready outputs are high after edge ``r + 144``
  unless another condition holds them low.

A reset of the unit alone, while its neighbours keep running, discards
everything in the unit: accepted quads, queued quads, parked retires, grants
not yet transferred, tile slots, the retired-primitive map and the limit
registers, which return to their reset values. No grant is ever given for a
quad accepted before the reset. The neighbours must then do the following.

* Never send a retire for a quad accepted before the reset.
* Drop a grant that was offered and not transferred when the reset came.
* Treat a valid that was pending when the reset came as free to change or
  withdraw until ready rises again.

The tag window starts afresh after reset. The first transfer after reset
takes place at the first edge at which its ready is high, and it is handled
as in normal operation with the limit registers at their reset values. A
raster beat that was pending across the reset is a new beat.

Clock gating and wake-up
========================

The unit stops its slice clocks and most of its spine clock after 16 cycles
with no valid on ``raster_valid`` or any ``retireK_valid`` and nothing in
flight, grants waiting at the grant ports included. While the clocks are
stopped, every ready output is low and every ``grantK_valid`` is low.

* Closing. At the edge where the gates close, the ready outputs go low. A
  valid that is high at that edge keeps the gates open.
* Wake-up. Let ``w`` be the first edge at which ``raster_valid`` or a
  ``retireK_valid`` is high while the gates are closed. The gates open after
  edge ``w``, and every ready output that is not held low for another reason
  rises after edge ``w``. A transfer can take place at edge ``w + 1``, the
  first edge of the gated clocks, and it is handled like any other.
* ``grantK_ready`` has no effect on gating, and ``scan_en`` = 1 holds the
  gates open.
* A reset while the clocks are stopped opens the gates for the reset and the
  sweep, and has the same outcome as any reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Raster quad, retire and release check on one quad word in one cycle
     - Applied one after another, release first, then retire, then raster.
       Operations of later cycles follow in issue order, and each sees every
       earlier write. At the ports only the grant order of each pixel is
       fixed, and the rest is free.
   * - New quad B on a pixel whose owner A retires at about the same time
     - A is granted before B. Whether B finds the pixel free and owns it, or
       finds A and is queued, depends on timing and is free.
   * - Two quads of one beat on one pixel
     - Lane order is raster order, and the lower lane is granted first.
   * - Two quad lanes of one beat for the same slice
     - Issued in lane order in different cycles, since a slice takes one
       quad a cycle. Seen only as raster rate.
   * - Grants of one pixel from the three sources (owner grant in the slice,
       release, map-path grant)
     - Transferred in the pixel's raster order. On every pixel the grants
       enter the port's FIFO in the order of their state changes.
   * - Release and owner grant in one slice in one cycle
     - Both are made, on different quad words. The release leaves the slice
       first, and the slice sends one grant a cycle. Order at the port free,
       since they share no pixel.
   * - Slice grant and map-path grant for one port in one cycle
     - The slice grant goes first.
   * - Grants of different pixels on one port, or on different ports
     - Order free.
   * - Retires for one slice on several ports in one cycle
     - Round robin per slice. Order free.
   * - Retires on one port for different slices
     - They may pass each other. Order free.
   * - Retire whose quad is not yet admitted (still in the raster buffer, on
       its way to its slice, or waiting for its tile slot)
     - Held aside until the quad has settled, without blocking any other
       retire, then handled as usual. The latency bound does not apply.
   * - Retire one edge after its raster transfer
     - Allowed. Held aside as above.
   * - Retire at or before the edge of its raster transfer
     - Not allowed (Interface rules).
   * - Two quads with the same tag, slot and quad place but different tiles,
       one waiting for the slot
     - Kept apart by the full tile number. Each is granted as its own quad.
   * - Lanes of one beat that use one slot for different tiles
     - The lower lane claims the slot or passes as its resident. The other
       lane, and every lane after it, waits until the slot has drained. At
       most one slot is claimed a cycle.
   * - Quad whose tag is in a new map row
     - Raster issue waits while the map clears the rows between, one a
       cycle. Seen only as raster rate.
   * - Appends from several slices to the overlap queues in one cycle
     - One append a cycle in all, each picked one cycle and written the
       next. Each tile's overlap queue is in raster order across slices, so
       a report waits until every older quad of its tile slot in the other
       slices has been written without a collision, or has been picked for
       its append. Reports that may go take turns round robin over the
       slices. The others wait in order in their slices, and
       colliding quads of those slices wait behind them. Seen only as
       latency and raster rate.
   * - Configuration lane among quads
     - Barrier in raster order (Configuration). It waits for the earlier
       lanes of its beat to issue. Retires and grants go on.
   * - Several configuration lanes
     - Applied in raster order, each a barrier, one on its way round at a
       time. A reserved opcode is a barrier with no effect, and opcode 0 is
       dropped.
   * - Limit lowered below the present count
     - Quads already queued stay. Later colliding quads wait until the count
       is below the new limit.
   * - Queued count or hold reservations at their limit, tile slot busy, or
       a configuration word on its way round
     - Only the raster stream stops. Retires, releases and grants go on.
   * - ``grantK_ready`` low for a long time
     - Port K's grants queue, then slice K stops granting, and raster quads
       and retires for slice K stop in turn. A retire port stops once the
       retire at its head is for slice K, because the unit buffers only a
       few retires per port and slice. Until then the other ports go on, and
       they keep going if the retires for slice K use only some of the retire
       ports. A colliding quad of another slice that is later in raster order
       than a quad held in slice K, in the same tile, waits for it to be
       appended, and the later colliding quads of its own slice, of any
       tile, wait behind it, so their grants can wait for
       ``grantK_ready`` too. The order is kept.
   * - Reset alone in mid-traffic
     - As in Reset. Ready and grant valid outputs low from the fall of
       ``rst_n``, everything in the unit discarded.
   * - First transfer after reset
     - Taken at the first edge at which its ready is high, with reset limits.
   * - Wake-up with a transfer in its first cycle
     - Taken at edge ``w + 1`` and handled like any other.
   * - Valid high at the edge where the gates would close
     - The gates stay open.
