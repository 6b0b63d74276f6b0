.. ============================================================================
.. make_signoff_clean.rst
.. Record of make signoff from a clean checkout (run make_signoff_clean_1)
.. ============================================================================

=============================================
make signoff from a clean checkout, first run
=============================================

The signed-off databases were built stage by stage, several stages by hand
and several before their scripts took their last form. Run
``make_signoff_clean_1`` is ``make signoff THREADS=8`` in a fresh clone of
commit ``28649e2`` with an empty build folder, so that every result comes
from committed files alone. It was brought forward to commit ``13ef035``
before it reached the top, and to ``4329595`` in the top's routing, after
which its top's tree stage ran again (section 2). A scratch run (``top_preview_1``) ran the top's
stages ahead of it in a folder of its own, from the same committed scripts
and the partition's final views, to find the top's faults early. This
record covers the part that has run so far. The run was not finished.

1 Partition
===========

Every partition stage up to the clock ECO wrote the same files as the
databases that were signed off: the netlist, each database and DEF, and
each extraction except its date line. The views of all three corners
match as well, apart from their date. The flow therefore repeats exactly at
8 threads, and the partition's sign-off runs of section 7 of the README
stand for the rebuilt partition.

The following table gives the stages, compared byte for byte with the
build folder of the signed-off databases (times of 27 and 28 December).

=========================  ========  ==================================
Stage                      Finished  Against the signed-off copy
=========================  ========  ==================================
``1_synth``                22:51     same netlist
``2_floorplan`` to         22:52     same databases
``2_pdn``
``3_place``                22:55     same database and LEF
``4_1_cts``, ``4_cts``     22:58     same databases
``5_1_grt``                23:12     same database
``5_route``                00:52     same database
``6_final``                00:53     same DEF and netlist
``7_eco``                  01:46     same DEF and netlist, SPEF apart
                                     from its date
``7_1_clock``              01:50     same DEF and netlist, SPEF apart
                                     from its date
views SS, TT, FF           02:03     same Liberty apart from the date
=========================  ========  ==================================

Detailed routing took 100 minutes against 75 for the same database before,
with the sign-off command's mutant runs and short bench runs beside it in
its first half hour. Its marker counts per pass were the
same (19,460, 4,026, 3,289, 254, 12, 3, 3, 1, 1, 0). The clock ECO
stage printed the figures of its first run:

.. code-block:: text

   7_1_clock SS: setup WNS 2.0 ps TNS 0.0 ps, hold WNS 23.1 ps TNS 0.0 ps
   7_1_clock FF: setup WNS 162.0 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
   clock eco: port registers within 34.9 ps at SS (limit 36.0), SS setup WNS 2.0 ps, FF hold WNS 2.8 ps

2 Top tree stage
================

The signed-off top was placed and routed on earlier partition views and
repaired against the final ones in its fourth ECO round. A clean run times
the top on the final views from its placement on, since those are what
``make`` builds first. In the preview run, the tree stage's hold repair
then stopped the flow:

.. code-block:: text

   [INFO RSZ-0046] Found 5211 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -111.936 | -124652.047 | u_partition_4/req_map[2]
       final |       1 |    9888 |            0 |    +0.8% | -15.994 | -240.113 | u_l2_port.spare_addr[11]$_DFFE_PP_/D
   [ERROR RSZ-0060] Max buffer count reached.

The final FF view asks 140.9 ps (rise) and 148.5 ps (fall) of hold at
``req_map[2]`` and 96.6 ps at ``req_valid``, since the derates are folded
in. Against the earlier views the same stage had started from -48.8 ps and
needed 2,192 buffers. The signed-off top carries 10,562 cells named as hold buffers
(``BUFx2`` in RVT) after its four rounds, so the count is what the top
needs, not a runaway repair. The resizer stops at 20% of the instances by
default, and the top's hold repair now may add up to 40%
(``hold_buffer_percent`` in flow/sfb_top/settings.tcl, commit
``13ef035``). The clean run took that commit from the top's stages on, so
its partition ran at ``28649e2`` and its top at ``13ef035``, which changes
no partition input.

With the larger cap the preview's tree stage ended:

=========================================  ===========================  ===========================
Figure (tree stage, flow's parasitics)     Signed-off top, earlier      Preview, final views
                                           views
=========================================  ===========================  ===========================
Setup at SS after repair, WNS              -76.2 ps                     -102.5 ps (53 endpoints,
                                                                        receiver 7's landing)
Hold buffers, functional mode              2,192                        10,312
Hold at FF after repair, WNS               -15.1 ps                     -16.0 ps (TNS -69.2 ps)
Hold in shift mode after repair, WNS       +3.2 ps                      -37.3 ps
                                                                        (``u_partition_7/scan_en``)
Top registers against partition registers  944.7 / 937.7 ps             945.7 / 962.2 ps
(mean arrival at SS)
=========================================  ===========================  ===========================

The clean run's own tree stage ended at 02:45 with the same figures, line
for line. Its placement was not the same file as the preview's, although
both read the same netlist, views and scripts: the detailed placer mirrored
13,214 cells against 13,224 and ended at 707,107 um of wire against
707,119 um. The top's flow therefore does not repeat exactly from run to
run, where the partition's did.

The balance had left the partitions' registers 16.5 ps after the top's.
Its loop adds delay buffers to the early side until the two means meet
within 12 ps, and one buffer (about 23 ps) took a difference of +16.2 ps
(top later) to -7.1 ps, which legalization then widened. The request
inputs are the paths that ask for hold, so the loop now stops as soon as
the partitions' registers lie before the top's by less than two
tolerances (24 ps), and never after them (commit ``4329595``). A third
preview trial with that rule gave:

=========================================  ==============  ==============
Figure (tree stage, flow's parasitics)     Nearer side     Partitions
                                                           early
=========================================  ==============  ==============
Top registers against partition registers  945.7 / 962.2   945.5 / 936.2
(mean arrival at SS, ps)
Hold at FF before repair, WNS              -111.9 ps       -82.7 ps
Hold at FF before repair, TNS              -124,652 ps     -66,433 ps
Hold buffers, functional mode              10,312          8,051
Hold at FF after repair, WNS               -16.0 ps        -16.0 ps
Hold in shift mode after repair, WNS       -37.3 ps        -12.2 ps
Setup at SS after repair, WNS              -102.5 ps       -102.5 ps
=========================================  ==============  ==============

The clean run, then in the top's detailed routing, was stopped and started
again at that commit. Its partition stages were up to date and did not run
again, and it went on from the top's tree stage, which ended at 03:45 with
the third trial's figures, line for line. The excerpt
runs/excerpts/make_signoff_clean_1.txt gives the stages' own lines.

The remaining misses are left for the routing stage's repair and the ECO
rounds, as before. The worst, -16.0 ps in both trials, is the input of a
spare address register in the L2 port (``u_l2_port.spare_addr[11]``); why
the repair leaves it was not looked into.

3 Revision B partition
======================

While the top routed, revision B's partition was built in the same clean
folder with ``make eco-partition-revb views-partition-revb synth-top-revb
PARTITION_VIEWS=final THREADS=8``, which its later ``make signoff`` finds
up to date. It started at 04:03 on 28 December, at commit ``a931d83``,
beside the top's detailed routing. The ECO stage printed its signed-off
figures:

.. code-block:: text

   revb: SS setup WNS 5.6 ps, FF hold WNS 2.8 ps, run time 3435 s, peak memory 21205 MB

Its netlist and DEF are the signed-off files byte for byte, and its SPEF
differs only in the date line. The GDS differs in 1,184 bytes; read record
by record, its 9,532,643 records other than the library's and the cells'
date records (148) are the same. The three views and the LEF abstract,
which ended at 05:13, match apart from their date lines, and revision B's
top netlist (05:15) matches the one that was signed off apart from the
source-file attributes, which name the build folder's path. The sign-off
runs of revision B's partition therefore stand for the rebuilt one as
well.

4 Top routing
=============

The clean run was started again at 04:03 on 28 December from commit
``a931d83``; its partition and tree stage were up to date, and the top's
routing stage ran from the start. It ended at 07:07, with the finishing
stage at 07:08, against the signed-off top's run:

========================================  ================  ================
Figure (flow's parasitics)                Signed-off top    Clean run
========================================  ================  ================
Setup at SS after global routing, WNS     -62.3 ps          -49.3 ps
Hold after global routing, WNS            -6.8 ps           -6.7 ps
Router markers at the end                 3                 3
Routed, before the first ECO round:       -69.0 / -28.4 /   -78.5 / -27.3 /
SS setup / SS hold / FF hold, slew pins   -16.0 ps, 631     -10.2 ps, 640
First round, before its detailed route:   -46.7 / +10.0 /   -36.0 / +20.5 /
SS setup / SS hold / FF hold              +1.0 ps           +4.0 ps
========================================  ================  ================

The stage took 3 hours 4 minutes, of which detailed routing took 2 hours
37 minutes against 2 hours 27 minutes for the signed-off top. Its marker
counts were 17,875, 3,271, 2,539, 305, 51, 38, 38, 8, 7, 7, 4, 4 and 3,
against 17,445, 3,591, 2,724, 236, 33, 8, 8 and then 3. The finishing stage
streamed SLVT cells as well, since the routing stage's repair changed the
threshold of 425 cells.

The first ECO round (``7_eco``) followed and ended at 09:27. Its
figures, against the signed-off top's first round (run ``sfb_top_eco_2``):

==========================================  =================  =================
Step of the round, SS setup / FF hold (ps)  Signed-off top     Clean run
==========================================  =================  =================
Routed, before the edit                     -69.0 / -16.0      -78.5 / -10.2
After setup repair                          -46.7 / -2.6       -0.5 / -7.9
After hold repair                           -46.7 / +1.0       -0.5 / +2.7
After shift hold repair                     -46.7 / +1.0       -36.0 / +4.0
After the edit, extracted                   -24.1 / -5.1       -91.8 / +2.0
Router markers                              3                  3
==========================================  =================  =================

The clean run's setup repair reached -0.5 ps, but shift-mode hold repair
then took it to -36.0 ps, and the routed, extracted result was -91.8 ps,
worse than before the round. Which paths the shift repair and the routing
lengthened was not read before the run was stopped. The second round
(``8_eco``) had started.

5 What did not run
==================

The clean run was stopped in the top's second ECO round, when the work
landed. The rounds after it, the top's swap stage, revision B's top, the
sign-off runs and the own checks were not reached. The top's ECO rounds
were written for the misses of the earlier top, one round at a time, and
the first round did not bring the rebuilt top's setup closer (section 4),
so whether the four rounds close it is not known. The next work is to
read the first round's worst paths and the shift repair's cells, and to
let the run go on from the second round.
