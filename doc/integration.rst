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
hardened partition ``sfb_partition`` inside it. The following table gives the
views that ``make`` builds for each level and where they are written. None of
them is kept in the repository.

=====================  ===============================================  =====================================
View                   Partition                                        Top
=====================  ===============================================  =====================================
Netlist                ``build/sfb_partition/6_final.v``                ``build/sfb_top/6_final.v``
GDS                    ``build/sfb_partition/6_final.gds``              ``build/sfb_top/6_final.gds``
LEF abstract           ``build/sfb_partition/views/sfb_partition.lef``  ``build/sfb_top/views/sfb_top.lef``
Liberty (SS, TT, FF)   ``build/sfb_partition/views/*_{SS,TT,FF}.lib``   ``build/sfb_top/views/*_{SS,TT,FF}.lib``
Parasitics             from the sign-off run                            from the sign-off run
Constraints            ``flow/constraints/sfb_partition.{func,shift}``  ``flow/constraints/sfb_top.{func,shift}``
=====================  ===============================================  =====================================

Each Liberty view is written in a session with one corner loaded and from
constraints without a driving cell. With several corners loaded, the fast view
takes the slow clock-to-output delay and hides hold violations at the next
level.

2 Clocks and resets
===================

``core_clk`` runs at 943 ps and ``apb_clk`` at 5 ns, asynchronous to each
other. The only crossings are two-stage synchronizers, the descriptor and
flush toggle handshakes, and the reset-state synchronizers. Each reset is
asserted asynchronously at its pin and synchronized in its own domain, so its
clock must run while it is low. Each reset must be held low for at least 40 ns.

3 Port timing
=============

The top's port budgets count from the mean clock arrival at the top's own
registers. They are 340 ps on ``req_*``, 380 ps on ``cpl_*``, 470 ps on
``l2_*`` and 2.5 ns on ``apb_p*``. Every other port, and every port in scan
shift, has 30% of its clock period. The drive is ``BUFx4_ASAP7_75t_R`` and the
load 4 fF.

4 Power
=======

The supplies are ``VDD`` and ``VSS``, brought out as M7 straps at the top and
as M6 straps at the partition. The top expects feed points where the chip's
M8 straps cross its M7 straps. The static drop budget is 1.5% in the top and
1.5% in each partition.

5 Scan
======

The top has 34 scan chains: chains 0 to 31 are the partitions' (partition
``k`` owns chains ``4k`` to ``4k+3``) and chains 32 and 33 are the top's own.
Scan flops are ``SDFHx1_ASAP7_75t_R``, whose inverting output inverts the
shifted pattern at every stage. ``scan_en`` also drives the test enable of
every clock gate.

6 Software
==========

A map is reprogrammed in this order: stop sending quads for it, flush while it
is still enabled, wait for ``STATUS.flush_done``, disable it, then write its
fields and set ``enable``. A write to an enabled map's registers is refused
with ``apb_pslverr``.
