.. ============================================================================
.. partition_eco_2.rst
.. Timing ECO on the second routed partition
.. ============================================================================

==================================
Partition timing ECO, second run
==================================

The second routed partition (``partition_route_2``) missed setup at SS by
4.2 ps on ``region_log2[21]``, a configuration input whose hold-buffer chain
kept 50 ps of FF hold. This run of ``make eco-partition``
(``flow/scripts/partition_eco.tcl``) on ``6_final.odb`` wrote ``7_eco.odb``,
which is now the partition's final database.

Edit
====

The ECO runs the same trim as global routing, on the extracted database:
it collects every path below 5 ps of SS setup, takes the hold buffer nearest
the start of each where FF hold stays above 10 ps plus one and a half buffer
delays, and repeats until nothing qualifies. The extracted parasitics are
kept while it runs. The five paths that qualified were the four
configuration inputs below 5 ps and one more.

.. code-block:: text

   trim: 5 hold buffers taken off setup paths (hold6118 hold6130 hold6133 hold6142 hold7816)
   eco: removed 5 buffers, rerouting 5 nets

A first attempt kept global routing incremental, as the first ECO had, and
stopped in the buffer removal:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Global routing now runs again in full after the edit. The detailed router
started from the routed database and took 33 minutes with 8 threads, from
281 markers after its first pass to none.

Result
======

The following table gives the partition before and after the ECO, from
the flow's own extraction and from sign-off (run ``sfb_partition``).

===============================  ============  ============
Figure                           6_final       7_eco
===============================  ============  ============
SS setup WNS, flow               -4.5 ps       +6.1 ps
FF hold WNS, flow                +2.2 ps       +2.2 ps
SS setup WNS, sign-off           -4.2 ps       +6.4 ps
FF hold WNS, sign-off            +2.2 ps       +2.2 ps
Router markers                   0             0
Sign-off checks passed           26            28
===============================  ============  ============

The script ends with a check that no setup or hold miss is left after
extraction. It passed here and has not yet been seen to fail on a bad input.
