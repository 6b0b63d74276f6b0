.. ============================================================================
.. partition_eco_3.rst
.. Timing ECO on the routed partition for the top's hold at req_valid and
.. core_rst_n
.. ============================================================================

=================================
Partition timing ECO, third run
=================================

Cause
=====

The top's sign-off of its fourth ECO round (runs ``sfb_top_eco6`` and
``sfb_top_revb_eco6``) missed hold at two of the partition's pins only:

.. code-block:: text

   fail hold/func/SS: -0.020675 ns (at least 0), req_valid[6] to u_partition_6/req_valid; 8 of 17312 endpoints miss
   fail hold/func/FF: -0.015675 ns (at least 0), req_valid[1] to u_partition_1/req_valid; 5 of 17312 endpoints miss
   fail hold/shift/FF: -0.019874 ns (at least 0), core_rst_n to u_partition_0/core_rst_n; 6 of 17322 endpoints miss

The top times its request and reset inputs from the clock pin of one of
its own registers at the mean arrival. That pin is clocked 441 ps after the
clock port at FF and 757 ps at SS, while the partition's registers are
clocked 524 ps and 904 ps after it (its clock pin plus the partition's own
mean insertion of 184 and 333 ps), so the top's inputs reach each partition
83 ps (FF) to 147 ps (SS) before its registers' clock. At each req_valid
the top's setup slack at SS and its hold slack add up to only 14 to 21 ps
(probe ``top_on_views_probe``), and a buffer at the top costs about twice
its FF delay at SS, so the top cannot add the delay.

Inside the partition the two pins' hold and setup needs come from
different paths (probe on ``7_eco`` with its extraction, func mode):

.. code-block:: text

   probe req_valid SS max slack     3.0 ep u_request_buffer.u_head_gate.u_gate/ENA
   probe req_valid SS max slack    94.0 ep u_request_buffer.req_ready$_SDFF_PN0_/D
   probe req_valid FF min slack    27.8 ep u_request_buffer.req_ready$_SDFF_PN0_/D
   probe req_valid FF min slack    30.1 ep u_steer.credits[6]$_SDFF_PN0_/D
   probe req_valid FF min slack    31.5 ep u_request_buffer.count[0]$_SDFF_PN0_/D
   probe core_rst_n SS max slack   61.6 ep u_reset_sync.stage_1$_DFF_P_/D

The setup need of req_valid is its path into the request buffer's head
clock gate (3.0 ps at SS); its hold need is set by its short paths into the
ready register, the count and the credits, which have 94 ps or more of
setup at SS. Delay on those branches alone lowers the pin's hold need in
the views and leaves its setup need as it is. The core reset reaches only
the first stage of its synchronizer, whose setup at SS (61.6 ps, against
the bound of one period) is the only limit on its delay.

Fix
===

``flow/scripts/partition_eco.tcl`` gained a step after its slew and
clock-gate edits. Each pin's minimum input delay moves early by the gain
asked of it (27 ps for req_valid, 32 ps for core_rst_n, at FF), the
resizer repairs the hold that this shows with the LVT buffers alone, and
the shift is taken back. The reset path's own five buffers first take the
LVT cell of the same footprint. An LVT buffer's delay at SS is about 2.2
times its delay at FF, against about 2.5 times for the regular ones, so a
picosecond of hold at FF costs less setup at SS. Two probes on the
extracted ``7_eco`` gave the choice: with the regular cells the resizer
stopped on the reset at 23.4 ps of gain with 3.5 ps of setup left; with
the LVT cells and the swap it reached 23.4 ps on a target of 32 ps taken
after the swap, with 33.6 ps left.

The stage ends with a check of the gains against the top's misses plus
2 ps: 17.7 ps at FF and 22.7 ps at SS for req_valid, 21.9 ps at FF for
core_rst_n.

Result
======

The run (``make eco-partition``'s stage, run by hand with 8 threads as
``partition_eco_3`` on ``6_final``) changed 21 cells: 16 new LVT hold
buffers (5 on req_valid's branches, 11 on the reset path) and the reset
path's 5 buffers swapped to LVT. Legalization moved 18 cells, and 36 nets
were routed again. Global routing ran in full; the detailed router went
from 286 markers after its first pass to 278, 278, 8 and none.

.. code-block:: text

   eco: 5 buffers of the core reset's path to LVT (hold7975 hold7824 hold7825 input5046 hold7823)
   eco: req_valid hold at FF 27.8 ps before, 0.4 ps after the repair, with its input 54.8 ps early
   eco: core_rst_n hold at FF 9.8 ps before, 0.8 ps after the repair, with its input 41.8 ps early
   eco: 16 hold buffers on the port paths (...)
   eco: after the edit, SS setup WNS 2.0 ps, FF hold WNS 2.8 ps
   eco: req_valid hold gain at FF 25.4 ps, need 17.7 ps
   eco: req_valid hold gain at SS 56.4 ps, need 22.7 ps
   eco: core_rst_n hold gain at FF 33.5 ps, need 21.9 ps

The following table gives the figures before and after. The partition's
are from its sign-off runs (``sfb_partition_release`` before,
``sfb_partition_eco3`` after), the views' from ``partition_views.tcl``
on each ECO database, and the top's from sign-off's slack check on the
unchanged top ``10_eco`` (``sfb_top_eco6`` before, ``sfb_top_slack_eco3``
after, ``--only slack``).

=====================================================  ==========  ==========
Figure                                                 before      after
=====================================================  ==========  ==========
Partition SS setup WNS (head clock gate, req_valid)    +4.4 ps     +3.6 ps
Partition FF hold WNS                                  +2.8 ps     +2.8 ps
Partition SS setup, core_rst_n into the synchronizer   +63.0 ps    +12.1 ps
View hold value at req_valid, FF / SS                  133.3/244.4 108.0/190.4 ps
View setup value at req_valid, SS                      103.8 ps    104.6 ps
View hold value at core_rst_n, FF                      143.9 ps    109.2 ps
Top hold at req_valid, FF (partition 1)                -15.7 ps    +9.7 ps
Top hold at req_valid, TT (partition 1)                -16.6 ps    +19.1 ps
Top hold at req_valid, SS (partition 6)                -20.7 ps    +33.3 ps
Top hold at core_rst_n in shift, FF (partition 0)      -19.9 ps    +13.9 ps
Top hold WNS, FF                                       -15.7 ps    +4.7 ps
Top setup WNS, SS                                      +6.2 ps     +6.2 ps
=====================================================  ==========  ==========

The top's worst hold after the ECO is at req_lod[198] into partition 6
(+4.7 ps at FF), a path that the fourth top round had mended.

The gain check was run once on a bad input, with the driver
runs/probes/partition_eco_gain_check.tcl: it takes the check's lines from
the stage script, the before figures from ``6_final`` and the after
figures from a ``7_eco`` in a scratch folder. On the previous ECO
database, which has none of this edit, it failed; on this run's database
it passed:

.. code-block:: text

   eco: req_valid hold gain at FF 0.0 ps, need 17.7 ps
   eco: req_valid hold gain at SS 0.0 ps, need 22.7 ps
   eco: core_rst_n hold gain at FF 0.0 ps, need 21.9 ps
   Error: gain_check.tcl, 40 eco: hold gain short of the top's need at req_valid FF, req_valid SS, core_rst_n FF

Side effects
============

The reset path is now longer at SS by about 50 ps. The flat timing own
check bounds that path to one period across both levels and already missed
it before this run (signoff/pending, row flat_timing); that row's figure
was not taken again here. Revision B's ECO was applied again on this
database (runs/partition_revb_eco.rst).
