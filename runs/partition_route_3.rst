.. ============================================================================
.. partition_route_3.rst
.. Third partition run, scan by leaf and delay cells
.. ============================================================================

===================================================
Partition, third run: scan by leaf and delay cells
===================================================

This run built the partition again from its floorplan with the three
changes that the clock-tree trial (``partition_cts_3``) judged: scan chains
restitched by clock leaf after the tree, hold repair with the kit's two
smallest delay cells, and the clock pin inside the north edge. It was built
in a folder of its own beside the signed-off partition, and stopped in
detailed routing, so it did not replace the signed-off database.

First attempt
=============

The first attempt allowed all four delay cells. Hold repair put single
HB4xp67 cells on input ports with a 600 ps budget, which took 105 ps of SS
setup that the trim could not give back in part:

.. code-block:: text

   flush_req (in)  input5048/Y  _74454_/Y  hold7392/Y (HB4xp67)  104.8 ps  ...  -39.9 ps slack

It was stopped after the tree, and the setting was cut to HB1xp67 and
HB2xp67, which restarted the run from the floorplan.

Second attempt
==============

The following table compares it with the signed-off second run at global
routing, where both were judged.

============================  ================  ================
Figure at 5_1_grt             partition_route_2  this run
============================  ================  ================
Hold cells                    about 7,900       1,762
Of them on scan paths         about 5,100       252
Design area, cells and macros 10,379 um2        9,916 um2
Utilization of the core       60.5%             57.8%
SS setup WNS after repair     +10.1 ps          -35.4 ps
FF hold WNS after repair      +9.2 ps           +10.1 ps
============================  ================  ================

The setup miss is one path, ``req_valid`` into the request buffer's head
clock gate. Its AOI22 driver stood 68 um from the gate, which is clocked
about 230 ps before the registers it gates, and the router's repair did not
move it. The ECO stage now moves such a driver beside its gate; on this
database, with placement parasitics, that gave +1.9 ps overall.

Stop
====

Detailed routing ran beside the top's runs and a revision B ECO. A second
build of the partition in the main build folder and the revision B ECO's
detailed routing then ran at the same time and took the machine's memory,
and the kernel stopped this run's router in its second pass (4,026 markers
after the first):

.. code-block:: text

   Out of memory: Killed process 7324 (openroad.bin) total-vm:20622088kB

It was not routed again, so the signed-off second run stays the
partition's final database. Its utilization stays at 60.08% (own
check) against 52 +- 1%, and this run's 57.8% at global routing is the best
figure of the three changes. The outline was sized at 52.08% with the cells
of the scan netlist, before taps, repair buffers, the clock tree and hold
cells, which add about 6 points even with the hold cells cut by 78%.
