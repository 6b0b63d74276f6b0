.. ============================================================================
.. sfb_top_route_m7.rst
.. Top routing: M7 over the partitions and pin access
.. ============================================================================

===================================================
Top routing: M7 over the partitions and pin access
===================================================

The top had never routed. Global routing overflowed by about 200,000, almost
all on M3, and detailed routing stopped at once on two partition pins. Both
faults came from the partition's abstract, not from the top's congestion.

M7 closed over the partitions
=============================

With the eviction buses given lanes and repeaters of their own (see below),
global routing still overflowed, and M7 carried under 5% of the demand::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1040528        490616           47.15%             0 /  3 / 148049
  M7              697964         31804            4.56%             0 /  2 / 957
  Total          4756824       1240434           26.08%            17 /  7 / 166328

The congestion report showed vertical capacity 0 in gcells over every
partition. M7's resource of 697,964 is 15% of the 4,739,150 of an open die,
which is the area outside the partitions. The abstract obstructs M1 to M6
over the whole outline, and the global router blocks the layer above an
obstruction too. The following table gives M7's resource at the start of
global routing for each form of the abstract that was tried on the
floorplanned top.

=============================================  ===============
Abstract                                       M7 resource
=============================================  ===============
M1 to M6 obstructed (as written)               815,550
M6 obstruction over the west half only         2,752,566
No M6 obstruction                              4,739,150
No M6 obstruction, M6 obstructed in the top    4,739,150
=============================================  ===============

The partition's view session now writes two abstracts. The hand-off LEF keeps
every obstruction. A routing copy for the top's own flow leaves out M6, and
the top's grid stage obstructs M6 over each partition in its database, after
the grid's M7-to-M6 vias are in, so that M6 stays closed and M7 opens.

Pin access
==========

The detailed router stopped in pin access::

  [ERROR DRT-0073] No access point for u_partition_0/cfg_region_log2[0] (sfb_partition).
  [ERROR DRT-0073] No access point for u_partition_1/cfg_region_log2[0] (sfb_partition).

It was not the M5 strap that had been blamed. With the strap gone, with any
cell near the pin moved away, and with the column moved by one M5 track
either way, the error stayed. Without that pin in the abstract, the next pin
(``cfg_valid``) failed instead. The abstract's obstructions reach 0.12 um
beyond the north edge, to 93.54 um, because the partition's clock pin is
placed centred on the edge with a length of 0.24 um, and the abstract writer
bloats each obstruction to the bounding box of every shape. The north-edge
pins therefore lay inside the obstruction. Clipped to the outline, pin access
completed (1,338 pins). The routing copy and the hand-off LEF both carry the
clipped obstructions. The clock pin itself still stands half outside the
partition, which the partition's next floorplan should move inside.

The top's core-grid M5 straps are also kept off every north-edge partition
pin by an M5 obstruction while the grid is built, as a first guess at the
fault, and that stays.

Eviction bus lanes
==================

The first placement spread the bus repeaters along the timing-driven
placer's straight lines and the resizer's stages, so buses ran south and back
north (partition 7's ``evict_ready`` crossed the column twice, -1,464 ps
before repair). Each bit of each bus now has a lane, one of 637 columns
spread over 970 free M7 slots every other track, clear of the M7 straps and
of the other pins' columns. The bit's first repeater stands at its pin in
the partition's own channel, and one more in every channel on the lane. The
placer's buffers on those nets are removed before the repeaters go in.

Figures
=======

The following table gives the top on the routed partition's views before and
after, at global routing.

=================================  ============  ==============
Figure                             Before        After
=================================  ============  ==============
Global route overflow              166,328       0
M7 usage                           4.56%         12.53%
M3 usage                           47.15%        12.96%
Pin access                         DRT-0073      complete
=================================  ============  ==============

The setup figures of these trial runs are not comparable with the final one,
because the receiver's RTL changed before it.
