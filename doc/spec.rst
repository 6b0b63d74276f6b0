.. ============================================================================
.. spec.rst
.. Grosgrain-SFB design specification
.. ============================================================================

==================================
Grosgrain-SFB design specification
==================================

1 Design
========

Grosgrain-SFB records which mip levels the texture units of one shader array
touch in each region of a sampler-feedback map. Eight texture-processor
partitions (``sfb_partition``, instances ``u_partition_0`` to
``u_partition_7``) each take one quad per cycle, turn its four lanes into line
updates, and merge them into four banks of line storage. Lines leave a bank
when they are evicted or flushed. The top level (``sfb_top``) arbitrates the
eight eviction streams, combines lines in a write-combining buffer and writes
them to the L2 as 64-bit atomic-OR writes. Every stored bit only ever goes
from 0 to 1, so the final L2 image is the OR of all updates whatever the order
of evictions and writes.

The block runs at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C) on ASAP7.
Revision B changes only the use-count rule of the banks and is applied as an
ECO to the routed revision A partition.

1.1 Levels, clocks, resets and modes
------------------------------------

The following table gives the fixed names.

=====================  ==========================  =====================================================
Item                   Name                        Notes
=====================  ==========================  =====================================================
Top level              ``sfb_top``                 8 partitions, arbiter, combining buffer, L2 port, APB
Partition              ``sfb_partition``           hardened, 8 instances
Revision B             ``sfb_partition_revb``,     same locked limits
                       ``sfb_top_revb``
Core clock             ``core_clk``                943 ps, both levels
APB clock              ``apb_clk``                 5 ns, asynchronous to ``core_clk``, top only
Resets                 ``core_rst_n``,             asynchronous assertion at the pin, two-stage
                       ``apb_rst_n``               synchronizer, synchronous reset inside
Modes                  ``func``, ``shift``         ``shift``: ``scan_en`` = 1, both clocks 10 ns
Corners                ``SS``, ``TT``, ``FF``      SS setup, FF hold, TT power and IR
=====================  ==========================  =====================================================

2 Data formats
==============

2.1 Quad
--------

A quad carries a tag, a map index and four lanes. Lane ``i`` occupies slice
``i`` of each per-lane vector and takes part only when ``req_lane_mask[i]`` is
1. The following table gives the lane fields.

==============  =====  ==========  =================================================
Field           Bits   Format      Meaning
==============  =====  ==========  =================================================
``u``, ``v``    20     12.8        sample position on the region grid, unsigned
``lod``         8      4.4         level of detail, unsigned
``aniso``       4      integer     number of anisotropic taps minus one
``axis_u/v``    12     4.8         signed step between taps, two's complement
==============  =====  ==========  =================================================

2.2 Line and line address
-------------------------

A line covers 2 x 2 regions. Its address is 25 bits:
``{map[2:0], y[10:0], x[10:0]}``, where ``x`` and ``y`` are the line's
coordinates (region coordinate shifted right by one). Its 64 data bits are four
16-bit mip masks. Region ``q = 2 * (ry & 1) + (rx & 1)`` of the line holds its
mask in bits ``[16q+15:16q]``, and bit ``L`` of that mask records mip level
``L``.

2.3 Bank, set and tag
---------------------

The bank and set are a hash of the line address. The bank is ``{y[0], x[0]}``,
so the four lines of any 2 x 2 block of lines, aligned or not, fall in four
different banks. The set is

    ``set = x[5:1] ^ {y[2:1], y[5:3]} ^ {map[2:0], 2'b00}``

and the tag is ``{map[2:0], y[10:1], x[10:6]}`` (18 bits). The line address
follows from bank, set and tag: ``x[5:1] = set ^ {y[2:1], y[5:3]} ^ {map, 2'b00}``.

3 Footprint and line split
==========================

3.1 Levels
----------

Lane ``i`` samples level ``lo = lod[7:4]``. It also samples ``hi = lo + 1``
when ``lod[3:0]`` is not zero and ``lo`` is below 15. The region size of the
quad's map is ``2^r`` texels, with ``r = cfg_region_log2[4*map+3:4*map]``.

3.2 Bounding box at each level
------------------------------

All arithmetic is in units of 1/256 region, signed, wide enough not to
overflow (22 bits). The taps lie on the line from ``e0 = u`` to
``e1 = u + aniso * axis_u`` (and alike for ``v``). The bilinear kernel at level
``L`` reaches half a texel on each side of every tap:

    ``k(L) = 2^(L + 7 - r)`` when ``L + 7 - r >= 0``, else 0

    ``lo_u(L) = min(e0, e1) - k(L)``, ``hi_u(L) = max(e0, e1) + k(L)``

The region range of level ``L`` is ``rx0(L) = clamp(floor(lo_u / 256))`` and
``rx1(L) = clamp(floor(hi_u / 256))``, where ``clamp`` limits to 0 .. 4095 and
never wraps. The ``v`` axis gives ``ry0`` and ``ry1`` alike. ``k`` is computed
with a saturating shift, since ``2^(L+7-r)`` can exceed the grid (a level 15
sample of a one-texel region covers the whole grid).

3.3 Lines and line masks
------------------------

The lane touches every line whose regions meet the box of either level. The
upper level's box contains the lower level's, so the lines are those of the box
of ``hi`` when it is sampled, else of ``lo``: ``x`` from ``rx0 >> 1`` to
``rx1 >> 1`` and ``y`` from ``ry0 >> 1`` to ``ry1 >> 1``. Each line gets a
64-bit mask in which region ``q`` carries bit ``lo`` if the region lies in the
box of ``lo``, and bit ``hi`` if it lies in the box of ``hi``. A region outside
both boxes carries 0. Each level keeps its own region range, so a mip is never
marked in a region that only the other level touched.

3.4 Line split rate
-------------------

Line split emits up to two lines per lane per cycle, in raster order (``x``
first, then ``y``) over the lane's line box. A quad whose largest lane touches
``n`` lines stays ``ceil(n / 2)`` cycles in Line split, and the stages before
it stall meanwhile. There is no limit on ``n``: a large footprint costs cycles,
never marks. A quad whose lanes all touch at most two lines keeps the rate of
one quad per cycle.

Merge combines the updates of one Line split cycle. When a quad takes several
cycles, lanes that meet one line in different cycles give one update for it in
each of those cycles, in order, and the later update is a hit on the earlier
one's way. The L2 image is the same, but the way's use count counts both.

4 Partition
===========

4.1 Pipeline
------------

The following table gives the edge at which each stage registers its result,
counted from the edge that accepts the quad (edge 0), for a quad whose lanes
touch at most two lines each and whose merged updates fall in distinct banks.

====  ============  ===================================================================
Edge  Stage         Work
====  ============  ===================================================================
0     Input         two-entry skid buffer at the pins; ``req_ready`` is a register
1     Footprint A   levels, kernel shifts, tap products as sum and carry words
2     Footprint B   tap end points; kernel widths of both levels
3     Footprint C   region range of each level, clamped; line box
4     Line split    up to two line updates per lane, each with its region flags
5     Merge         64-bit line masks, ORed for the same line; updates sorted by bank
6     Steer         one update per bank; tag read address captured by the bank
7     Decide        tag compare and replacement into the decision register
8     Write         tag write; line read of the update's slot
9     Complete      line write; victim into the eviction queue; ``cpl_valid`` register
====  ============  ===================================================================

The latency is the number of ``core_clk`` edges from the edge that accepts the
quad (``req_valid`` and ``req_ready`` both high) to the edge that registers
``cpl_valid`` high, so the table gives 9 and ``cpl_valid`` is high in the cycle
after edge 9. Every quad without a bank conflict, whose merged updates of each
Line split cycle fall in distinct banks, has a latency of at most 9 edges with
lanes of at most two lines and 10 with a lane of three or four, plus the edges
after its acceptance at which the quads ahead of it still hold Line split or
Steer. Eviction back-pressure adds nothing to it (section 4.5).

Steer issues one update per bank per cycle. A bank conflict (two merged
updates of one Line split cycle for one bank) therefore holds the quad in
Steer for one more cycle for each update beyond the first in its busiest
bank. A quad of more than two lines in a lane holds Line split. Both stall
the stages before them through a registered stall, and every stage before
Steer is elastic, so no combinational ready runs the length of the
partition. Quads complete in order, one token each, including a quad whose
lane mask is zero.

4.2 Merge bank
--------------

Each of the four banks holds 32 sets of 4 ways in three macros behind
wrappers. The following table gives them.

=================  ======================  ==========  ============================================
Wrapper            Macro                   Per bank    Content
=================  ======================  ==========  ============================================
``sfb_line_ram``   ``fakeregfile_128x64``  1           line at address ``{set, way}``
``sfb_tag_ram``    ``fakeregfile_32x46``   2           one set per word: ways 0 and 1, or 2 and 3
=================  ======================  ==========  ============================================

Each 23-bit way entry is ``{count[2:0], valid, 1'b0, tag[17:0]}`` from bit 22
down. A macro word holds the lower way in bits 22:0 and the higher way in bits
45:23.

A hit ORs the update's bits into the line through the write mask and increments
the way's use count, saturating at 7. A miss takes the lowest invalid way, or
else the valid way with the least count (the lowest way on a tie), writes the
update's bits with a full mask and sets the count to 1. A miss on a valid way
evicts the old line. The tag macros are written on every update, under a mask
that covers the hit or chosen way's entry and the count fields of all four
ways. In revision A the other ways' counts are written back unchanged, so that
revision B changes only the values, never the mask.

The following table gives the edges at which the macros capture their inputs
for an update whose decision is registered at edge D (D = 7).

======  ======================================  =============================================
Edge    Tag store                               Line store
======  ======================================  =============================================
D - 1   read address (set)
D       decision register
D + 1   write from the decision register        read of ``{set, way}``
D + 2                                           write (hit: the update's bits; miss: full mask)
======  ======================================  =============================================

4.3 Replacement loop and bypasses
---------------------------------

The loop runs from the decision register through the same-set bypass, the four
tag compares and the least-used choice back to the decision register. A tag
read captured at D - 1 does not see the writes of the two updates ahead of it,
which the macro captures at D and D - 1. The bypass therefore takes the set's
four entries from the decision register when the update one ahead has the same
set, else from the copy one cycle older when the update two ahead has the same
set, else from the macros. The set comparisons are made a cycle earlier and
registered. The tag read is not issued when an update ahead writes the same
set in that edge, which the registered compare gates, so the macro is never
read and written at one set in one edge.

The line store is read for every update, so that a miss knows its victim. A
read whose slot equals the slot that the update one ahead writes in the same
edge is not issued to the macro. It takes that update's new line instead: the
update's bits after a miss, or its own read data ORed with its bits after a
hit. The macros are therefore never read and written at one address in one
edge.

4.4 Tag clear after reset
-------------------------

The macros have no reset. After every core reset each bank writes zero to the
32 sets of both tag macros, one set per cycle. ``req_ready`` stays low until
this walk is done and ``cfg_valid`` is high.

4.5 Eviction queue and credits
------------------------------

Each partition has an eviction queue of ``EVICT_DEPTH`` = 64 entries, each a
line address and its data. The queue is guarded by credits, so it never
overflows and a bank never stalls after Decide:

* A quad reserves eight entries when it is accepted, enough for two Line
  split cycles of four updates in distinct banks. A quad that Line split
  takes in one cycle returns four of them in the next cycle. ``req_ready``
  is raised only when eight entries are free beyond every reservation and
  every entry in use, counting the quad accepted in the same cycle.
* Steer issues a cycle's updates from the quad's reservation while they fit
  what is left of it, which every cycle of a quad without a bank conflict
  and with lanes of at most four lines does. A cycle with more updates than
  are left is charged four entries at once, from a count built from
  registers, and waits until four entries are free beyond every
  reservation, or twelve while a quad may be accepted in the same cycle.
  From the second cycle of such a wait, ``req_ready`` rises only with twelve
  entries free beyond every reservation, so the entries that the top frees
  go to the waiting cycle before any new quad. The unused part of a charge
  comes back in the next cycle. The rest of the reservation is returned in
  the cycle after the quad's last update leaves Steer.
* An update returns its entry when it is decided as a hit or as a miss on an
  invalid way. An eviction holds its entry until the top takes it.

The depth covers the five quads from acceptance to Line split at eight
entries each (40), the two in Merge and Steer at four (8), the eight updates
in Decide and Write, and eight for the next quad. It is the least multiple of
four with which the workload runs measure one quad per cycle with isolated
misses at the top's drain rate (60 entries give 0.93). A quad without a bank
conflict and with lanes of at most four lines is never held by the queue once
it has been accepted. A quad with a bank conflict, or with a lane of more than
four lines, can wait in Steer for entries that the top frees, behind at most
one quad accepted after it.
When evictions arrive faster than the top drains them (more than one line every
8 cycles per partition with all partitions busy), ``req_ready`` falls instead.

4.6 Flush
---------

From the second edge at which ``flush_req`` is high the partition accepts no
quad, since ``req_ready`` is a register. A quad accepted at the first such edge
is completed and flushed with the others. It lets the quads
it holds complete, then walks every set and way of each bank through Steer,
Decide, Write and Complete, one operation per bank per cycle (128 cycles).
Every valid line is evicted and its way is written invalid with a count of 0.
When the walk is done and the queue is empty, ``flush_done`` rises and stays
high until ``flush_req`` falls. The walk uses the same bypasses as updates.
A partition that holds no line and no quad, with ``evict_ready`` high, gives
``flush_done`` 136 edges after ``flush_req`` rises: the walk's 128 and 8
edges of request register, drain, the four stages behind Steer and the done
register.

4.7 Completion tokens
---------------------

Each quad gives exactly one ``cpl_valid`` pulse with its tag, in acceptance
order, in the cycle after its last update passes Complete. There is no ready:
the texture return unit holds a slot for every quad in flight.

5 Top
=====

5.1 Eviction relays, receive buffers and arbiter
-------------------------------------------------

Partition 7's bus runs about 600 um to the north strip, and its registers
are clocked about 215 ps after the strip's. Valid and ready cannot both cross
that column in one cycle (run ``sfb_top`` on commit 36ce399 missed setup by
403.5 ps at SS from partition 7's ``evict_valid`` to its receive buffer's
ready register). Each bus is therefore split into a short hop and a long hop,
with flow control by credits across the long one.

Each end of the long hop is a register with no logic behind it, the
relay's ``fwd_*`` and the receive buffer's landing register on the way north,
the receive buffer's ``credit_return`` and the relay's ``credit_land`` on the
way south. In the first routed top with relays, the relay's credit adder
behind the returning wire and the receive buffer's entry fanout behind the
forward wire missed setup at SS by 295 and 192 ps, since the two directions
of the hop want the relay clocked before and after the strip at once.

Relay (``sfb_evict_relay``, instance ``gen_relay[k].u_evict_relay``). One per
partition, placed in the partition's own channel next to its eviction pins.

* It holds a credit count ``credits`` of 0 to ``EVICT_RECV_DEPTH`` = 4,
  which is 0 in core reset. The receive buffer grants the four credits after
  reset, one a cycle through ``credit_return``.
* ``credit_land`` is a register that holds ``credit_return`` of the cycle
  before. ``evict_ready`` to the partition is high while ``credits`` is not 0
  or ``credit_land`` is high; it is decoded from registers alone.
* A line is taken from the partition at an edge where ``evict_valid`` and
  ``evict_ready`` are both high. The taken line leaves on the long hop from
  three registers, ``fwd_valid``, ``fwd_line`` and ``fwd_data``; ``fwd_valid``
  is high for one cycle per line. ``fwd_line`` and ``fwd_data`` take the bus
  in every cycle, so they need no enable.
* Each taken line uses one credit. Each cycle in which ``credit_land`` is
  high gives one back. Both can happen at one edge.
* ``idle`` is a register that is high when ``credits`` is 4 and ``fwd_valid``
  is low after the edge: no line of this bus is then in the relay, on the long
  hop, in the landing register or in the receive buffer.
* Bare registers take ``flush_req``, ``cfg_valid`` and ``cfg_region_log2`` on
  their way to the partition and ``flush_done`` on its way to the strip, in
  every cycle and with no reset (sections 5.5 and 10).

Receive buffer (``sfb_evict_receiver``, instance
``gen_receiver[k].u_evict_receiver``). One per bus, in the north strip.

* Its landing register (``land_valid``, ``land_line``, ``land_data``) takes
  the hop in every cycle. ``land_valid`` is high for one cycle per line.
* It has ``EVICT_RECV_DEPTH`` = 4 entries of line address and data, in order.
* The free entry under the write pointer takes the landing register in every
  cycle in which the buffer is not full, whether or not ``land_valid`` is
  high, so the enable of its registers comes from registers. ``land_valid``
  moves only the write pointer and the count ``count``.
* The oldest entry is offered to the arbiter (``head_valid``). When the
  arbiter takes it, ``credit_return`` is a register set for one cycle in the
  next cycle, and it runs back on the long hop. After reset it is also set
  in each of the first four cycles (``grant_left`` counts them), which gives
  the relay its credits.

Credits and round trip. A line taken from the partition at edge 0 is in the
landing register at edge 1 and in the receive buffer at edge 2, is taken by
the arbiter at edge 3 at the earliest, its credit is in ``credit_return``
from edge 3 and in ``credit_land`` from edge 4, and the relay can take the
next line on that credit at edge 5. The round trip is therefore five cycles,
and four entries let one bus alone send four lines in every five cycles;
two buses or more keep the arbiter at one line per cycle into the combining
buffer. Five entries would let one bus alone send one line per cycle, but
the fifth entry's flops and the wider read multiplexer took the top to
27,596 cells, over its limit of 26,000. A receive buffer never overflows: at
every edge ``credits``, ``fwd_valid``, ``land_valid``, ``count``,
``credit_return`` and ``credit_land`` (with ``grant_left`` after reset) add
up to four.

Back-pressure. While ``l2_ready`` is low the combining buffer fills and the
arbiter stops taking, then each receive buffer fills, each relay's credits run
out, ``evict_ready`` falls, the partition's eviction queue fills and
``req_ready`` falls (section 4.5). No line is dropped at any stage.

Arbiter. It takes one line per cycle, round robin over the eight receive
buffers, starting after the partition last served, and stalls while the
combining buffer can neither merge nor allocate. One line per cycle from the
arbiter into the combining buffer is reachable from any two buses or more.

Core reset. The relays and receive buffers are reset with the rest of the
core domain (section 6.2): lines in them are lost, as are lines in the
partitions. A relay holds no credit while it is in reset, so it takes no
line then, and its four credits arrive through the return path in the first
cycles after reset. A register that only counted those cycles would be equal
in every relay, and synthesis would merge the eight into one flop whose
wires span the column, so the count stands in the receive buffer. A
channel has no
reset synchronizer, so every relay takes its reset from the top's core
synchronizer in the north strip. The synchronizer's output drives thousands
of strip registers through its buffer tree, so the column's reset leaves it
through a register of its own at the strip, which drives the column alone,
and each relay takes that into a bare register of its own before its other
registers use it. The receive buffers take the same two-register delay at
the strip. A relay and its receive buffer therefore enter and leave reset at
the same edge, two cycles after the rest of the core domain, which holds
reset for longer than that.

5.2 Write-combining buffer
--------------------------

The buffer has ``WCB_ENTRIES`` = 8 entries of line address and data. The plan
named 16, and accepted 8 to 24 after trial synthesis. The first synthesis of
the top counted 24,868 cells against the planned 13,000 with 16 entries, so
the parameter is set to the smallest accepted value (section 12). A line
ORs into the entry with the same address, or else takes a free entry. The
oldest entry is written out when more than half the entries are in use, when an
entry has waited 64 cycles, or during flush. An entry stops matching in the
cycle in which it is chosen for write-out, and its data travels with the
address stages, so a later line of the same address takes a new entry. Two
entries can therefore hold one address for a while, and both reach the L2.
Entries are allocated in order and written out from the oldest, so the oldest
entry is always the head of the allocation order.

5.3 L2 port
-----------

The L2 word address of line ``(map, x, y)`` is ``base + y * pitch + x`` in
64-bit words, a 37-bit sum that wraps. It is computed in two registered
stages, of which the first reads the core copy of the map's descriptor. A
line whose ``x`` is not below the map's width, whose ``y`` is not below its
height, or whose map is disabled is dropped there and counted in
``DROP_COUNT``. The port holds ``l2_valid``, ``l2_addr`` and ``l2_data`` until
``l2_ready``, and the address stages stall behind it.

5.4 Registers and descriptor copy
---------------------------------

The APB registers (Grosgrain-SFB interface, section 3) live in the APB
domain. The core domain keeps a copy of each map descriptor. Writing a map's
``MAP_CTRL`` register starts a toggle handshake in which the core copies all
four registers of that map at once, and ``apb_pready`` stays low until the
core has acknowledged, so a copy is never torn. The APB side holds the map
number and the full-copy flag of a request, and sends no new request, until
the core has acknowledged it, and a copy changes the core copy of the maps
that it names and of no other. A write to any register of an
enabled map is refused with ``apb_pslverr`` and changes nothing, except a write
of ``MAP_CTRL`` with ``enable`` = 0 and the other fields unchanged, which
disables the map.

``cfg_valid`` tells the partitions that the core copy is complete. It is low
from core reset until the core has taken a full copy of all eight descriptors,
which the APB side starts as soon as it sees the core out of reset. The APB
side also starts a full copy after an APB reset. That copy finds
``cfg_valid`` high and leaves every map's region size as it is (section 6.3).

5.5 Flush and map reprogramming
-------------------------------

Writing 1 to ``CONTROL.flush`` starts a flush through a toggle handshake. The
core raises ``flush_req`` to every partition, waits for all eight
``flush_done``, then waits until every relay's ``idle`` is high, every receive
buffer and every combining-buffer entry is empty and the last L2 write has
been accepted, all seen together in one cycle after the ``flush_done`` that
ended the wait. It reports completion in that cycle, then lowers
``flush_req`` and waits for every ``flush_done`` to fall before it can start
another flush. A partition's queue can be empty while its
last line still waits in its relay, on the long hop or in the top's receive
buffer, which is why all of them are waited for.

Each ``flush_done`` passes a register in its relay and one in the flush
control, and each relay's ``idle`` passes one in the flush control, so a
``flush_done`` is seen one edge later than the ``idle`` of the same edge. A
partition's last line enters its relay at least one edge before its
``flush_done`` rises, and ``idle`` falls at the edge that takes a line. The
flush control checks ``idle`` from one cycle after it has seen all
``flush_done`` high, so every ``idle`` that it uses was computed at least
three edges after the last line entered the relay. A later register stage on
the ``idle`` path must add one cycle to this wait for each register. In the
other direction ``flush_req`` and the descriptor copy pass a register in
each relay, so a partition sees them one cycle after the flush control and
the descriptor copy change them. When the
completion reaches the APB side, it sets ``STATUS.flush_done``. Every update accepted before the flush
request whose map is enabled is then in the L2.

A map is reprogrammed in this order: stop sending quads for it, flush while it
is still enabled, wait for ``STATUS.flush_done``, disable it, and write the new
fields and the enable. A map disabled before the flush loses its cached
updates, because the L2 stage drops lines of disabled maps.

6 Resets
========

6.1 Minimum length
------------------

Each reset must be held low for at least 40 ns (8 APB cycles, 43 core cycles).
This covers the two-stage synchronizers in both domains, the other domain's
reset-state synchronizer and the return of every handshake to its reset state.

6.2 Core reset alone
--------------------

A core reset synchronizer's output falls at the second ``core_clk`` edge after
``core_rst_n`` falls at its input, and the registers behind it take their
reset values at the third. ``req_ready``, ``cpl_valid`` and ``l2_valid`` can
therefore be high until the third edge, and a quad accepted then is lost with
the rest.
Each partition synchronizes the raw pin itself after it has crossed the
column (section 10), so the strip's and the partitions' synchronizers can
take the pin's edge at different clock edges. A partition may enter and
leave reset up to two edges before or after the north strip: one edge from
the column and the strip's own delay on the pin, one more from a
synchronizer's second stage. A partition's ``req_ready`` can then stay high
until the fifth edge after the pin falls, and a quad that it accepts then
is lost in the same way. The order is of no consequence. A partition in
reset drives the reset values at its pins: no line, no ``req_ready``, no
``flush_done``. When the reset ends, a partition sends no line and raises
no ``req_ready`` before its tag clear (section 4.4) and the descriptor copy.
The strip starts that copy only after the APB side has seen the core out of
reset through its synchronizer. The relays and receive buffers leave reset
two cycles after the strip and take no line while in reset. The top bench's
case ``reset_skew`` runs the core reset with each partition's reset pin
held back by zero, one or two cycles behind the strip's, on both edges, in
mid-traffic. The bench's case ``reset_lead`` also holds the strip's own
synchronizer input one or two cycles behind the pin, so that partitions lead
the strip by up to two edges. In one round of each case the reset arrives
during a flush, which must end as aborted.
Every core register returns to its reset value, and each partition clears its
tag macros (section 4.4). The banks, queues, combining buffer and L2 stages
lose their contents, so updates not yet written to the L2 are lost. A flush in
progress is cancelled, and ``STATUS`` shows it as aborted, never as done. While
the core is in reset, APB writes complete at once with no handshake. When the
reset ends, the core takes a full copy of the descriptors before ``cfg_valid``
rises, and only then does any partition raise ``req_ready``.

6.3 APB reset alone
-------------------

The APB registers return to their reset values, so every map is disabled.
The APB reset synchronizer's output falls at the second ``apb_clk`` edge after
``apb_rst_n`` falls, and the APB logic takes its reset values at the third.
From that edge ``apb_pready`` is low, and the APB logic stays in reset until
the second ``apb_clk`` edge after ``apb_rst_n`` rises, so a transfer set up
before that edge waits for it.

The core sees the reset at the third ``core_clk`` edge after the APB
synchronizer's output falls, and loads the reset values into its descriptor
copy, all but each map's region size. The region size stays until a
``MAP_CTRL`` write copies the map again, because quads accepted before the
reset or before that write are expanded with it. The full copy that follows
the reset takes every other field from the APB registers and leaves the
region size. Only a core reset clears it. Lines that have passed the first L2 address stage by then (the one
offered on the L2 port and up to two behind it) are written at their old
addresses, because ``l2_valid`` is never withdrawn. Every other line cached
under the old descriptors is dropped, since every map is disabled.

A flush that is running when the core sees the reset ends without a
completion to the APB side. Once the core sees ``apb_rst_n`` high again and no
flush is running, it flushes every partition and the combining buffer, and the
lines of quads accepted until then are dropped with the other cached lines.
Quads are accepted during that flush only as the flush allows (section 4.6).
The core acknowledges no descriptor handshake until that flush is over, so an
old line can never be written under a newly programmed descriptor. A
``CONTROL.flush`` written after the reset and before the core starts that
flush is served by it, and the flush then reports completion and holds the
descriptor handshake as well.

6.4 Both resets
---------------

Both domains return to their reset state, and the core waits for the APB side
as in section 6.2.

7 Clocking and scan
===================

Every flip-flop is a scan flip-flop without asynchronous reset
(``SDFHx1_ASAP7_75t_R``). Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``sfb_clock_gate``, with ``scan_en`` on SE. Each partition has four scan
chains and the top two of its own, so the top has 34 scan inputs and outputs.
Chains never mix clock domains and never end on a synchronizer's first stage.

Every port register of both levels stands within 5% of the period (47.2 ps)
of the mean clock arrival of all of them, at SS and FF, so that the port
budgets of section 10, which count from a mean, hold at each register. The
top's tree reaches the eight partitions' clock pins up to 28.3 ps apart at
SS, so a partition's port registers must stand within about 36 ps of its
earliest one. After the partition's timing ECO, a clock ECO stage
(``7_1_clock``) measures them on the extracted wires and gives the clock
cells above each port register that stands more than 30 ps after the
earliest one the LVT cell of the same footprint, from its leaf upward, and
never a cell whose tree holds more than 400 register clock pins. A data path
that the earlier clock leaves under 3 ps of setup at SS takes LVT cells too,
its slowest stage first. No cell moves and no wire changes. The eviction
queue's output clock gate is therefore ``ICGx1_ASAP7_75t_L``.

8 Revision B
============

A hit on a count of 7 halves all four counts of the set and gives the hit way
the halved count plus one. Everything else is unchanged. The revision A
decision register and tag write path carry all four counts, so the ECO changes
only the count logic.

9 Floorplan
===========

9.1 Partition
-------------

The partition's core is sized from its cell area at 52% utilization, with an
outline exactly twice as wide as tall. The following table gives the planned
areas, which the floorplan script replaces by the synthesized figures.

=====================================  ==========  ====================================
Item                                   Area (um2)  Basis
=====================================  ==========  ====================================
Flip-flops, about 5,500                1,980       0.36 um2 per scan flop
Other cells, about 19,500              1,760       0.09 um2 per cell
Line macros, 4 x 8.36 x 33.6 um        1,124
Tag macros, 8 x 6.08 x 16.8 um         817
Core at 52%                            11,420      about 151 x 76 um
=====================================  ==========  ====================================

The four banks stand in one row along the south edge. Two banks stacked in
one column need a core at least 69.4 um tall (two line macros of 33.6 um and
two margins of 1.1 um), which the partition has, but with two columns of two
the 64-entry eviction queue and its entry clocks overflowed the channel
between the stacked banks. Data flows from west to east. The west 40% holds the input
registers, footprint, line split, merge and steer. The east 60% holds the
banks. In each bank the two tag macros are stacked with their pins facing west
into the decide logic, and the line macro is mirrored (MY) beside them with its
pins facing east into the write and eviction logic. Macros stand flush with the
core's north or south edge, because rows shorter than 14 um beside a macro get
no tap, and none is rotated, because their pins are on M4 at one edge.

The following table gives the pin edges.

=====================  ==================================================
Edge                   Pins
=====================  ==================================================
West                   ``req_*``
East                   ``cpl_*``
North, east half       ``evict_*``
North, west half       ``core_clk`` (middle), ``core_rst_n``, ``flush_*``,
                       ``cfg_*``, ``scan_*``
=====================  ==================================================

Signal routing uses M2 to M6, and only M5 and M6 cross the macros. The supply
pins are M6 straps, which the top joins from M7. Each register file draws about
10 mA, so the macro grid adds its own M5 strap pair every 1.2 um over every
macro (0.216 um wide), joined to the M4 supply straps of the macro and to the
core grid's M6 straps.

9.2 Top
-------

The eight partitions form one column, partition 0 at the north, with channels
of 10 um between them. The top's own logic stands in a strip about 50 um deep
along the north edge, with the L2 port registers at its east end, and in
margins of 8 um on the west and east sides. Each eviction bus leaves its
partition's north edge into its relay in the partition's own channel. The
relay's registers and the gates between them and the partition's pins are
placed in the channel's two lowest rows before the rest of the top, each
line and data register over the pin that it samples. The relay's
``fwd_valid``, ``fwd_line`` and ``fwd_data`` run north on M7 to the receive
buffer in the strip, ``idle`` runs north to the flush control and
``credit_return`` runs south to the relay. Every one of these long-hop signals
runs between two top registers, with repeaters only in the channels. The
relays' reset leaves the column's reset register in the strip on a lane of
its own, which runs south through every channel and ends at each relay's
bare reset register. The core clock enters at the north edge, runs
down a trunk to the middle channel and branches there, so that every
partition's clock pin is reached with equal delay. Each relay's registers
are clocked from the trunk in their own channel, through delay buffers that
bring them to the partitions' port registers and the top's own, so that
both directions of a long hop have a whole cycle. The top's tree is
balanced to the partitions' port registers, 293 ps behind the clock pin at
SS in the routed partition, not to the pins. The tree stage leaves the
partitions' registers up to one delay buffer (about 24 ps at SS) before
the top's registers, never after them, because the partitions' request
inputs ask up to 148 ps of hold at FF in their final views.

Over a partition only M7 is free, so every bit of the seven long hops that
cross partitions has a lane of its own. Each hop has 92 bits (``fwd_valid``,
``fwd_line``, ``fwd_data``, ``idle`` and ``credit_return``). The reset
reaches the relays in both polarities and takes two lanes more, which gives
646 lanes. They are columns spread over the free M7
tracks, every other track, 0.4 um clear of the M7 supply straps and 1 um clear
of the columns of the partitions' other north-edge pins (6 um around the clock
pin, where the trunk runs). A bit's first repeater stands at its relay in the
partition's own channel, where the bit turns into its lane, and it has one
more repeater on the lane in every channel further north. Each hop stacks its
repeaters in two rows of each channel above the relay's two rows, and the
reset lanes take one row more, so the channel below partition 0 holds 17 of
its 28 rows. Relay 0 stands at the south edge of the strip, so its
hop needs no lane.

Each lane's register in the strip stands at the lane's end: the landing
register of a north lane (or the inverter in front of it and the register),
and the ``credit_return`` register at the start of a south lane, in the
strip's lowest eight rows, taken in turn. Left to the placer, they stood
beside their receive buffer's entries, up to 250 ps of wire and buffers
past the lane. The side margins offer the global router M2 to M6 beside
every partition, and it took the lanes nearest a partition's east or west
edge off M7 into the margins on M3 and M5, where a stage of about 100 um
took 80 to 113 ps at SS. The router therefore keeps a tenth of M3's and
M5's capacity in the margins beside the partitions, so that the long
vertical wires stay on M7.

The partition trunk and its spines run about 100 um a stage on M7, and
their nets take three times the default spacing on M4 to M7. Without it the
north spine, which the lanes and other wires crowd, carried 17 to 19 fF
of coupling a stage against 1 to 2 fF on the south spine, and its extracted delay differed
from the estimate by which the tree was balanced. After routing, a timing
ECO stage measures the clock arrivals on the extracted wires and gives each
partition's and each relay's branch delay buffers, or takes the tree
stage's off it, until the partition registers meet the top registers' mean
and each relay's registers its receive buffers' landing registers less the
relay's lead, within 12 ps at SS.

The top's global router closes the layer above any obstruction of a
partition's abstract, so the top's flow reads a copy of the abstract without
its M6 obstruction and obstructs M6 over each partition in its own database.
The obstruction must be in place before the power grid is built. Without it
the core grid's M6 straps ran across the partitions over their own M6
wiring, which shorted the supplies to each other and to partition nets in
the merged GDS. The M7 straps and the supply pins are given in section 11.

10 Timing budgets
=================

The top's port budgets count from the mean clock arrival at the top's own
registers in the north strip, while request and completion paths end at
partition registers. The partition budgets therefore add 100 ps to the top's
budgets for the top's port buffer (about 50 ps at SS with derate) and the
derate on the clock branches that the two do not share (about 35 ps). The
following table gives both.

====================================  ========  =========
Path                                  Top       Partition
====================================  ========  =========
``req_*`` inputs, ``req_ready``       340 ps    440 ps
``cpl_*`` outputs                     380 ps    480 ps
``l2_*`` inputs and outputs           470 ps    -
``apb_p*`` inputs and outputs         2.5 ns    -
``evict_*``, ``flush_*``, ``cfg_*``   -         600 ps
Every other port, and every port      30%       30%
in ``shift``
====================================  ========  =========

The ``evict_*``, ``flush_*`` and ``cfg_*`` ports end at the relay in the
partition's own channel. Their 600 ps leaves the rest of the period, less
uncertainty and setup, for the wire between the partition's pins and the
relay.

The top's tree clocks its own registers, the relays and the partitions'
registers together, each partition's clock pin leading by the partition's
own insertion (293 ps at SS, the mean of its port registers). The long hop
from a relay to its receive buffer and back runs between bare registers
and has the whole period less uncertainty and setup. For partition 7 its
seven LVT repeaters take about 500 ps.

``flush_done``, ``flush_req``, ``cfg_valid`` and ``cfg_region_log2`` cross
the column between a register at the strip and a bare register in the
partition's relay, and each has one cycle there, as the long hop of the
eviction bus has. The short path between the relay and the partition's pins
has one cycle as well. There is no multicycle path in the top's
constraints. Each relay is clocked 20 ps before its receive buffer's
landing registers, so that the hop north, about 40 ps the longer, and the
hop south each have about the whole period.

The raw ``core_rst_n`` is asynchronous, and each level bounds its own part
of it to one period without clock latency, so that no reset path is left
unbounded. The top bounds the pin's paths, from 283 ps after the source edge,
to its own synchronizers and to each partition's ``core_rst_n`` pin, and the
partition bounds the path from its pin, from the same 283 ps, to its
synchronizer. The column's repeaters to partition 7 take about 620 ps at SS,
and the partition's hold cells on the reset, which the top's shift mode asks
for, about 280 ps. The whole path to partition 7's synchronizer therefore
ends about 1,190 ps after the source edge at SS: within the two bounds
together (943 ps, then 943 - 283 = 660 ps, 1,603 ps in all), but not within
one period. The flat timing check holds the whole path to the two bounds
together. Counted against each synchronizer's clock arrival, the fall at
the pin is taken at the source edge's own clock edge by partitions 0 to 2,
and one edge later by the strip and partitions 3 to 7 at SS. The strip's
path carries the shift mode's hold delay, and ends 20 ps after its clock.
At FF partitions 0 and 1 take it one edge before the others. Section 6.2
allows one edge either way, and one more for a synchronizer's second
stage.

The replacement loop has about 240 ps of macro read (218 ps, with the 10%
derate of a typical-only view). The bypass, compares and choice must fit in
the remaining 570 ps after setup and uncertainty.

11 Power and IR drop
====================

The macros count 2.5 mW per 128x64 and 1.0 mW per 32x46, which the sign-off
power check adds to the energy in their Liberty views (1.345 pJ on each edge
of ``rclk`` and ``wclk``, about 5.7 mW per macro at 1.06 GHz with both clocks
running). A partition in the sustained workload therefore draws about 88 mW in
its macros and about 105 mW in all, and the die about 0.85 W, which is 1.2 A
at 0.7 V.

The static drop limit of 3% is shared as 1.5% inside the partition, fed over
its M6 pins, and 1.5% at the top, fed where the chip's M8 straps would cross
the top's M7 straps. 1.5% of 0.7 V is 10.5 mV.

11.1 Top grid
-------------

Sign-off takes a partition's power from the partition's own run (99.8 mW,
143 mA) and draws it through the partition's M6 supply pins, 17 VDD and 18
VSS straps 0.288 um tall that run the width of the partition. The current
is drawn at the middle of the pins, on the partition's vertical centre line,
so the top's drop is set by the path from the chip's M8 straps through the
top's M7 straps and the V6 cuts to the middle of each pin. The following
table gives the resistances that sign-off uses on that path.

==========================  ==================
Element                     Resistance
==========================  ==================
V6 cut                      8.2 ohm
M6 pin, 0.288 um wide       1.32 ohm per um
M7 strap, 0.544 um wide     0.74 ohm per um
==========================  ==================

At 8.4 mA for each VDD pin (143 mA over 17 pins), 10.5 mV leaves 1.25 ohm
from the M8 straps to the middle of a pin. The grid follows from that.

* A crossing of an M7 strap and a partition pin takes 15 V6 cuts at a pitch
  of 0.08 um each way (0.55 ohm). The first grid's pitch of 0.34 um by
  0.08 um gave 6 cuts (1.37 ohm).
* An M7 strap 1 um from a pin's middle adds 1.32 ohm of M6, so only straps
  near the centre line carry a partition's current. Seven straps stand on
  the centre line in the order VSS, VDD, VSS, VDD, VSS, VDD, VSS, with VDD in
  the middle. They are 0.544 um wide, the widest M7 of the kit, and 0.16 um
  apart, a step of 0.704 um. Every pin then has a strap of its own net within
  0.704 um of its middle on both sides, and every VDD pin one at its middle.
* The centre group carries most of the column's current along M7, at
  0.74 ohm per um between M8 crossings. The chip's M8 straps must therefore
  cross every M7 strap at least every 10.8 um for each net. The top's supply
  pins are these crossings, as wide as the M7 strap and as tall as an M8
  strap of 1.6 um. VDD crossings stand 2.7 um above the die's south edge and
  every 10.8 um above that, VSS crossings 5.4 um above the VDD ones, which
  gives 1,659 VDD and 3,120 VSS pins.

Across the rest of the die a triplet of straps, VSS, VDD and VSS, repeats
every 10.8 um from the centre line. It feeds the top's own rows and the
rest of each pin. The core grid's M5 and M6 straps serve the strip, the
channels and the margins. They stop 0.54 um from the partitions' north and
south edges, half the placement halo. At the full halo the M5 straps ended
just on the lower supply rail of each channel's first row, which then got
no via and was fed only from the die's side edges. The relays draw their
current in those rows, and the drop rose linearly to 17.4 mV (2.49%) at
relay 4 in the middle of its channel. Each partition pin on M5 keeps the
straps away from its column during the grid's construction.

Each crossing of a 0.544 um M7 strap and an M6 strap or pin is a 3 by 7
array of 32 nm cuts, which the kit's deck flags because the cuts do not
reach the strap's edges (V6.M7.AUX.2). Stock grids break the same rule and
sign-off does not judge it. At 0.288 um the kit's wide-strap rule gives cuts
flush with the strap, but the strap's resistance doubles on the path of
every partition's current, so the straps stay at 0.544 um.

The following table gives the worst drop at the middle of a partition's
pins for the grids tried, fed at the M8 crossings above. The estimates come
from OpenROAD's analyze_power_grid on the gridded floorplan with sign-off's
resistances, the partitions at 99.8 mW and the top's cells left out. The
other rows are sign-off's ir check, on the first routed top and on a copy of
it with the new grid.

======================================  =======  ================  ================
M7 grid                                 V6 cuts  VDD               VSS
======================================  =======  ================  ================
Pairs every 10.8 um, first routed top   6        24.9 mV (3.56%)   29.2 mV (4.18%)
Triplets on the centre line, 0.2 um     15       15.0 mV           11.8 mV
apart (estimate)
Two more VDD straps (estimate)          15       8.8 mV            11.6 mV
Two more VSS straps, as built           15       7.9 mV (1.13%)    8.8 mV (1.25%)
======================================  =======  ================  ================

12 Sizes
========

The plan estimated about 25,000 cells for the partition and 13,000 for the
top. The synthesized sizes, about 53,000 and 25,700 cells, are now the
planned sizes. The following table gives the counts and their main causes.
No logic was added or cut to move them, except the eviction relays and the
deeper receive buffers of section 5.1, which timing called for, and the
eviction queue's 24 further entries of section 4.5, which the latency of
quads of two Line split cycles under eviction back-pressure called for.

=========  ========  =======  ====================================================
Level      Cells     Flops    Main causes
=========  ========  =======  ====================================================
Partition  52,846    12,542   eviction queue of 64 entries (5,696 flops) against
                              the plan's 20; 64-bit line masks registered at
                              Line split and Merge; the third footprint stage and
                              the spare entry that makes the stall a register
Top        25,663    7,194    eight relays (96 flops each) and eight four-entry
                              receive buffers with landing registers (3,560
                              flops); the APB and core copies of eight
                              descriptors; the L2 address stages; with
                              ``WCB_ENTRIES`` = 8
=========  ========  =======  ====================================================

The top counted 21,543 cells before the relays, 23,563 before the landing
registers, 25,656 before the column's reset registers, and 24,868 with 16
combining-buffer entries. The specification's limits are 50,000 cells for
the partition and 26,000 for the top, so both counts lie within them.
