.. ============================================================================
.. partition_m4_vias.rst
.. M4 pads under the partition's macro supply vias
.. ============================================================================

=============================================
Partition M4 pads under the macro supply vias
=============================================

The top's sign-off drc found 6,714 markers of rule M4.W.3 in its sampled
windows, all inside the partitions. The rule reads as follows in the flow's
ASAP7 KLayout deck:

.. code-block:: text

   M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

The markers sit on the M4-M5 vias that the macro grid puts on the register
files' M4 supply pins (``via4_5_216_96_2_1_250_58``, two 216 x 24 nm cuts).
The via's M4 is 216 x 96 nm, as tall as the pin. The kit's GDS of the
register files is empty, so this M4 stands alone in the layout, and 96 nm is
four times the 24 nm minimum. The partition's own sign-off passed drc
because none of its sampled windows held a register file.

Diagnosis
=========

The full deck was run on the whole of ``7_eco.gds`` with three CPUs. It was
stopped after 36 minutes and 7.5 GB, still in the gate and active rules,
so the whole partition was checked in two other ways. Every rule that
reads M4 (the V3, M4, M5 and V4 sections of the deck) ran on the whole
partition in 170 s. The full deck ran on four cuts of 19 x 36 um, one
around each bank's three macros, in under a minute each. The deck reports
a marker once in the cell where it occurs, so the counts below are
multiplied out by the placements of each cell.

.. code-block:: text

   M4.W.3   VIA_via4_5_216_96_2_1_250_58   edge: (-0.108,-0.048;-0.108,0.048)
   M4.W.3   VIA_via4_5_216_96_2_1_250_58   edge: (0.108,0.048;0.108,-0.048)

Both vertical edges of each of the 2,592 vias are flagged, 5,184 markers in
all. The vias lie only on the register files, 648 in each bank: 484 on the
128x64 line macro (220 VDD, 264 VSS), 84 on the ``u_tag_high`` macro and
80 on ``u_tag_low``.

Fix
===

A metal-only stage on the routed database, ``partition_supply_patch.tcl``,
adds one M4 pad under each such via on its supply net. The pad is one
minimum width taller than the via's M4 (120 nm, an odd multiple) and is
grown towards the middle of its macro, so that it stays inside the macro
and under the macro's M4 obstruction, where no signal wire runs. It is also
one minimum width wider at each end (264 nm). A first pad of 216 x 120 nm
cleared M4.W.3 but brought 648 new markers of V4.M4.EN.1 in one bank, one
on each via's far cut, whose M4 enclosure was then met on one side only.
With the wider pad both cuts have 24 nm on two opposite sides.

The stage finds the vias by their M4 height, fails on a via that lands on
no macro pin, or a pad that leaves its macro or comes within 48 nm of a
macro pin of another net, and checks both supplies with the power grid
checker. It took 74 s with three threads, and the GDS was streamed from
its DEF in 10 s the way the ECO stage's is.

.. code-block:: text

   supply patch: 2592 M4 pads added under macro supply vias
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The DEF differs from ``7_eco.def`` by 2,592 added lines in the VDD and VSS
special nets and nothing else, so components, signal wires and vias are
unchanged. A comparison of the two GDS files, layer by layer, finds every
layer equal except M4, which gains 2,592 shapes. Each merges with its via
into one 264 x 120 nm rectangle, and no other M4 comes within 72 nm of a
pad.

Result
======

The following table gives the markers of the deck's V3, M4, M5 and V4
sections, which hold every rule that reads M4, on the whole partition.

=============  ============  ============
Rule           7_eco         8_supply
=============  ============  ============
M4.W.3         5,184         0
M4.S.3         36            36
M4.S.4         20            20
M4.S.5         3,178         3,178
M5.S.5         164           164
V4.M5.AUX.2    20,914        20,914
Others         0             0
=============  ============  ============

The following table gives the full deck on the four bank cuts. Markers on
cells cut at the edges are included, and are the same in both columns.

========  =========================  =========================
Cut       7_eco, all (M4.W.3)        8_supply, all (M4.W.3)
========  =========================  =========================
Bank 0    4,473 (1,296)              3,177 (0)
Bank 1    4,804 (1,296)              3,508 (0)
Bank 2    4,952 (1,296)              3,656 (0)
Bank 3    5,313 (1,296)              4,017 (0)
========  =========================  =========================

In every cut each other rule has the same count before and after. On the
whole partition, the markers that remain in these sections are of rules
that the partition's passing sign-off also reported.

Not checked
===========

The full deck was not run to the end on the whole partition, before or
after. Rules that read no M4 see identical layers in both files. The
sign-off (drc, lvs and ir) was not run on the patched files, since its
configuration reads ``7_eco``. Static IR drop was not run again, because
the stage only adds M4 and leaves every via cut as it was. The revision B database is
built from ``7_eco.odb`` and carries the same vias, so it needs the same
stage after ``8_revb``.
