.. ============================================================================
.. partition_route_4.rst
.. Fourth partition run: the flow of the third run, routed to the end
.. ============================================================================

==========================================================
Partition, fourth run: scan by leaf and delay cells, final
==========================================================

The machine's build folder was lost with the signed-off partition's
database, so the partition was built again from its sources by
``make views-partition THREADS=12`` (commits ``ddd1c8c`` to ``3062998``).
The flow is the one of the third run (runs/partition_route_3.rst): scan
chains restitched by clock leaf after the tree, hold repair with the kit's
two smallest delay cells, and the clock pin inside the north edge. This run
is the first to route it to the end; the signed-off database before it came
from the second run's flow.

Stages
======

Figures are the flow's own, setup at SS and hold at FF, in ps:

.. code-block:: text

   cts:    after the tree  setup WNS -241.0  hold WNS -66.2
           after repair    setup WNS -34.4 (TNS -70.9)  hold +5.4  (741 hold buffers)
   scan:   4 chains restitched by clock leaf, links between leaves 6,532 -> 815
   groute: after repair    setup WNS -35.4 (TNS -36.6)  hold +10.1  (47 hold buffers)
           design area 9,916 um2, 58% of the core
   droute: 0 markers after 1 h 13 min at 12 threads, 21.9 GB peak
   final:  extracted       setup WNS +3.0  hold +2.8  (9 slew misses in the flow's count)

The global-routing figures equal the third run's (8 threads) to the
tenth of a picosecond. The setup miss at global routing, ``req_valid``
into the request buffer's head clock gate, closed in detailed routing.

The ECO stage
=============

With nothing to trim or move, the ECO stage still routed the whole
partition again, and its detailed routing stopped on DRT-1231 at an
untouched cell's output (``_43297_/Y``). Routing the named net's wires
again in the same session reached 39,086 markers at 40% of its first pass
and stopped on two more pins. With no edit the stage now keeps the routed
database: it is copied whole as ``7_eco``, since an extraction in that
session, after the trim and legalization without routing, wrote 2,224 nets
without their connections (a SPEF that the timer refused). Its closing
check read +3.0 ps at SS and +2.8 ps of hold at FF. The supply patch
added 2,592 M4 pads under the register files' supply vias, as before.

Sign-off
========

``signoff run signoff/sfb_partition.toml`` on this database failed only
electrical: 9 pins over the 320 ps slew limit at SS, up to 336 ps, all on
the net of ``u_evict_queue.read_slot[39]``'s register, whose extracted load
the flow's estimate had kept under the limit. The ECO stage now swaps the
driver of each such pin to the LVT cell of the same footprint, which needs
no new wire; here one register took it, and the flow then counted no slew
miss. Legalization is run only when a cell moved, since in a trial it
mirrored 13,185 of this database's cells in place.

On the swapped database the run passed every check but ``record``, whose
figures had changed (cell area 7,901.7 um2 against the recorded 8,364, wire
length 352,100 um against 320,700). With ``--record`` it ended in SIGNOFF
PASS (28 passed; frozen, antenna, rebuilt, levels and faults not
applicable):

.. code-block:: text

   slack  setup/func/SS  +4.4 ps  req_valid -> u_request_buffer.u_head_gate.u_gate/ENA
          hold           +2.8 ps
   ir     VDD 0.67 %, VSS 0.61 %  (at most 1.5)
   power  99.67 mW at TT on the workload
   mutants 30 of 30, control 20 of 20; coverage 99.2 % lines, 98.6 % branches
   cells  7,901.7 um2 of standard cells, 48,223 synthesized

The top was placed, routed and given its tree on this partition's views as
they stood before the LVT swap (the swap changes one register inside the
partition and leaves the abstract as it was); its sign-off reads the final
views.

Revision B on this database
===========================

``make eco-partition-revb views-partition-revb THREADS=4`` applied
revision B's ECO to this database: 100 cells added, 56 spares used, 15
cells swapped to LVT on the count paths, 272 nets routed again, +2.6 ps of
setup at SS and +2.8 ps of hold at FF in its own extracted timing (91
minutes). A first attempt was stopped by the kernel when the machine ran
out of memory in detailed routing beside the top's router and a sign-off
run. ``signoff run signoff/sfb_partition_revb.toml --record`` then ended in
SIGNOFF PASS (29 passed): frozen placement, clock tree, ports, pins, pin
order and outline with no change; equivalence of all 10,372 registers;
setup +6.7 ps at SS (bank 3's high tag macro to ``decision_entries[36]``),
hold +2.8 ps at FF, IR drop 0.67%. Its first run had failed since the
patched RTL (``make revb-rtl``) had not been built.
