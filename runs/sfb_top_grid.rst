.. ============================================================================
.. sfb_top_grid.rst
.. Top power grid: M6 over the partitions and IR drop
.. ============================================================================

===================================================
Top power grid: M6 over the partitions and IR drop
===================================================

The first full sign-off of the top (run ``sfb_top``, in the record of the
first routed top) failed ir, lvs and three DRC classes. This record gives
their causes in the layout and the grid that replaced the first one. The
trials re-ran the floorplan and grid stages on the first routed top's
netlist and the routed partition's views, and judged the grid with
sign-off's ir check on a copy of the routed database with the new grid in
place of the old one.

M6 straps over the partitions
=============================

The lvs check found one short::

  shorts  1 shorts: VDD to VSS to gen_receiver[0].u_evict_receiver.evict_data[13]
          to gen_receiver[3].u_evict_receiver.evict_data[19]

The routed DEF has 208 core-grid M6 straps that run the full width of the
die, from 0.78 to 200.7 um, through the partitions: 18 over partition 0, 1
over partition 1, 34 or 35 over partitions 2 to 6 and 18 over partition 7.
The partitions' routing abstract has no M6 obstruction, and the grid stage
obstructed M6 only after pdngen, so pdngen saw nothing on M6 but the
partitions' own supply pins and drew its straps in the gaps between them,
over the partitions' M6 signal wiring. Two examples, in partition
coordinates:

==============  ===============================  =================================
Partition       Top strap over it                Partition wire under it
==============  ===============================  =================================
0               VSS, 91.989 to 92.277 um         ``evict_data[13]`` on M6 at 92.176
3               VDD, 89.349 to 89.637 um         ``evict_data[19]`` on M6 at 89.488
==============  ===============================  =================================

The same straps cause both M6 classes of the drc check. All 184 M6.S.1
markers (spacing) and all 72 M6.AUX.3 markers (bends) lie inside partition
outlines, where a top strap runs 11 nm from, or merges with, a partition's
M6 wire. Those near the west edge (8.1 um) are where a strap enters the
partition.

The grid stage now obstructs M6 over every partition before pdngen. On the
same floorplan the old grid stage drew 208 M6 straps over the partitions
and the new one draws none. Every one of a partition's 17 VDD and 18 VSS M6
pins still gets a via from every M7 strap of its net that crosses it (323
VDD and 648 VSS vias per partition with the new straps), and no other M6
to M7 via stands over a partition. The fix is checked
on the database only. No GDS was written, so lvs and drc were not run on it.

M4.W.3
======

None of the 6,714 M4.W.3 markers lies in the north strip. All are inside
partition outlines, at the partition's own M4 to M5 vias
(``via4_5_216_96_2_1_250_58``) onto the register files' M4 supply pins.
Those pins are 96 nm tall, an even multiple of the 24 nm minimum, and the
via's M4 covers the pin's height. The register files have no layout, so the
merged GDS shows the via's M4 alone. The first marker at (163.52, 814.32) is
such a via in partition 0, at partition coordinates (155.5, 90.0). The clock
tree's non-default rules are not the cause: all 28 rules in the routed DEF
keep the default width on M4 (24 nm) and only double the spacing. The fix
belongs to the partition's grid and was not made here.

IR drop
=======

Sign-off fed the first grid over the whole length of its M7 straps and still
read 2.31% on VDD and 3.13% on VSS, the same at every partition. The
partitions' current is drawn at the middle of their M6 pins, 0.74 um from
the nearest VDD strap and 1.70 um from the nearest VSS strap, through 6 V6
cuts per crossing. With the chip's M8 crossings as the feed, which is how
specification section 11 shares the limit, the drop rose to 3.56% and
4.18%. The derivation of the new grid is in specification section 11.1: 15
cuts per crossing, seven straps on the partitions' centre line, the triplet
VSS, VDD, VSS every 10.8 um elsewhere, and supply pins at the chip's M8
crossings, one strap of each net every 10.8 um.

======================================  ==================  ==================
Run                                     VDD                 VSS
======================================  ==================  ==================
First grid, fed over whole M7 straps    16.2 mV (2.31%)     21.9 mV (3.13%)
First grid, fed at the M8 crossings     24.9 mV (3.56%)     29.2 mV (4.18%)
New grid, fed at its pins               7.9 mV (1.13%)      8.8 mV (1.25%)
======================================  ==================  ==================

The worst points before, at the M8 crossings, were the middle of partition
3 for VDD (101.436, 458.781) and of partition 2 for VSS (101.436, 564.489).
After, they are the same points at 7.9 and 8.8 mV. The top's own cells drop
less. The second and third rows are ``signoff run --only ir`` on
trial configurations, the second with the crossings as power.sources on the
routed database, the third on the routed database with the new grid drawn
in place of the old one (the M7 signal wires that crossed the new straps
were taken out, which only leaves their nets' capacitance out of power).

Two first attempts are worth keeping. Sources listed in the configuration
at the centre group's crossings alone left the top's own cells at the east
end of the strip 80 um from a source, and sign-off read 4.22% there. And
pins of 0.544 um squares missed the nearest grid node at partition 6 and
read 14.9 mV there in OpenROAD's own analysis. Pins on every strap, as tall
as an M8 strap (1.6 um), read as above.

Not run
=======

The new grid has been through placement on the old netlist and the relay
netlist, not through routing. lvs, drc and ir on a routed top with it are
still to be run, and the M4.W.3 markers stay until the partition's grid
changes.
