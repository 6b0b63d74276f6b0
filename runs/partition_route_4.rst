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
check reads +3.0 ps at SS and +2.8 ps of hold at FF. The supply patch
added 2,592 M4 pads under the register files' supply vias, as before.
