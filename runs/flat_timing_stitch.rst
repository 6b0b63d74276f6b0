.. ============================================================================
.. flat_timing_stitch.rst
.. Flat timing with parasitics joined at partition pins
.. ============================================================================

====================================
Flat timing with stitched parasitics
====================================

The first run of the flat timing check on the routed databases (partition
``7_eco``, top ``6_final``, the sign-off exports of both netlists) failed
all four sessions on annotation, before any slack was judged:

.. code-block:: text

   Found 2494 unannotated drivers.
   Found 3701 partially unannotated drivers.

This run found the cause of both counts, changed the way the check reads
the parasitics, and showed the changed check failing once on a bad input.
It also ran the closing check of the partition's ECO stage on a bad input.

Cause
=====

The 3,701 partly annotated drivers are the drivers of the 3,701 top nets
that reach a partition pin (3,666 reach one pin and 35 reach two, 3,736
pins in all, or 467 for each instance). 840 of them are the partitions'
output buffers (105 for each instance) and 2,861 are top cells that drive
partition inputs. OpenSTA files a net's parasitic network under the highest
net that the net reaches through hierarchical pins, so the partition's
port net under ``u_partition_0`` and the top net on the far side of the pin
share one entry:

.. code-block:: text

   keying: u_partition_0/req_valid highest connected net net17571
   keying: u_partition_0/cpl_valid highest connected net net16404

Each read of a SPEF replaces the network of that entry. After the partition's
SPEF alone was read for ``u_partition_0``, the 467 drivers at its pins were
counted as partly annotated, the top's drivers among them, so the top's
drivers had found the partition's network. After the top's SPEF, the same
nets held the top's network, which ends at the pin node
``u_partition_0:req_valid`` and does not contain the partition's buffers.
The delay calculator then timed these nets with pin capacitance alone on
both sides. The following table gives the load that ``report_dcalc`` used
for the drivers of two of them, read in three ways.

==============================================  ==============  ============  ==================
Driver (net)                                    Partition SPEF  Then top's    Stitched
==============================================  ==============  ============  ==================
``hold17573/Y`` (``net17571``)                  2.255 fF        2.255 fF      2.904 fF, pi model
``u_partition_0/output5372/Y`` (``net16404``)   0.507 fF        0.507 fF      1.171 fF, pi model
==============================================  ==============  ============  ==================

The 2,494 unannotated drivers are outputs that have no net in the netlist:
1,576 dummy loads ``clkload*`` of the partitions' clock trees (197 in each),
342 of the top's, and 576 spare gates ``spare_*`` (72 in each partition). No
SPEF can annotate them, and they remain however the files are read.

Fix
===

``scripts/signoff/stitch_spef.py`` joins the two halves of every net at a
partition pin into one ``D_NET`` under the top net's name, with the
partition's nodes renamed into the instance and the pin node as the joint.
The check reads the partition's other nets under each instance path, the
top's other nets, and then the joined nets. The stitch takes 9 s and
600 MB and writes 150 MB.

.. code-block:: text

   stitch_spef: 8 copies of sfb_partition, 467 port nets each
   stitch_spef: 3701 top nets reach 3736 partition pins, 3736 joined, 0 port nets open at the top

The check now parses the listing of ``report_parasitic_annotation
-report_unannotated``. A partly annotated driver or an unannotated driver of
a net fails, an output without a net is counted apart, and an unread line
fails.

Result
======

``make own-checks OWN_CHECKS=flat_timing OWN_CHECKS_OUT=build/h_flat/out``
gave the figures below, in ps. The sessions took about 10 minutes each, two
at a time. The following table compares them with the first run.

==========================  ============  ============  ============  ============
Figure                      func SS       func FF       shift SS      shift FF
==========================  ============  ============  ============  ============
setup, before               -381.6        39.7          427.8         700.6
setup, stitched             -410.0        27.8          427.8         700.6
hold, before                28.3          2.2           -16.8         -12.6
hold, stitched              24.0          2.2           -16.8         -12.6
boundary setup, before      -381.6        39.7          5892.9        6424.9
boundary setup, stitched    -410.0        27.8          5896.5        6425.0
boundary hold, before       57.8          18.6          61.8          23.5
boundary hold, stitched     53.3          17.8          58.7          35.5
clock spread, before        93.2          41.7          -             -
clock spread, stitched      117.9         53.5          -             -
verdict, before             fail          fail          fail          fail
verdict, stitched           fail          pass          fail          fail
==========================  ============  ============  ============  ============

The clock spread is the furthest port register from the mean core clock
arrival of all port registers, which ``port_clocks`` holds to 47.2 ps. The
verdict is that of ``flat_timing``.

The worst setup path at SS still runs from ``u_partition_7``'s eviction
queue to the top's receiver, the eviction column, whose RTL change is in
progress:

.. code-block:: text

   Startpoint: u_partition_7/u_evict_queue.evict_valid$_SDFF_PN0_
   Endpoint: gen_receiver[7].u_evict_receiver.evict_ready$_SDFF_PN0_
   -410.05   slack (VIOLATED)

The joined wires make it 28 ps worse. They also delay the core
clock into the partitions, so the spread of the port registers' clock
arrival grows at both corners, and ``port_clocks FF`` now fails at 53.5 ps
against 47.2 ps. The mean partition insertion rose from 729.7 to 755.2 ps at
SS and from 420.9 to 433.0 ps at FF. The hold misses in ``shift`` are the
top's own APB reset synchronizer (``apb_rst_n`` to
``u_apb_reset_sync.stage_1``) and did not change.

Seen to fail
============

The stitched files were copied with the net ``net17571`` (``hold17573/Y``
to ``u_partition_0`` pin ``req_valid``) removed from ``boundary.spef``, and
the ``func`` sessions were run on the copy, for example:

.. code-block:: text

   PROJECT_ROOT=/work/main FLAT_MODE=func FLAT_CORNER=SS \
     FLAT_TOP_NETLIST=build/signoff/sfb_top/layout/final.v \
     FLAT_PARTITION_NETLIST=build/signoff/sfb_partition/layout/final.v \
     FLAT_SPEF_DIR=build/h_flat/demo_spef FLAT_OUTPUT=build/h_flat/demo/func_SS \
     sta -no_init -no_splash -threads 1 -exit scripts/signoff/flat_timing.tcl

   Found 2495 unannotated drivers.
    hold17573/Y
   Found 0 partially unannotated drivers.

   info  flat_timing func SS: 2494 outputs without a net, listed in open_outputs.txt
   info  flat_timing func SS: 1 drivers without parasitics, 0 partly without (first hold17573/Y)
   FAIL  flat_timing func SS: setup -410.0 ps, hold 24.0 ps, boundary_setup -410.0 ps,
         boundary_hold 53.3 ps; 1 drivers without parasitics, 0 partly without
         (first hold17573/Y); setup slack -410.0 ps; boundary_setup slack -410.0 ps
   exit 1

The report's other 2,494 lines (``clkload*`` and ``spare_*``) are left out
above. At FF, where the complete files pass, the missing net alone failed
the check:

.. code-block:: text

   info  flat_timing func FF: 1 drivers without parasitics, 0 partly without (first hold17573/Y)
   FAIL  flat_timing func FF: setup 27.8 ps, hold 2.2 ps, boundary_setup 27.8 ps,
         boundary_hold 17.8 ps; 1 drivers without parasitics, 0 partly without
         (first hold17573/Y)
   exit 1

The stitch itself was run on a copy of the partition's SPEF without the net
of port ``req_valid``, and stopped with exit status 1:

.. code-block:: text

   stitch_spef: 8 copies of sfb_partition, 466 port nets each
   stitch_spef: 3701 top nets reach 3736 partition pins, 3728 joined, 0 port nets open at the top
   stitch_spef: no partition net behind u_partition_0:req_valid
   ...
   stitch_spef: no partition net behind u_partition_7:req_valid

ECO stage closing check
=======================

The partition's ECO stage (``flow/scripts/partition_eco.tcl``) ends with a
check that no SS setup or FF hold miss is left after extraction. The check
is the script's last section and times the database that the same session
has just edited, so it cannot run without the rest of the stage. It was run
apart by a short driver in a scratch folder, which loads a database as the
stage does, skips the edit, and evaluates the stage script's section from
its ``Extraction and timing after the edit`` title to the end, as the file
holds it:

.. code-block:: tcl

   source $::env(FLOW_DIR)/scripts/load.tcl
   source $::env(FLOW_DIR)/scripts/partition_stage.tcl
   load_routed_stage 6_final func spef
   report_stage_summary 7_eco_before
   set stage_script [open $::env(FLOW_DIR)/scripts/partition_eco.tcl]
   set text [read $stage_script]
   close $stage_script
   set start [string first "# Extraction and timing after the edit" $text]
   set check_part [string range $text [string last "\n# ====" $text $start] end]
   puts "check part: [llength [split $check_part \n]] lines from partition_eco.tcl"
   eval $check_part
   puts "check part: passed"

The bad input was the unedited ``6_final`` database, linked with its SPEF
into the scratch folder, so that the extraction wrote its SPEF there and
``build/sfb_partition`` was only read. The environment was the one that the
flow's ``STAGE`` macro sets, with one thread:

.. code-block:: text

   LEVEL=sfb_partition FLOW_DIR=$PWD/flow BUILD_DIR=$PWD/build/h_flat/eco_check/bad \
     THREADS=1 openroad -no_init -no_splash -exit -threads 1 build/h_flat/eco_check/check_part.tcl

   check part: 21 lines from partition_eco.tcl
   7_eco SS: setup WNS -4.5 ps TNS -4.8 ps, hold WNS 22.6 ps TNS 0.0 ps
   7_eco FF: setup WNS 155.9 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps
   eco: after the edit, SS setup WNS -4.5 ps, FF hold WNS 2.2 ps
   Error: check_part.tcl, 13 eco: setup or hold is still missed
   exit 1

The same driver on ``7_eco`` passed (SS setup 6.7 ps, FF hold 2.2 ps, exit
0). The stage itself reported 6.1 ps after its edit. It had read its SDC,
whose port budgets come from the clock arrival, on ``6_final``'s
parasitics, which is the likely difference. Note that the check compares FF
hold with zero, although its comment speaks of the floor, which the edit
sets at 10 ps. FF hold is 2.2 ps on both databases, so a check against the
floor would fail the final partition too.

Not checked
===========

The joined net takes the grounded capacitance that each extraction put on
the pin node. Whether the pin's own shape is counted by both extractions was
not checked. Coupling between top wires over a partition and the wires
inside it is in neither file, since each level was extracted alone. Only
``func`` at SS and FF was run on the bad input. The outputs without a net
are only counted.
