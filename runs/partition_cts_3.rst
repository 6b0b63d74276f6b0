.. ============================================================================
.. partition_cts_3.rst
.. Partition clock tree trial with scan chains by leaf
.. ============================================================================

=================================================
Partition clock tree, scan chains by clock leaf
=================================================

The second routed partition carried 8,183 hold buffers after its ECO. The
classes below come from ``flow/scripts/hold_buffer_classes.tcl``, which
follows each buffer named ``hold*`` to the pins its chain ends on.

Cause
=====

The scan chains are stitched by placement before the tree exists. Of the
10,289 links between two scan flops in the routed database, 3,857 join two
flops on one leaf net and none of them carries a hold buffer. The other
6,432 join flops on different leaves, and 3,343 of them carry 5,297
buffers. The 672 leaf nets hold 3 to 20 flops each.

Fix
===

``flow/scripts/scan_restitch.tcl`` runs in the tree stage, after the
macros join the register tree. Each chain keeps its flops and ports. Its
flops are grouped by leaf, and the groups follow each other in the order in
which the chain first reached them. A synchronizer's first stage stays just
ahead of its second. Hold repair may also use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which the platform's ``*xp*`` pattern bars.

.. code-block:: text

   scan: 4 chains restitched by clock leaf, links between leaves 6471 before and 814 after, 0 unloaded buffers removed
   [INFO RSZ-0032] Inserted 65 hold buffers.

Result
======

The trial ran the tree and repair stages on a copy of the second run's
placed database (``3_place.odb``). The following table compares its
``4_cts.odb`` with the second run's.

==========================  ===============  ===============
Figure at 4_cts             partition_cts_2  this trial
==========================  ===============  ===============
Hold cells                  7,921            1,519
Hold cell area              577.4 um2        155.0 um2
Of them on scan paths       5,060            171
On register-file inputs     231              0
On ports                    358              357
Other                       2,272            991
SS setup WNS                +10.4 ps         -1.5 ps
FF hold WNS                 +6.9 ps          +9.0 ps
Clock arrival at SS         315.9 to 390.9   315.9 to 390.9
==========================  ===============  ===============

The resizer reports each delay-cell chain as one buffer, so its count (65)
is lower than the cells it placed. The 422 um2 saved are about 2.5 points of
utilization. The tree itself is unchanged, so the arrival spread stays. The
setup figure is the setup repair's result before global routing, which
repairs again. Routing of this trial was not run; the full run with both
changes is ``partition_route_3``.
