.. ============================================================================
.. integration.rst
.. Notes for chip integration of Grosgrain-SFB
.. ============================================================================

===============================
Grosgrain-SFB integration notes
===============================

1 Deliverables
==============

The block is handed over as the top level ``sfb_top`` with eight copies of the
hardened partition ``sfb_partition`` inside it, in two revisions. Revision A
has no aging rule. Revision B adds it by a functional ECO on revision A's
routed partition (section 7). ``make views`` copies the views of both levels
and both revisions into ``build/handoff`` and ``build/handoff_revb``. None of
them is kept in the repository. The following table gives each view.

=====================  ==========================================  ==========================================
View                   Partition                                   Top
=====================  ==========================================  ==========================================
Netlist                final netlist of the ECO stage              final netlist
GDS                    partition with empty register-file cells    top with the eight partitions merged
LEF abstract           ``sfb_partition.lef``                       ``sfb_top.lef``
Liberty (SS, TT, FF)   ``sfb_partition_{SS,TT,FF}.lib``            ``sfb_top_{SS,TT,FF}.lib``
Parasitics             SPEF of the final database                  SPEF of the final database
Constraints            ``sfb_partition.{func,shift}.sdc``          ``sfb_top.{func,shift}.sdc``
=====================  ==========================================  ==========================================

The partition's cells are RVT and LVT. The top's are too, except the cells
that its timing ECO swapped to SLVT in place (252 drivers of slew misses and
cells of setup misses in the second round, 37 of them scan registers that it
also took one strength up, 9 drivers in the third round and 1 in the swap
stage), so reading the top's netlist or merging its GDS needs the kit's
SLVT library as well. The top's Liberty views are written as the
partition's are, each on the partition's view of its corner, and revision
B's on revision B's partition views.

Each Liberty view is written in a session with one corner loaded and from
constraints without a driving cell. With several corners loaded, the fast view
takes the slow clock-to-output delay and hides hold violations at the next
level.

OpenSTA's ``write_timing_model`` leaves out the constraints' timing
derates (0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on the
register files) and writes each check and arc as one number, at the
clock transition that the session gives the clock pin. The partition's
views are therefore written as follows (flow/scripts/partition_views.tcl):

- The clock pin gets the transition that the top delivers to the
  partitions' clock pins. Over the eight pins of the signed-off top (run
  ``sfb_top_release``'s extraction) the late transition reached 83.9 ps at
  SS, 54.7 ps at TT and 39.8 ps at FF, and the early one fell to 60.7, 42.8
  and 33.4 ps. The views are written at 85, 55 and 40 ps, and the derates'
  offsets below take 60, 42 and 33 ps for the early clock. A top that
  delivers a slower clock edge must write the views again.
- Each setup and hold value of each input is moved by the difference
  between the worst slack from that input without the derates and with
  them, per edge, from a zero input delay on the ideal edge. On
  ``req_valid`` the FF view so written asked 133.3 ps of hold, where the
  earlier view asked 109.9 ps and the derated partition at a 39 ps clock
  edge needs 133.2 ps (probe run ``partition_view_derate_probe``). Hold
  needs rose by 18.8 to 25.1 ps at FF, 28.1 to 36.1 ps at TT and 44.1 to
  56.0 ps at SS. After the partition's third timing ECO (below) the FF
  view asks 108.0 ps at ``req_valid`` and 109.2 ps at ``core_rst_n``.
- The core reset keeps its hold check, which the functional constraints
  drop, since the top times it in shift mode.
- The arcs from the clock to the outputs stay underated, at the late clock
  edge; the top's own derates give them their late and early delays. Read
  so, an output's early delay is later than the derated partition's at
  the early clock edge by up to 6.2 ps at SS, 2.6 ps at TT and 1.2 ps at
  FF (views logs of commit ``f1b137d``), which the top's hold at the
  partitions' outputs does not see. A Liberty arc has one delay for both
  analyses, so this stays as a known optimism of the views.

On these views the top's third round (``9_1_swap``) missed hold at 1,424
of the partitions' request inputs at FF (worst -16.8 ps), 312 at TT
(-16.6 ps) and 160 at SS (-39.5 ps), and nothing else in functional mode
(probe run ``top_on_views_probe``, runs/excerpts/top_on_views_probe.txt),
where its sign-off on the earlier views had passed. The fourth ECO round
(``10_eco``) repaired all but the partitions' ``req_valid`` and, in shift
mode, partition 0's ``core_rst_n`` (sign-off run ``sfb_top_eco6``: -20.7 ps
at SS, -15.7 ps at FF, -19.9 ps in shift at FF). At each ``req_valid`` the
sum of setup slack at SS and hold slack was only 14 to 21 ps, since the
port budgets count from a top register's clock and the partitions sit
behind 555 ps of derated insertion at SS (runs/sfb_top_eco.rst, section
7), so the delay went inside the partition: its third timing ECO put LVT
hold buffers on ``req_valid``'s short paths into the ready register, the
request count and the credits, which set its hold need but not its setup
need (the head clock gate's enable), and on ``core_rst_n``'s path into the
reset synchronizer (runs/partition_eco_3.rst). On the views written
again, the unchanged top meets hold at these pins: +9.7 ps at FF and
+33.3 ps at SS at ``req_valid``, +13.9 ps at FF in shift at
``core_rst_n`` (run ``sfb_top_slack_eco3``). An integrator who drives
``req_valid`` from elsewhere must still know that its window is narrow.

2 Pins and edges
================

The following table gives the edge of each port group of the top. The
partitions' request and completion ports are slices of the top's buses, so
slice ``k`` stands on the west or east edge beside partition ``k``.

====================================  ============================================
Ports                                 Edge
====================================  ============================================
``apb_*``, ``core_clk``,              north, ``core_clk`` at the middle of the edge
``core_rst_n``
``req_*`` (slice ``k``)               west, beside partition ``k`` (M4)
``cpl_*`` (slice ``k``)               east, beside partition ``k`` (M4)
``l2_*``                              east, beside the north strip (M4)
``scan_en``, ``scan_in*``,            south, in the side margins (M5)
``scan_out*``
====================================  ============================================

Inside the top, each partition has ``req_*`` on its west edge, ``cpl_*`` on
its east edge, ``evict_*`` on the east half and ``core_rst_n``, ``flush_*``,
``cfg_*`` and ``scan_*`` on the west half of its north edge, and
``core_clk`` on M5 at the middle of the north edge.

3 Clocks and resets
===================

``core_clk`` runs at 943 ps and ``apb_clk`` at 5 ns, asynchronous to each
other. The only crossings are two-stage synchronizers, the descriptor and
flush toggle handshakes, and the reset synchronizers. Each reset is asserted
asynchronously at its pin and synchronized in its own domain, so its clock
must run while it is low. Each reset must be held low for at least 40 ns.
The raw ``core_rst_n`` crosses the column before each partition
synchronizes it, so a partition enters and leaves reset up to two core
edges before or after the north strip (specification, sections 6.2 and
10). Each
level bounds its own part of that path to one period without clock
latency, from 283 ps after the source edge: in flat timing of the final
top at SS the top's part ends at partition 7's pin at 910.0 ps and the
partition's part takes 274.6 ps more. The spread between the partitions
comes from the column and not from the chip's timing of the pin. A
partition's ``req_ready`` can stay high for up to four cycles after the pin
falls.

Each partition's registers lie about 344 ps at SS (188 ps at FF) behind its
clock pin. The top's tree drives the partitions' clock pins early by that
amount, so that the top's own registers and the partitions' registers are
clocked together. A partition's port registers stand within 34.9 ps of
its earliest one at SS (31.6 ps at FF), after its clock ECO, and the top's
tree reaches the eight clock pins up to 28.3 ps apart, so every port
register of both levels stands within 47.2 ps of their mean (the own check
``port_clocks``). The chip's clock must reach ``core_clk`` with the
insertion that the top's tree reports in its sign-off run.

4 Port timing
=============

The top's port budgets count from the mean clock arrival at the top's own
registers. They are 340 ps on ``req_*``, 380 ps on ``cpl_*``, 470 ps on
``l2_*`` and 2.5 ns on ``apb_p*``. Every other port, and every port in scan
shift, has 30% of its clock period. The drive is ``BUFx4_ASAP7_75t_R`` and the
load 4 fF.

5 Power
=======

The supplies are ``VDD`` and ``VSS``. Each partition brings them out as M6
straps (17 of ``VDD`` and 18 of ``VSS``), which the top joins from its M7
straps. The top's supply pins are M7 straps, and the chip must feed them
where its M8 straps cross them, one strap of each net every 10.8 um along
the column (design specification, section 11). The static drop budget is
1.5% in the top and 1.5% in each partition. The die draws about 0.8 W at TT
on the workload.

6 Scan
======

The top has 34 scan chains: chains 0 to 31 are the partitions' (partition
``k`` owns chains ``4k`` to ``4k+3``) and chains 32 and 33 are the top's own.
Scan flops are ``SDFHx1_ASAP7_75t_R`` (a few swapped to ``SDFHx1_ASAP7_75t_L``
by the ECO stages), whose inverting output inverts the shifted pattern at
every stage. ``scan_en`` also drives the test enable of
every clock gate.

7 Software and revisions
========================

A map is reprogrammed in this order: stop sending quads for it, flush while it
is still enabled, wait for ``STATUS.flush_done``, disable it, then write its
fields and set ``enable``. A write to an enabled map's registers is refused
with ``apb_pslverr``. A flush may be requested again as soon as
``STATUS.flush_done`` is set; it starts once the partitions have released
the last one.

Revision B differs from revision A only in the use counts of each set: a hit
on a way whose count is 7 halves all four counts of the set and gives the hit
way the halved count plus one (design specification, section 8). Ports,
pins, timing budgets, power and software are the same. Lines that revision A
keeps for a long time after a burst of hits age out in revision B, so the
eviction stream differs between the revisions, while the L2 image after a
flush is the same.
