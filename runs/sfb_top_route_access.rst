.. ============================================================================
.. sfb_top_route_access.rst
.. Top routing on the placement abstract, congestion and pin access
.. ============================================================================

================================================
Top routing: channel congestion and pin access
================================================

Two routing runs of the top were made on the partition's placement abstract
and views, from the balanced clock tree (run record on the clock trunk).
Neither reached a routed database.

The global router left heavy overflow, almost all of it on M3 in the
channels, and worst at their east ends and in the east margin, where each
partition's eviction pins and their repeaters stand::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1052403        488168           46.39%             0 /  4 / 171939
  M5              862404        173816           20.15%             0 /  3 / 18310
  M7              710008         47863            6.74%             0 /  2 / 633
  Total          4824347       1157050           23.98%            17 /  9 / 197678

M7, the only layer over the partitions, is 7% used, so the buses run
sideways in the channels and north in the margins rather than over the
partitions. Halving the repeaters (a stage of 200 um in place of 100 um,
which the resizer names as the shortest stage that a repeater speeds up)
and narrowing the router's layer adjustments took the overflow from 205,820
to 197,678 only. repair_design on the global routes ran for over 15 minutes
without finishing its first pass, so that step is now off by a setting.

The detailed router then stopped before its first iteration::

  [ERROR DRT-0073] No access point for u_partition_0/cfg_region_log2[0] (sfb_partition).
  [ERROR DRT-0073] No access point for u_partition_1/cfg_region_log2[0] (sfb_partition).

The pin is a 24 x 84 nm M5 shape on the partition's north edge at
x = 27.84 um on the die, which is also where one of the core grid's M5
straps (pitch 5.4 um) comes down the channel to the partition's halo. The
abstract's M4, M5 and M6 obstructions cover the whole outline and stand
0.12 um above it, so the pin can only be reached along its own M5 track,
which the strap's end occupies. Widening the halo from 0.54 to 1.08 um did
not clear it. The next step is to cut the M5 straps back over the
partitions' north-edge pins, or to offset the strap grid so that no strap
meets a pin.

The following table gives the two runs.

==========================  ==============  ==============
Figure                      Halo 0.54 um    Halo 1.08 um
==========================  ==============  ==============
Repeater stage              100 um          200 um
Global route overflow       205,820         197,678
Setup WNS at global route   -867.5 ps       -1034.0 ps
Detailed route              DRT-0073        DRT-0073
==========================  ==============  ==============

The finishing stage (fill of both flavors, DEF, netlist, GDS through
KLayout with the partition's GDS merged) was run once on an unrouted copy
of the clock-tree database, to check it. It placed 110,680 fill cells and
wrote the GDS with the partitions as allowed empty cells, since the
placement abstract has no GDS.
