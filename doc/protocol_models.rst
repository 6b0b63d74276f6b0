.. ============================================================================
.. protocol_models.rst
.. Murphi models of the eviction and flush protocol
.. ============================================================================

================================================
Grosgrain-SFB eviction and flush protocol models
================================================

1 Models
========

Two Murphi models check the protocol by which lines leave the merge banks and
reach the L2. The message model follows a line from a bank through the
eviction queue, the relay and its long hop, the receive buffer, the arbiter,
the write-combining buffer and the L2 address stages, with the credits that
guard the receive buffer, the flush handshake and the flush after an APB
reset.
The bank pipeline model follows one merge bank cycle by cycle through the tag
read, Decide, the tag write and line read, and the line write and eviction,
with its tag and line tables and its two bypasses.

Both are checked with rumur by ``make model`` (``make -C model/murphi``),
outside CI. The verifiers are compiled with ``-O2 -mcx16`` and run with
``THREADS`` threads (default four). Build outputs go to ``MODEL_BUILD``
(default ``build/model``). Each run is stopped and fails after five minutes
(``TIME_LIMIT``). Fields of empty slots are undefined, so that equal states
compare equal.

The following table gives every run as measured with rumur 2025.02.02 on the
project's 15-core machine with two threads, while other jobs loaded it. A run
passes when the verifier reports no error, and a counterexample run passes
when the verifier reports exactly the named violation.

=================================  ==============  ===========  ========  ===================================
Run                                Model           States       Time      Result
=================================  ==============  ===========  ========  ===================================
``messages``                       message         7,427,910    316 s     no error, liveness proved
``messages_apb_reset``             message         171,136      6 s       no error, liveness proved
``bank_pipeline``                  bank pipeline   4,376,424    248 s     no error
``bank_pipeline_revb``             bank pipeline   218,700      7 s       no error
``messages_chosen_entry_matches``  message         stops early  < 1 s     counterexample C1
``messages_drain_skips_inbox``     message         stops early  < 1 s     counterexample C2
``messages_early_descriptor_ack``  message         stops early  < 1 s     counterexample C3
``bank_pipeline_one_bypass``       bank pipeline   118          < 1 s     counterexample C4
``messages_flush_wait_skipped``    message         stops early  < 1 s     counterexample C5
``messages_extra_credit``          message         stops early  < 1 s     counterexample C6
=================================  ==============  ===========  ========  ===================================

The last two runs set ``FLUSH_WAIT_SKIPPED`` and ``EXTRA_CREDIT`` in a copy of
the model. They are not in the Makefile's lists, so ``make model`` does not
run them.

The whole of ``make model`` took about 9 min 10 s, compilation included. With
two threads the bank pipeline run comes within 52 s of the five-minute limit.

2 Message model
===============

2.1 Content
-----------

Each partition has one bank, an eviction queue, a relay and a receive buffer
at the top. An update is accepted only while the partition's queue has a free
entry, which stands for the reservation made at acceptance. A hit ORs the partition's bit
into the line. A miss takes the lowest invalid way, or else any valid way, and
evicts the old line.

The relay takes a line from the queue only while it holds a credit, and puts
it on the long hop, which holds one line. The receive buffer takes the line
from the hop without any check, so a line that finds it full is an error. The
arbiter serves the receive buffers round robin and holds its choice while the
combining buffer can neither merge nor allocate. Each line that it takes
sends a credit-return message, which the relay adds to its count at a later
step. The hop and the credit return take any number of steps, where the
hardware takes one cycle each. The
write-out of the oldest open entry may happen in any state, because the
64-cycle timer can expire in any cycle. A chosen entry stops matching, its
data moves into the address stage, and the entry stays occupied until its L2
write is accepted or dropped. The address stage drops the line when the map is
disabled. The L2 port holds the line until the L2 accepts it, which may take
any number of steps.

The core's flush runs in four states: it raises ``flush_req``, waits for every
``flush_done``, waits until it has seen every relay idle and the receive
buffers, the combining buffer, the address stage and the L2 port are empty,
reports completion and lowers ``flush_req`` in that step, and returns to idle
once every ``flush_done`` has fallen. A flush written in the meantime waits
until then. The flush control's view of a relay's ``idle`` is a flag that may be
set in any step in which the relay holds all its credits and its hop is
empty. It stands for the ``idle`` register and the flush control's register
behind it, so it can be any number of steps old. The flag is cleared when
every ``flush_done`` has been seen and set again only after that, which is the
flush wait. Each partition walks
its ways while ``flush_req`` is high, raises ``flush_done`` when the walk is
done and its queue is empty, and lowers it when ``flush_req`` falls.

The APB side writes ``CONTROL.flush`` when no flush is busy and writes
``MAP_CTRL`` to enable a disabled map. An APB reset disables the map, resets
the flush status and both handshakes, and marks every line in the block as
cached under the old descriptor.

2.2 Sizes
---------

The following table gives the sizes of the two runs that pass.

=====================  ============  ====================  ======================
Item                   Block         ``messages``          ``messages_apb_reset``
=====================  ============  ====================  ======================
Partitions             8             2                     2
Lines per bank         128           1                     2
Line addresses         2^25          2                     1
Eviction queue         64            1                     2
Relay credits          4             1                     1
Long hop               1 line        1 line                1 line
Receive buffer         4             1                     1
Combining buffer       8             2                     2
Data                   64 bits       one bit a partition   one bit a partition
APB resets             any           none                  at most one
=====================  ============  ====================  ======================

A bank of one line and two addresses makes every miss on a valid line an
eviction, so evictions of one line from both partitions meet at the buffer.
The reset run uses two lines and one address, because a run with two
addresses, two lines and one APB reset took 10.9 million states and 264 s.
Line addresses are a scalarset, so states that differ only by a renaming of
the addresses are counted once. Without it the ``messages`` run took 10.7
million states and did not finish in five minutes with two threads, and with
a receive buffer of two entries it had not finished after 2.7 million states.

2.3 Properties
--------------

The following table gives the properties checked.

======================================================  ==============================================
Property                                                Kind
======================================================  ==============================================
Every accepted bit is in a bank, a queue, a long        invariant (no bit lost, none invented)
hop, a receive buffer, an open entry, an address
stage, the L2 port, the L2, or was dropped for a
disabled map
One valid way per line in a bank                        invariant (ownership)
One open entry per line in the combining buffer         invariant (ownership); a writing entry of the
                                                        same line is allowed
Every writing entry has its write in the address        invariant
stage or the L2 port
No update is accepted while ``flush_req`` is high       invariant
The relay's credits, the line on its hop, the lines     invariant (credits conserved)
in its receive buffer and the credit returns in
flight add up to the buffer's depth
At the end of drain of a requested flush, where the     invariant (order)
core acknowledges it, every bit accepted before the
request is in the L2 or dropped
At completion of a requested flush, every bit           assertion (order)
accepted before the request is in the L2 or dropped
In drain, a relay seen idle is idle                     invariant
No line cached before an APB reset gets an address      assertion
under the descriptor programmed after it
No eviction into a full queue, no line arriving at a    assertions (unexpected message)
full receive buffer, no credit returned to a relay
that holds all its credits, no line offered to a full
combining buffer, no write-out of a free entry,
``flush_done`` low when a flush starts
A quiet state (core idle, nothing in flight) can be     liveness (no deadlock or livelock)
reached from every state
======================================================  ==============================================

2.4 What it leaves out
----------------------

The bank pipeline is atomic here, and its timing is covered by the bank
pipeline model. The partition's credit count is reduced to a free-entry check,
and the replacement choice among valid ways is left free. The relay holds one
credit and the receive buffer one entry, so the model checks that credits
guard the buffer but not that four credits cover the four-cycle round trip.
That throughput is measured by the top bench (one line per cycle from one
bus). Core reset, the drop counter,
a map disabled by software and more than one map are not modelled. The flush
request, ``flush_req``, ``flush_done`` and the descriptor handshake take one
step each, so register delays appear only as interleavings. The reset run has
one line address, so it does not cover capacity evictions together with an
APB reset, and it allows one APB reset per run. At an APB reset the
model differs from the design in two places. A flush that is requesting or
draining at the reset serves it, where the design follows it with a flush of
its own. The L2 stages are one address stage and the port, so only the line
on the port keeps its old address, where the design also writes up to two
lines behind it at theirs.

3 Bank pipeline model
=====================

3.1 Content
-----------

One bank has two sets of two ways. Addresses 0 to 2 share set 0, so a third
line evicts, and address 3 is alone in set 1. Each cycle brings a bubble, an
update (address and a one-bit mask, bit 0 or bit 1) or a flush operation on one
set and way. Flush operations may be mixed with updates in any order.

The registers and edges follow the bank table of the specification. At D - 1
the tag macro captures the read address, and the flags that say whether the
update one ahead or two ahead has the same set are registered. In Decide the
set's entries come from the decision register (one ahead), else from its copy
one cycle older (two ahead), else from the macro read. At D + 1 the decision
register writes the tag macro and the line macro is read, or the line is taken
from the update ahead when that update writes the same slot in the same edge.
At D + 2 a hit writes its bits under the write mask, a miss writes the full
line, and a miss on a valid way (or a flush of a valid way) evicts the data
read at D + 1. The tag read is not issued when the decision register writes
the same set in the same edge, because the older bypass entry replaces it.

The tag macros start cleared. The line macro starts with every bit set, so
that any use of data that was never written would show.

The run ``bank_pipeline_revb`` sets ``COUNT_HALVING``, so that Decide follows
the count rule of revision B in the pipeline and in the reference alike. A hit
on a count of ``COUNT_MAX`` halves the counts of every way of the set, and the
hit way takes ``COUNT_MAX / 2 + 1``. With the model's maximum of 2 the hit way
keeps its count, and the other ways fall from 2 to 1 and from 1 to 0, so that
valid ways with a count of 0 reach the least-count choice and the bypasses.

3.2 Properties
--------------

When an operation passes D + 2, an atomic reference bank applies the same
operation. The eviction (whether, which line, and its data), both tag macro
sets, and every line that the reference holds as valid must then equal the
reference. The model also asserts that no macro is read and written at one
address in one edge, and that no set holds one line in two ways. Equal lines
and evictions at every step mean that no bit is lost or invented.

3.3 What it leaves out
----------------------

Two ways instead of four, use counts that saturate at 2 instead of 7, and two
sets instead of 32. Steer, the credit count and the eviction queue are not
modelled, since the bank never stalls after Decide. The revision B run does
not finish within five minutes with both mask bits (over 9.7 million states),
so it offers mask bit 0 alone (``MASKS=1``). The OR of two bits into one line
is covered by the revision A run, and revision B does not change it. The
tag write covers the whole set, which equals the masked write of revision A,
because the other ways' counts are written back unchanged. The clear walk
after reset is not modelled.

4 Findings and decisions
========================

The models pass with the following rules, of which the first six are not
stated, or not stated exactly, in the design specification.

1. A flush is complete only when every relay is idle and the receive buffers
   are empty as well as the combining buffer and the L2 stages. A partition
   raises ``flush_done`` when its queue is empty, while its last line may
   still sit in its relay, on the long hop or in the receive buffer
   (counterexample C2).
2. The core starts a flush only after every ``flush_done`` of the last one
   has fallen, so that each flush is a full four-phase handshake and the next
   rise of ``flush_req`` is never taken for the old one. Completion itself is
   reported as drain ends, and a flush written before the partitions have
   released waits until they have.
3. A chosen combining-buffer entry holds no data and stays occupied until its
   L2 write is accepted or dropped. A line of the same address takes a new
   entry meanwhile, and a buffer full of writing entries stalls the arbiter
   until the L2 accepts.
4. The tag read of an update is not issued when the update two ahead writes
   the same set in the same edge. The registered two-ahead comparison gates
   the read enable. This is how the macro is kept from being read and written
   at one set in one edge.
5. Every APB reset owes a flush of its own, which the core starts once it
   sees the APB side out of reset and after any flush that was running,
   because a running flush can end while the APB reset is still low and the
   partitions then accept quads whose lines stay cached. The flush that was
   running gives no completion to the APB side, whose handshake was reset. A
   ``CONTROL.flush`` written during the reset's flush is held and runs after
   it.
6. The L2 port takes a map's descriptor in its first address stage. Lines
   past that stage when the core sees an APB reset (the one offered on the L2
   port and up to two behind it) are written at the addresses computed under
   the old descriptor, because ``l2_valid`` cannot be withdrawn. Every other
   line cached before the reset is dropped.
7. Updates accepted between an APB reset and the start of its flush are
   dropped at the L2 stage, because the map is already disabled. This agrees
   with the specification.
8. The line macro needs no clear. A miss writes the full line, and no path
   reads a slot that was never written.
9. The flush control may trust a relay's ``idle`` only when it was computed
   after that partition's last line entered the relay. An ``idle`` seen before
   every ``flush_done`` is high can predate that line (counterexample C5), so
   the flush control checks ``idle`` from one cycle after it has seen every
   ``flush_done``.
10. A relay holds exactly as many credits as its receive buffer has entries.
    With one credit more, a line arrives at a full buffer (counterexample C6).
    The receive buffer therefore never needs a ready of its own, which is what
    removes the combinational return path across the column.

5 Counterexamples and bench cases
=================================

Each counterexample run removes one rule of the design and must fail with the
named violation. The following table gives each trace and the bench case that
covers the same case in the RTL.

====  ======================================  ==================================================  ==================================================
Case  Rule removed and violation              Trace                                               Bench case
====  ======================================  ==================================================  ==================================================
C1    An entry keeps matching after it is     Partition 1 evicts line 0 (bit 1), which takes      Top bench: one line evicted by two partitions, the
      chosen for write-out. No lost bit       entry 0. Entry 0 is chosen and its data enters      second arriving in the cycle of write-out and again
      fails (9 steps).                        the address stage. Partition 0 evicts line 0        while ``l2_ready`` is low; final L2 image compared
                                              (bit 0), which merges into entry 0 and is lost.     with the model's.
C2    Drain ignores the relays and the        Partition 0 holds line 1. During the walk its       Top bench: flush while the last partition's final
      receive buffers. Drain ends with bit    relay takes the line, ``flush_done`` rises, the     line is still in its relay or receive buffer, with
      0 missing from the L2 (9 steps).        combining buffer is empty, and drain ends with      ``l2_ready`` low; ``STATUS.flush_done`` must follow
                                              the line on the long hop.                           that line's L2 write.
C3    The descriptor handshake is             Partition 0 holds line 0. An APB reset starts a     Top bench: APB reset in mid-traffic, then
      acknowledged during the reset's         flush. The line is in the address stage when        ``MAP_CTRL`` written with enable while the reset's
      flush. A line cached before the reset   ``MAP_CTRL`` enables the map, and the line gets     flush runs; ``apb_pready`` held until the flush
      gets an address under the new           an address under the new descriptor.                ends, and no write of an old line at the new base.
      descriptor.
C4    The older bypass entry. The tag         Updates to line 1 (set 0), line 3 (set 1) and       Partition bench: three updates in one bank in
      macro is read and written at set 0 in   line 0 (set 0) in consecutive cycles. The read of   consecutive cycles to sets s, t and s, with t both
      one edge (3 steps). If the read         line 0 meets the tag write of line 1. Taken as      different from s and equal to it, each as hit and
      returns the old set instead, line 0     old data, line 0 takes way 0 and overwrites         as miss; the macro model returns X on a read and
      takes line 1's way, and line 1 is       line 1 without evicting it.                         write of one set in one edge.
      lost (tag macro differs from the
      reference).
C5    The flush wait. The flush control       Partition 0 holds line 1. A flush starts, the       Top bench ``full_column``: flush with every relay
      keeps an ``idle`` seen before every     control sees relay 0 idle, then the relay takes     and receive buffer full; ``STATUS.flush_done``
      ``flush_done``. Drain ends with bit     the line from the walk. Both ``flush_done`` rise,   must follow the last line's L2 write.
      0 missing from the L2 (11 steps).       and drain ends with the line on the long hop.
C6    Credits. The relay starts with one      Partition 0 evicts two lines. The relay takes       Top bench ``credit_race`` and ``l2_hold``: one bus
      credit more than the receive buffer     both on its two credits, and the second arrives     at full rate, and ``l2_ready`` low for longer than
      has entries. A line arrives at a        at the one-entry buffer while the first is still    the round trip; no line lost or repeated.
      full receive buffer (6 steps).          there.
====  ======================================  ==================================================  ==================================================

The second result of C4 was obtained once by also removing the collision
assertion. The Makefile runs only the first.
