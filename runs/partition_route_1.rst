.. ============================================================================
.. partition_route_1.rst
.. First routed partition, clock tree to GDS
.. ============================================================================

=============================
Partition routing, first run
=============================

This run took ``3_place.odb`` through the clock tree with the macros on
buffers of their own (``partition_cts_2``), repair, global routing with
repair on its parasitics, detailed routing, fill and GDS. Each stage ran in
an OpenROAD session of its own with 8 threads.

Clock tree and repair
=====================

The tree has 12 macro buffers and a BUFx16f root, and 51 clock gates, each
with its own subtree. Setup repair after the tree left 10 ps at SS, and
hold repair inserted 6,174 buffers, most of them on scan paths into SI and
on the register-file inputs, whose hold is about 50 ps.

.. code-block:: text

   4_cts SS: setup WNS 10.4 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
   4_cts FF: setup WNS 162.5 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps
   4_cts SS: clock mean 344.0 ps, all registers 315.9 to 390.9 ps, port registers -27.9 to +41.5 ps from the mean

The shift report of this database showed one hold miss, from the reset pin
into the first stage of its synchronizer:

.. code-block:: text

   4_cts_shift FF: setup WNS 6437.1 ps TNS 0.0 ps, hold WNS -59.6 ps TNS -59.6 ps

The functional SDC drops that hold check (the pin is asynchronous), and the
shift SDC keeps it, with the same zero input delay as every other input.
The shift pass of hold repair now lifts the exception while it runs, so the
path gets its delay in global routing:

.. code-block:: text

   shift: shift paths, before hold repair: setup WNS -391.4 ps TNS -9211.7 ps, hold WNS -129.9 ps TNS -129.9 ps
   5_1_grt_shift SS: setup WNS 5914.3 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps

Global routing
==============

Global routing closed with no overflow, with adjustments of 0.5 on M2, 0.3
on M3 and 0.25 above. Setup read 55 ps worse on its parasitics than after
the tree and was repaired back.

.. code-block:: text

   Total          1839547        558672           30.37%             0 /  0 /  0
   groute: after global routing: setup WNS -55.0 ps TNS -292.3 ps, hold WNS -0.6 ps TNS -0.6 ps
   groute: after repair: setup WNS 10.2 ps TNS 0.0 ps, hold WNS -0.6 ps TNS -0.6 ps

The remaining hold miss of 0.6 ps at FF is one scan path,
``u_evict_queue.g_row[9].g_column[3].word[39]`` into
``g_row[4].g_column[3].word[46]/SI``, which the incremental routing after
legalization moved after hold repair had met it.

Detailed routing
================

The first pass left 18,655 markers, most of them end-of-line keep-outs on
M2, which the later passes cleared.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18655.
   eolKeepOut           0      0   6294      0    591      0    545      0    105      0      9

The router took 66 minutes on 8 threads and ended clean after its 7th
pass, with 320,571 um of wire and 578,708 vias. No antenna rule applies on
ASAP7.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:16:17, elapsed time = 01:06:22, memory = 17482.13 (MB), peak = 20046.29 (MB)

Final timing
============

Timing on the extracted parasitics (``6_final_func`` and ``6_final_shift``)
agrees with sign-off's to the picosecond:

.. code-block:: text

   6_final_func SS: setup WNS -6.2 ps TNS -8.6 ps, hold WNS 24.0 ps TNS 0.0 ps
   6_final_func FF: setup WNS 159.2 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps
   6_final_func SS: clock mean 326.5 ps, all registers 299.7 to 361.4 ps, port registers -23.6 to +33.8 ps from the mean
   6_final_shift FF: setup WNS 6378.5 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

The two setup misses are inputs of the configuration bus. Hold repair gave
``cfg_region_log2[7]`` eight BUFx2 (250 ps at SS) to cover its 0 ps minimum
input delay at FF, where the same buffers give only about 65 ps:

.. code-block:: text

   0.6000    0.9515 v input external delay
   0.0313    0.9851 v hold11874/Y (BUFx2_ASAP7_75t_R)
   ...
   0.0316    1.2390 v hold6126/Y (BUFx2_ASAP7_75t_R)

Hold at FF on that path keeps 24 ps, so one or two of the buffers can go.
The next run repairs setup once more after the hold passes in global
routing, which may take buffers out where hold allows, and leaves the
routed database as it is until then.

The following table gives the figures of each stage (SS setup, FF hold, in
functional mode, ps).

=========  =========  ========  =========  ========  ==============
Stage      Setup WNS  TNS       Hold WNS   Overflow  Cell area um2
=========  =========  ========  =========  ========  ==============
4_cts      10.4       0.0       6.9        -         8,551
5_1_grt    10.2       0.0       -0.6       0         8,437
6_final    -6.2       -8.6      0.1        0         8,437
=========  =========  ========  =========  ========  ==============

Sign-off
========

``signoff run signoff/sfb_partition.toml`` took 12 minutes with 8 cores
and failed three checks. The other 26 passed, among them bench, gatesim,
equiv, rtl, clocks, electrical, routing, drc and lvs.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 169 s
           fail setup/func/SS: -0.006241 ns (at least 0), cfg_region_log2[7] to region_log2[7]$_SDFF_PN0_/D; 2 of 22155 endpoints miss, by 0.008634 ns in all
   FAIL  ir           0 of 2 items passed, 666 s
           fail drop/VDD: 3.4501 % (at most 1.5), 24.2 mV at g_bank[2].u_bank.u_tag_low.u_macro (154.24, 84.624)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sfb_partition (not signed off): 26 passed; failed: ir, slack, record

The drop is the tag macros'. Every worst point is one of the eight 32x46
register files (12.7 to 24.2 mV, the east column worst), while standard
cells drop at most 4.6 mV (0.66%). Each tag macro draws about 7 mW, which
enters through the M4 to M5 connections of the macro grid. The grid was not
changed in this run. The record check needs a first ``--record`` run, which
waits until the partition passes.
