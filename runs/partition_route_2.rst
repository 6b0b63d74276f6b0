.. ============================================================================
.. partition_route_2.rst
.. Second routed partition: macro straps and hold-buffer trim
.. ============================================================================

===============================
Partition routing, second run
===============================

The first routed partition (``partition_route_1``) failed sign-off on
static IR drop (3.45% VDD, 3.31% VSS against its 1.5% share) and on setup
(-6.2 ps on two configuration inputs). This run changed the grid and added
a trim of hold buffers after hold repair at global routing, and was built
again from the floorplan with 8 threads. Placement and the clock tree came
out as before, since the grid does not move cells.

IR drop
=======

Every worst point of the first run was a register-file macro. A 32x46 tag
macro is 6.08 um wide, so the core grid's M5 straps (a pair every 5.4 um)
crossed it once, and its 11 M4 supply straps reached M5 through 11 V4 cuts
for about 10 mA. The macro grid now lays its own M5 pair every 1.2 um over
each macro, 0.216 um wide, joined to the M4 straps and to the core grid's
M6 straps. On one tag macro that took the V4 connections from 11 to 40 per
rail and the V5 connections from 3 to 8. A drop estimate of the placed
database with the macros' sign-off power and zero power elsewhere fell to
0.17 of the old grid's.

.. code-block:: text

   signoff ir: VDD 4.64 mV (0.66%), VSS passes; both pending rows removed

Setup on the configuration inputs
=================================

Hold repair gives each ``cfg_region_log2`` input a chain of seven or eight
BUFx2 for the 0 ps minimum input delay at FF, and the routed chains keep
46 to 50 ps of FF hold, so they are over-sized by about two buffers. After
hold repair at global routing the flow now takes one buffer off a path
below 30 ps of SS setup where FF hold stays above 5 ps plus one and a half
buffer delays. A first setting of 20 ps removed nothing, because global
routing read these chains' FF hold about 20 ps below the extracted figure
(``region_log2[7]``: 28.1 ps against 49.1 ps), so the run was restarted
from the floorplan at 5 ps. The trim then took one buffer (``hold6124``)
off ``region_log2[7]``, which no longer fails. Detailed routing moved the
miss to ``region_log2[21]``.

.. code-block:: text

   trim: 1 hold buffers taken off setup paths (hold6124)
   6_final_func SS: setup WNS -4.5 ps TNS -4.8 ps, hold WNS 22.6 ps TNS 0.0 ps
   6_final_func FF: setup WNS 155.9 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps

Sign-off
========

``signoff run signoff/sfb_partition.toml`` (run ``sfb_partition``) passed 26
checks. It failed ``ir`` only because the two IR rows of the pending list
no longer had a miss under them, which were then removed, and left setup
open:

.. code-block:: text

   fail setup/func/SS: -0.004202 ns (at least 0), cfg_region_log2[21] to region_log2[21]$_SDFF_PN0_/D; 1 of 22155 endpoints miss

The following table gives the two runs.

================================  ==================  ==================
Figure                            partition_route_1   partition_route_2
================================  ==================  ==================
Setup WNS at SS (sign-off)        -6.2 ps             -4.2 ps
Failing setup endpoints           2                   1
Hold WNS at FF (sign-off)         +0.08 ps            +2.2 ps
Static IR drop, VDD               3.45%               0.66%
Global route overflow             0                   0
Router markers, DRC, LVS          0, 0, pass          0, 0, pass
Utilization, routed               60.5%               60.5%
Power at TT, workload             99.8 mW             99.8 mW
================================  ==================  ==================

The remaining miss goes to the scripted ECO stage on the routed database.
The hold buffers still bring the routed utilization to 60.5% against the
52% of the outline.
