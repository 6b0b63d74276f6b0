.. ============================================================================
.. partition_revb_eco.rst
.. Revision B count rule built on revision A's registers
.. ============================================================================

=======================================
Partition revision B ECO, second stage
=======================================

Revision B (specification, section 8) changes only the use counts. The
first ECO stage copied the changed registers' fan-in cones from the
resynthesized revision B netlist into the routed partition. Synthesis had
restructured the shared least-count logic, so the copy needed 346 to 374
cells, over the limit of 300 cells added or moved. This run of
``make eco-partition-revb`` (``flow/scripts/partition_revb_eco.tcl``) on
``7_eco.odb`` builds the change from revision A's own nets instead.

Count rule
==========

A hit on a saturated count changes the next count of the set as follows,
and every other case keeps revision A's next count (``next_entries`` at the
D pin of each count register).

==========================================  ===============  ===============
Way                                         Revision A       Revision B
==========================================  ===============  ===============
Hit way at 7                                7                4
Hit way below 7 (a second hit in the set)   count + 1        count + 1
Way that did not hit                        count            count / 2
==========================================  ===============  ===============

The second row is reached when two ways hold the lookup tag. The bank
never writes such a set, but the equivalence check compares next states
from any register and macro values, so the rule is built from each way's
own hit and not from the encoded hit way (``next_way``). Built from
``next_way``, a set with ways 0 and 1 hitting and way 0 at 7 gives
``next_way`` = 1, no halve, and way 0 left at 7 where the RTL gives 4.

Each way's hit and current count are found by simulation: the decision
logic's fan-in is evaluated on 512 patterns from the cells' Liberty
functions, with tags mostly equal to the lookup tag and counts mostly 7.
A net whose values equal the reference, in either polarity, is taken, the
one nearest the registers first. Every way's hit was found with the flush
term included, and every count bit inverted. The equivalence check, not
the simulation, proves the result.

With ``halve`` the OR over the ways of hit and saturated, each way gets:

.. code-block:: text

   keep     = ~(halve & (~hit | saturated))
   shifted1 = halve & ~hit & count[2]
   shifted0 = halve & ~hit & count[1]
   next[2]  = old[2] & ~(halve & ~hit)
   next[1]  = keep & old[1] | shifted1
   next[0]  = keep & old[0] | shifted0

Revision A's next count enters only the last gate before each D pin,
because it is the latest signal of the replacement loop.

Cells
=====

A bank takes 39 gates, 14 of them spares (four INV, four NAND2, four
NOR2, two OAI21). The two AO22 and two XOR2 spares of each bank are left.
The last gate before each D pin is a new LVT cell (AND2x2, AO21x2), placed
by the legalizer beside its register. With an AO22x1 spare there, bank 0's
way 0 read 4 ps of SS setup before routing, because the shift then took
revision A's late next count.

The following table counts the changes against ``7_eco``.

===============================  ======
Figure                           Count
===============================  ======
Cells added                      100
Spares used                      56
Cells moved or removed           0
Cells swapped from RVT to LVT    69
Nets rerouted                    272
===============================  ======

Run
===

The stage ran once, with 4 threads, in 73 minutes. Detailed routing took
63 of them and most of the memory (peak 19.8 GB), since the router passes
over the whole partition after any edit. It ended clean, and the antenna
check found nothing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 495.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 191.
   [INFO DRT-0199]   Number of violations = 177.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The run then stopped after writing the database and the DEF:

.. code-block:: text

   Error: partition_revb_eco.tcl, 584 invalid command name "write__placement"

Line 584 was ``write_verilog``. A new session wrote the netlist of the
same layout without error, so the stage now writes it before routing,
which does not change it. The run's database was removed before it was
read, and was read back from its DEF.

Two faults showed on that database, and each was mended in a separate
session on it. The stage script now does both itself.

* Yosys stopped on the netlist: a new cell and its output net had the same
  name (``revb_bank0_halve``). New cells now take the suffix ``_gate``.
* Bank 0's way 0, bit 1 (``decision_entries[21]``) missed SS setup by
  5.9 ps at sign-off (-7.7 ps in the flow's extraction). Revision A's next
  count reaches that D pin only 20 ps inside the limit, and the new AO21x2
  adds 26 ps. Every RVT cell on a path into a count register below 40 ps
  of setup took its LVT cell of the same footprint (69 cells), which needs
  no move and no new wires. The stage does this before routing.

Result
======

Sign-off ran on the mended database (``signoff run
signoff/sfb_partition_revb.toml --only frozen,equiv,slack,structure``),
with the project's own cell count beside it. The following table compares
it with revision A's final database.

===============================  ============  ============
Figure                           7_eco         8_revb
===============================  ============  ============
SS setup WNS, flow               +6.1 ps       +6.6 ps
FF hold WNS, flow                +2.2 ps       +2.3 ps
SS setup WNS, sign-off           +6.4 ps       +6.5 ps
FF hold WNS, sign-off            +2.2 ps       +2.3 ps
Router markers                   0             0
Cells added or moved (own)       -             100 of 300
===============================  ============  ============

``frozen``, ``slack`` and ``structure`` passed. ``equiv`` failed on bank 3
alone, and banks 0 to 2 were proved:

.. code-block:: text

   fail registers: 12 of 10372 registers' next states differ from the
   synthesised netlist: g_bank[3].u_bank.decision_entries[20], ...

All 12 count registers of bank 3 failing points at a signal that the bank
shares. The search was run again on 4096 patterns with two other seeds,
and both took another net for way 1's hit in bank 3 (``~_20133_`` for
``~_19974_``). Every other bank's signals came out as before. The first
net agrees with the hit on 512 patterns but not in every case. The stage
now simulates 4096 patterns.

Open
====

* The corrected stage (names, LVT swap before routing, 4096 patterns, the
  netlist written before routing) has not run end to end, and bank 3's
  equivalence with the new hit net is not proved. It takes about 75
  minutes with 4 threads, then ``frozen``, ``equiv``, ``slack`` and
  ``structure`` again.
* The cause of the ``write_verilog`` stop after detailed routing is not
  known. It was not seen in a new session on the same layout.
* The GDS (``make eco-partition-revb``), the views and the remaining
  sign-off groups were not run.

Applied again on the third partition ECO
========================================

The sections above are this stage's first runs. The corrected stage later
ran end to end on the rebuilt partition (run ``partition_route_4``) and
passed sign-off whole. After the partition's third timing ECO
(runs/partition_eco_3.rst), which added 16 hold buffers on ``req_valid``
and ``core_rst_n`` and swapped 5 reset buffers to LVT, the stage ran once
more, unchanged, on that run's ``8_supply`` and ``7_eco.spef`` (run
``partition_revb_eco_3``, 8 threads, 58 minutes). It found the same
signals in every bank and made the same change:

.. code-block:: text

   revb: 100 cells added, 56 spares used
   revb: cells swapped to LVT on the count paths: 15 ...
   revb: rerouting 272 nets
   8_revb SS: setup WNS 2.0 ps TNS 0.0 ps, hold WNS 31.4 ps TNS 0.0 ps
   8_revb FF: setup WNS 167.7 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps

The detailed router went from 527 markers after its first pass to 202,
180 and none. Revision B's views, GDS and top database were written again
from it, and its sign-off is run ``sfb_partition_revb_eco3``
(runs/README.rst).
