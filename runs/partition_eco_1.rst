.. ============================================================================
.. partition_eco_1.rst
.. Timing ECO on the routed partition
.. ============================================================================

===============================
Partition timing ECO, first run
===============================

The routed partition (``6_final.odb``) missed setup at SS by 6.2 ps on two
endpoints of the configuration bus. This run took four hold buffers out of
those two paths by ``flow/scripts/partition_eco.tcl`` (``make
eco-partition``) and rerouted the two joined nets. The detailed router
reroutes the whole block, and it was stopped in its second pass at the end
of the session, so ``7_eco.odb`` and the figures after the change were not
produced. No constraint was changed.

Diagnosis
=========

Both misses are inputs from the top's configuration bus, whose budget is
600 ps. Hold repair gave each of them seven BUFx2 ahead of the AND gate of
the register's reset, and one behind it, for the 0 ps minimum input delay
at FF. Each buffer costs about 31 ps at SS and gives about 13 ps of hold at
FF, where both paths kept about 48 ps.

.. code-block:: text

   7_eco_before SS: setup WNS -6.2 ps TNS -8.6 ps, hold WNS 24.0 ps TNS 0.0 ps
   7_eco_before FF: setup WNS 159.2 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

The following table gives the two paths before the ECO (ps).

=========================  ==========================  =========  =======
Start                      End                         SS setup   FF hold
=========================  ==========================  =========  =======
``cfg_region_log2[7]``     ``region_log2[7]`` (D)      -6.2       49.1
``cfg_region_log2[31]``    ``region_log2[31]`` (D)     -2.4       47.2
=========================  ==========================  =========  =======

The worst FF hold of the partition (0.1 ps) is a scan path elsewhere, so
a general repair pass was not run, and only these two chains were changed.

Fix
===

The two buffers between the port buffer and the AND gate of each chain
were removed by name (``hold11876``, ``hold6125``, ``hold11908``,
``hold6131``). The script checks that each named cell is a buffer on its
path before it removes any, since ``remove_buffers`` with an empty list
strips every buffer of the design. No cell moved, so no legalization was
needed. The wires of the two joined nets were destroyed, and global
routing (incremental) and detailed routing ran again before fill.

.. code-block:: text

   [INFO RSZ-0026] Removed 4 buffers.
   eco: removed 4 buffers (hold11876 hold6125 hold11908 hold6131), rerouting net5028 net5033

The detailed router went through every net again although only two had no
wire. Its first pass left 262 markers, and the second pass still had 259
at 70% when the run was stopped.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 262.
   Metal Spacing       62    196      1
   eolKeepOut           0      3      0

Figures
=======

The following table gives the two paths before the ECO, as measured on the
sign-off parasitics, and after it as estimated from the removed buffers'
own delays (ps). The estimate leaves out the changed wires and slews.

=========================  =========  =========  =======  =======
End                        Setup SS   Setup SS   Hold FF  Hold FF
                           before     estimate   before   estimate
=========================  =========  =========  =======  =======
``region_log2[7]`` (D)     -6.2       +56        49.1     24
``region_log2[31]`` (D)    -2.4       +61        47.2     22
=========================  =========  =========  =======  =======

Open points
===========

The detailed router ran on 4 threads and had not finished its second pass
when this record was written, 40 minutes into the stage, so ``7_eco.odb``,
its extraction, the GDS, the views and the sign-off run of the ECO
database (``--only timing,routing,antenna,drc,lvs,equiv,structure``) have no
figures here yet. The buffer check in the script has not yet been seen to
fail on a wrong name. The next step is to run the stage to the end, with 8
threads, and the sign-off run on ``7_eco.odb``.
