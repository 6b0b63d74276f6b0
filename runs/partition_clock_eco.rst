.. ============================================================================
.. partition_clock_eco.rst
.. Record of the partition's clock ECO stage (run partition_clock_eco_1)
.. ============================================================================

==============================================
Partition clock ECO: port registers' arrival
==============================================

The own check ``port_clocks`` failed at SS on the final databases, with a
port register 67.3 ps from the mean of all port registers of both levels
against 47.2 ps (run ``own_checks_final2``; runs/port_clocks.rst). Within a
partition, alone, its port registers stood up to 65.2 ps after the earliest
one. This record gives the probes that found where the late ones hang, the
stage that moved them (``7_1_clock``, flow/scripts/partition_clock_eco.tcl)
and what it changed.

Cause
=====

A probe of every clock cell of the timing ECO's database ``7_eco`` with its
extraction (probe ``partition_clock_leaves``, each clock cell's sinks and
their arrival at SS) put the late port registers on three kinds of branch:

==========================================  =====  ==================  ====================================
Branch                                      Port   Arrival at SS (ps)  Why late
                                            regs
==========================================  =====  ==================  ====================================
``clkbuf_leaf_1``, ``clkbuf_leaf_2``        32     360.1 to 367.8      north-west corner; the leaves'
(``region_log2``)                                                      input at 305.9 ps against about
                                                                       295, and 55 to 62 ps a leaf
the eviction queue's output clock gate,     about  336.2 to 346.0      the gate is an ``ICGx1`` that
its root and 8 leaves (``evict_data``,      100                        drives a ``BUFx16f`` root
``evict_line``)
8 further leaves (completion tags,          about  340.4 to 351.5      leaves at the ends of their
credits, request count, ``req_ready``)      50                         branches
the rest                                    about  302.7 to 323.9
                                            600
==========================================  =====  ==================  ====================================

Trials in scratch sessions on the same database (their scripts were not
kept), with the extracted parasitics kept, since a cell of the same
footprint needs no new wire:

- LVT on the gate, its root, its 8 leaves and the buffer in front of the
  gate brought the eviction registers 31 ps earlier (305.0 to 314.2 ps).
- LVT on the 10 late leaves alone brought their registers 10 to 13 ps
  earlier; on the branch buffer above ``clkbuf_leaf_1`` and
  ``clkbuf_leaf_2`` 8 ps more, and on the one above that (19 leaves) 8 ps
  more.
- The ``region_log2`` registers then lost setup on their input path from
  ``cfg_region_log2``: 18.1 ps before, -2.3 ps with the second step and
  -10.0 ps with the third. That path carries three ``HB2xp67`` hold cells,
  about 170 ps at SS, and its hold at FF was 29.3 ps.

Before a change to the partition's output timing, the top's margins at the
partitions' pins were read (probe ``top_on_views_probe`` with
``PIN_MARGINS``, on the layout and extraction of sign-off run
``sfb_top_eco3q``, with the partition views then in use, at FF in
functional mode). Over the eight partitions, the least hold slack through
``evict_data`` and ``evict_line`` was 71.7 ps, through ``cpl_tag`` 101.6 ps,
through ``cpl_valid`` 104.2 ps, through ``cfg_region_log2`` 30.5 ps and
through ``evict_ready`` 22.7 ps; the least setup slack through any of them
was 262.7 ps (``req_valid``, which the edit does not touch). An output
launched up to 31 ps earlier at SS, about 13 ps at FF, therefore needs no
change at the top, and an input captured earlier gains hold.

Fix
===

The stage reads ``7_eco`` with its extraction and measures the 785 port
registers of the own check's definition (the registers behind the
``req_*``, ``cpl_*``, ``evict_*``, ``flush_*`` and ``cfg_*`` pins; clock
gates, whose enables come from pins too, are not registers). Round by
round, each port register more than 30 ps after the earliest one at SS
takes the first regular cell on its clock path, from the leaf upward, to
its LVT cell of the same footprint, unless that cell's tree holds more than
400 register clock pins. Then each endpoint that the earlier clock left
worse and under 3 ps of setup at SS takes LVT cells on its worst path, the
slowest stage first; a cell so swapped that leaves a hold miss at FF would
take its regular cell back. The stage accepts 36 ps: the own check's table
of run ``own_checks_final2`` with each partition register moved by its
change here (probe ``port_clocks_projection``) puts the latest register
40.6 ps after the mean at SS, at a span of 34.9 ps.

Tool lines of the stage (log ``7_1_clock.log`` of the repeat below; two of
the 17 endpoint lines shown):

.. code-block:: text

   clock eco before: 785 port registers, SS 302.7 to 367.8 ps (65.2 after the earliest, mean 317.2); FF 167.4 to 211.1 ps (43.8 after the earliest, mean 177.0)
   clock eco: round 1, 147 port registers late, 18 clock cells to LVT (...)
   clock eco: round 2, 91 port registers late, 6 clock cells to LVT (clkbuf_0_u_evict_queue.output_clock clkbuf_4_5__f_core_clk_regs clkbuf_4_0__f_core_clk_regs clkbuf_4_1__f_core_clk_regs clkbuf_4_11__f_core_clk_regs clkbuf_4_6__f_core_clk_regs)
   clock eco: round 3, 32 port registers late, 1 clock cells to LVT (clkbuf_3_0_0_core_clk_regs)
   clock eco: round 4, 12 port registers late, no clock cell left to swap
   clock eco: region_log2[13]$_SDFF_PN0_/D setup 18.1 ps before the edit, -10.0 with the earlier clock, 7.5 after the path's swaps
   clock eco: u_request_buffer.req_ready$_SDFF_PN0_/D setup 19.2 ps before the edit, -7.7 with the earlier clock, 4.0 after the path's swaps
   clock eco: 17 data path cells to LVT, 0 endpoints left under the floor
   clock eco: 0 data path cells back to their regular flavor for hold at FF ()
   7_1_clock SS: setup WNS 2.0 ps TNS 0.0 ps, hold WNS 23.1 ps TNS 0.0 ps
   7_1_clock FF: setup WNS 162.0 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
   clock eco extracted: 785 port registers, SS 302.7 to 337.5 ps (34.9 after the earliest, mean 313.5); FF 167.4 to 199.0 ps (31.6 after the earliest, mean 175.6)
   clock eco: port registers within 34.9 ps at SS (limit 36.0), SS setup WNS 2.0 ps, FF hold WNS 2.8 ps, SS hold WNS 23.1 ps

The first round's 18 cells are the eviction gate's 8 leaves and the 10
late leaves. The gate itself was not reached: after the root's swap in
round 2 the eviction registers stood within the aim. The 12 registers left
late in round 4 are ``region_log2`` on ``clkbuf_leaf_2``, whose next cell up
feeds 58 leaves. The 17 data path cells are hold cells on 16 of the
``region_log2`` paths and on ``req_ready``'s path from ``cfg_valid``, swapped
to make up the setup that the earlier clock took; hold at FF stayed
2.8 ps, on a path that the edit did not touch.
The stage's own reports are ``7_1_clock_swaps.rpt`` (every cell, with the
endpoint that asked for it) and ``7_1_clock_port_arrivals.rpt`` (each
port register before and after, at SS and FF).

Before and after
================

======================================================  ===========  ===========
Figure (partition alone, extracted)                     ``7_eco``    ``7_1_clock``
======================================================  ===========  ===========
Port registers, latest after the earliest, SS           65.2 ps      34.9 ps
Port registers, latest after the earliest, FF           43.8 ps      31.6 ps
Port registers against all registers' mean, SS          -30.4/+34.7  -29.0/+13.0
Mean clock arrival of all registers, SS                 333.1 ps     331.7 ps
Setup WNS at SS / hold WNS at FF                        2.0 / 2.8    2.0 / 2.8
Hold WNS at SS                                          31.4 ps      23.1 ps
Cells that changed flavor                               -            42
======================================================  ===========  ===========

The stage ran first with the script of commit ``53ae5fb``, whose log gave
each repaired endpoint's slack after its swaps in place of its slack with
the earlier clock. Run again in a scratch folder with the script of commit
``17049f2``, which names that slack right (run ``partition_clock_eco_2``),
it wrote the same netlist, DEF, swap report and extraction (the SPEF's
date aside): the endpoints stood at -10.0 to +2.2 ps with the earlier
clock and at +4.0 to +17.8 ps after their swaps.

The stage's check was seen to fail on a bad input: run with
``CLOCK_ROUNDS=0`` (no swap) in a scratch folder on the same database, it
stopped with ``port register region_log2[31]$_SDFF_PN0_/CLK stands 65.2 ps
after the earliest (limit 36.0)``.
