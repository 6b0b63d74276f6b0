.. ============================================================================
.. sfb_top_route_final.rst
.. First routed top and its full sign-off run
.. ============================================================================

=====================================
Top routing and first full sign-off
=====================================

This run took the top from synthesis of the current RTL (21,646 cells,
with the receiver's register-enabled write) through floorplan, grid,
placement with the eviction bus lanes, the clock trunk and tree, global
routing with setup and hold repair, detailed routing, fill, GDS with the
partitions merged, abstract and extraction, with 8 threads (``make
final-top PARTITION_VIEWS=final``). It was placed and routed on the views of
the partition's ``6_final`` database. The partition's ECO then replaced
that database by ``7_eco``, which only removed five hold buffers inside the
partition, so the top's finishing stage merged ``7_eco.gds`` and its
sign-off timed the ``7_eco`` views. A rebuild by ``make signoff`` places and
routes the top on the ``7_eco`` views from the start.

Routing
=======

Global routing closed with no overflow, and M7 carried the buses over the
partitions:

.. code-block:: text

   M7             4200950        519393           12.36%             0 /  0 /  0
   Total          8346509        970264           11.62%             0 /  0 /  0
   route: after global routing, setup WNS -379.2 ps, hold WNS 9.2 ps

The detailed router took 61 minutes with 8 threads, through 8,820, 1,767,
1,383, 63, 4 and 1 markers to none.

Sign-off
========

``signoff run signoff/sfb_top.toml`` (run ``sfb_top``) completed every
check and ended in SIGNOFF FAIL with 19 checks passing. The partition's run
had passed on the same GDS and RTL, so ``levels`` passed. The following
table gives each check that did not pass, and what became of it.

==============  ====================================================  ==============================
Check           Result                                                Now
==============  ====================================================  ==============================
slack           setup SS -403.5 ps (248 endpoints), TT -130.2 ps;     open, eviction bus (below)
                hold FF -7.9 ps, SS -18.3 ps, TT -7.7 ps on the
                request inputs; shift hold -22.6 ps
ir              2.31% VDD, 3.13% VSS at partition 7's centre          open
lvs             1 short, VDD to VSS to two receivers' evict_data      open, place not found
drc             M4.W.3 6,714, M6.S.1 184, M6.AUX.3 72                 open
gatesim         0 of 18: completions and L2 writes read from          passes 18 of 18 after the
                power-up values before the reset settled              bench fix
crossings       699 crossings without an entry                        passes 9 of 9 with entries
macros          the partition's hand-off LEF against the routing      passes 7 of 7
                copy that the top was built with
routing,        pending rows with nothing under them                  rows removed
electrical,
levels
record          no row yet                                            open until the top passes
==============  ====================================================  ==============================

The fixed checks were each run again alone (``--only gatesim``,
``--only crossings,macros``), not in a second full run.

The eviction bus
================

The worst setup path runs from partition 7's ``evict_valid`` to receiver 7's
``evict_ready`` register:

.. code-block:: text

   641.5   clock network delay (propagated)
   1221.1  v u_partition_7/evict_valid (sfb_partition)
   1248.7  v bus_7_7_evict_valid/Y (BUFx6f_ASAP7_75t_L)
   1402.8  v bus_7_6_evict_valid/Y (BUFx12f_ASAP7_75t_L)
   ...
   1763.2  v bus_7_1_evict_valid/Y (BUFx12f_ASAP7_75t_L)
   2022.3  ^ gen_receiver[7].u_evict_receiver.evict_ready$_SDFF_PN0_/D
   1698.4  clock network delay (propagated), receiver

(figures from the clock-tree database with placement parasitics). The
partition's register behind ``evict_valid`` is clocked about 215 ps after
the receiver's register, its output leaves 580 ps after the partition's
clock pin, each lane stage takes about 70 ps, and the receiver's count and
ready logic about 150 ps. The plan's 375 ps for the column did not hold at
SS, and the round trip of valid and ready cannot both fit in one cycle. The
fix is a top register beside each partition at the near end of the column,
so that each direction has a full cycle, with a receive buffer deep enough
for the longer round trip. That is an RTL change with this report as its
reason, and a new place and route of the top.
