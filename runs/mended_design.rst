.. ============================================================================
.. mended_design.rst
.. Record of the mended RTL, constraints and flow, and their new layout
.. ============================================================================

=======================================
Mended design and its layout, first run
=======================================

Six defects were found in both revisions by simulation at the top's ports
and by reading the constraints and flow. Each is mended at its cause in
commits ``532bf87`` to ``0fb0bb4``, each with a check that failed before
the mend. Two of the mends left cases that they did not cover, which
commits ``99c726d`` to ``f9e594b`` mend (section 3). The mends change the partition's RTL (Steer and Merge), the top's
RTL (relays, flush control, descriptor copy), both shift SDCs, the top's
functional SDC and the top's floorplan, relay and abstract scripts, so both
levels are laid out again from their sources rather than by ECO. This
record gives the checks and the part of the new layout that has run
(sections 4 to 6): the partition routed with no marker, its timing ECO
with a route of only the edited nets, its clock ECO, and a sign-off run
of the result that does not pass.

1 Defects, mends and checks
===========================

The following table gives each defect, its mend and the check that shows
it. The before figures are from the RTL or scripts of commit ``67b9045``
(``8e98c2d`` for the combined flush, ``532bf87`` for the shift SDC).

=====================  ==================================  ===================================  ==================================
Defect                 Mend                                Check                                Before and after
=====================  ==================================  ===================================  ==================================
Region size at an APB  the descriptor copy keeps each      top bench ``region_hold`` (in the    fourth small quad 87,423 cycles
reset                  map's region size until the map is  ``apb_reset`` run)                   after acceptance, fifth 169,977;
                       copied again                                                             now one per cycle behind the
                                                                                                large quad
Eviction credits       a Steer cycle that fits what is     ``evict_pressure`` at both levels    latencies up to 235 edges,
                       left of its reservation issues at   (new partition run, a phase of the   ``latency_cycles`` 79 (partition)
                       once; a waiting cycle raises the    top's ``workload``)                  and 72 (top); now 10 at both,
                       acceptance threshold                                                     seeds 1 to 5
Column multicycles     bare registers in each relay on     own check ``column_registers.py``    280 of 280 pin bits without a
                       ``flush_req``, ``cfg_valid``,       (also a landing step)                bare register at both ends; now
                       ``cfg_region_log2`` and                                                  280 of 280 with one
                       ``flush_done``; exceptions removed
Drop-count snapshot    no reset on ``drop_snapshot``       top bench ``drop_snapshot`` (in the  9 of 24 reset offsets read 0 with
                                                           ``core_reset`` run)                  the flush shown done; now none
Combined flush         the flush records that it owes an   top bench ``combined_flush`` (in     MAP_CTRL write done during the
                       APB reset and holds the copy        the ``apb_reset`` run)               flush, 32 lines at the new
                                                                                                address; now none
Top clock pin          pin inside the north edge;          own check ``layout_targets.tcl``     ``core_clk`` outside, 11 abstract
                       abstracts clipped at both levels                                         rectangles beyond the size; now
                                                                                                none (scratch top floorplans)
Shift timing           scan enable held at the scan        own check ``shift_links.tcl`` (also  7,881 of 10,372 scan inputs
                       flops' SE pins in both shift SDCs   a landing step)                      without a hold check (placed
                                                                                                partition); now none
=====================  ==================================  ===================================  ==================================

The combined flush was found while the APB reset's documentation was
mended: a ``CONTROL.flush`` written after an APB reset and before the
reset's own flush started was served by that flush with the descriptor
hold off.

With the old shift SDC the placed partition had 6,641 endpoints with a hold
check in shift mode. With the new one it has 22,310, so 15,669 endpoints
had gone untimed, most of them the scan inputs behind clock gates.

The sign-off command's design and bench groups pass at both levels on the
new benches (14 and 16 items). The own checks ``column_probes`` (12 runs
with every probe, 3 ``reset_skew``, 3 ``reset_lead``) and ``reset_xcheck``
at both levels pass on the mended RTL. The partition's coverage and
mutants (run ``fn_partition``) pass with 99.3% of lines, 98.6% of
branches, 29 of 30 mutants and 18 of 20 in control. Two of its three
survivors lie in the changed Steer logic (11, the acceptance term of
``room_after_accept``, and 107, the credit term of the stall prediction).

2 Top relays on the placement views
===================================

A scratch run of the top's stages on the placed partition's views (run
``top_preview_2``, four threads, a clone of commit ``2a710ca``) found the
inverter behind each relay's new ``flush_req`` and ``cfg_*`` registers
lifted into the strip with the top's other loose gates. Each path then ran
600 um north and back to the partition's pin:

.. code-block:: text

   gen_relay[7].u_evict_relay.flush_req$_DFF_P_/QN  1184.4
   wire20320/Y (x 100.5, y 102.3)                   1224.9
   _42937_/Y (INVx13, x 86.7, y 818.1)              1839.9
   u_partition_7/flush_req                          2315.4   slack -617.1

The relay's cells are now found backwards from the partition's
``flush_req`` and ``cfg_*`` pins as from ``evict_ready``, and a cell that
drives a partition pin stands over that pin (commit ``0fb0bb4``). The
following table gives the tree stage's figures on the placement views.

======================================  ==================  ==================
Figure at the tree stage (SS, func)     ``2a710ca``         ``0fb0bb4``
======================================  ==================  ==================
Cells in each relay                     153                 187
Setup WNS                               -617.1 ps           -185.3 ps
Failing setup endpoints                 1,257               485
Worst endpoint                          ``u_partition_7``   ``u_partition_0``
                                        ``/flush_req``      ``/req_valid``
======================================  ==================  ==================

The remaining misses are the partitions' ``req_valid`` (-185.3 ps), relay
7's long hop (-162.0 ps) and ``l2_ready`` (-151.6 ps), on views that carry
no routed partition. The hold figures of this run include the partitions'
inputs, which the placement views leave out of hold repair.

3 Two further mends
===================

The following table gives the two cases that the first mends left, their
mends and checks. The before figures are from the RTL of commit
``aead2de``.

=====================  ==================================  ===================================  ==================================
Defect                 Mend                                Check                                Before and after
=====================  ==================================  ===================================  ==================================
Region size at the     the full copy that follows an APB   top bench ``drops_after_copy`` and   ``DROP_COUNT`` +40 for ten
full copy after an     reset leaves every map's region     ``region_after_copy`` (in the        one-line quads, three small quads
APB reset              size while ``cfg_valid`` is high    ``apb_reset`` run)                   open 2,001 edges after the large
                       (``99c726d``)                                                            one; now +10, and 1 to 8 edges
Eviction credits of    a quad reserves eight entries and   eight-update quads in                ``latency_cycles`` 35 at both
quads of eight         returns four one cycle after Line   ``evict_pressure`` (partition) and   levels (24 of 41 and 195 of 328
updates                split takes it in one cycle, and    in the top's ``workload``            such quads late); now 10
                       the queue holds 64 entries
                       (``2a32a74``, ``656650f``)
=====================  ==================================  ===================================  ==================================

The depth was found by bench trials on the partition. With the return
taken straight from Line split's walk, 56 entries gave 0.871 quads per
cycle in the workload run, 60 gave 1.000 and 64 also kept the conflicts
run's quads of more than four updates within their Steer cycles. With the
return from a register, 60 entries give 0.926 and 64 give 1.000. Synthesis
of the partition gives 52,958 cells and 12,542 flops, against 47,399 and
10,372 before.

Both benches' latency judges were stricter than specification section 4.1
once the reservation moved: a quad accepted while a quad ahead held Steer
for a bank conflict, and still in Footprint C, could not close up behind
it and completed up to 3 edges later than the judge allowed, which is what
4.1 allows. Both judges now count those edges. The partition's function
run ``fn_partition3`` (lock, design, bench, coverage, mutants, at commit
``59d39df``) passes with 99.27% of lines, 98.66% of branches, 30 of 30
mutants and 19 of 20 in control (survivor 92, in the flush's idle term).

4 Partition layout
==================

The first placement (run ``partition_route_5a``, commit ``73fb746``) took
the one-cycle return straight from Line split into Steer's credit adder.
That path ran from Line split's ``continuing`` register through the walk's
end test, the adder and the request buffer's ready register:

.. code-block:: text

   before setup repair: WNS -130.7 ps, TNS -4435.2 ps
     -130.7  u_line_split.continuing$_SDFFE_PN0P_/QN   u_line_split.cursor_x_next_last[0]$_DFF_P_/D
     -114.5  u_line_split.continuing$_SDFFE_PN0P_/QN   u_steer.steer_stall$_SDFF_PN0_/D
     -104.9  u_line_split.continuing$_SDFFE_PN0P_/QN   u_steer.credits[6]$_SDFF_PN1_/D

The return now comes from a register (commit ``656650f``), and run
``partition_route_5`` (commit ``656650f``, eight threads) placed with
-4.5 ps before repair. The floorplan sizes the outline at 52% of the cells
and macros as before, which now gives 197.10 x 98.55 um (51.94% at the
outline) against the 186.84 x 93.42 um of the freeze. The locked die-area
goal (17,280 to 17,630 um2) is therefore listed in ``signoff/pending``.

=============================  ====================  ====================
Figure                         RTL of ``532bf87``    RTL of ``656650f``
=============================  ====================  ====================
Synthesized cells              47,399                52,958
Outline                        186.84 x 93.42 um     197.10 x 98.55 um
Setup before repair (SS)       -12.2 ps              -4.5 ps
Tree stage setup (SS)          -47.0 ps              -50.2 ps
Tree stage hold (FF)           +6.4 ps               +7.2 ps
Global routing                 36 extra iterations   stopped after 2 h 13 min,
                                                     326 extra iterations
=============================  ====================  ====================

Global routing did not converge. The router ran its extra iterations four
times over, each time after it had dropped the spacing rule of one of the
eviction queue's entry clocks, and it was stopped. A probe routed the tree
stage's database with no congestion iteration to read where the demand
lies (4,976 overflow against 1,384 for the RTL of ``532bf87``, and 879 on
the placed database before the tree). The following excerpt gives the
overflow summed over 20 um squares, south at the bottom:

.. code-block:: text

   y\x    0    20    40    60    80   100   120   140   160   180
   80     0     0     0     0     0    20     0    54    33     0
   60     0     0     0     0     0    75    86    75   347     2
   40     0     0     1    14     2   324  7575  8155  5614     0
   20     0     0     0    27     0   257    30   135   327     8
    0     0     0     0     0     1    82     0    60    26     0

Nearly all of it lies in the channel between the north and south banks,
where the 6,035 cells of the eviction queue stand among the banks' decide
and write logic, and the sources listed at those cells are the queue's
column data and its 64 entry clocks. The tree multiplies the demand by
5.7, against 1.4 times in the old layout: each of the 64 entries has a
clock gate whose 89 flops stand far apart, so each entry clock gets a
tree of its own across the channel.

Placement trials, each through the tree stage with three or four threads
and routed by the same probe, gave the following figures. The one-row
trials set the height that the floorplan script needs for stacked banks
above the core's, so that all four banks stand along the south edge and
the logic has the whole north part of the east 60%.

============================================  ==============  ==================
Trial                                         Overflow        Tree stage setup
============================================  ==============  ==================
As run: front 40%, density 0.62, clusters 20  4,976           -50.2 ps
Front 30%                                     6,705           -20.0 ps
Density 0.56                                  3,494           -58.1 ps
Clusters of 30 within 60 um                   4,968           -61.0 ps
Density 0.50                                  3,182           -92.4 ps
Banks in one row along the south edge         3,336           -67.1 ps
Banks in one row, density 0.56                2,759           -33.4 ps
============================================  ==============  ==================

The density 0.56 trial was also routed in full at eight threads: its
global routing ran 99 extra iterations in 37 minutes, dropped the spacing
rule of one entry clock and was stopped. The one-row trial at density 0.56
was then routed in full (run ``partition_route_6``, eight threads, commit
``f9e594b`` with the two settings). Its global routing ended with no
overflow after 43 extra iterations:

.. code-block:: text

   Total          2050705        848813           41.39%             0 /  0 /  0
   groute: after global routing: setup WNS -270.6 ps TNS -17026.5 ps, hold WNS -111.5 ps TNS -13445.4 ps
   groute: after repair: setup WNS -41.9 ps TNS -86.4 ps, hold WNS -8.5 ps TNS -13.9 ps
   5_1_grt SS: clock mean 396.1 ps, all registers 350.8 to 563.7 ps, port registers -41.1 to -1.7 ps from the mean
   5_1_grt: slew violations 21, capacitance 0

The RTL of ``532bf87`` had -41.7 ps of setup and +10.1 ps of hold at the
same stage, its registers' clock from 301.8 to 407.2 ps and no slew
violation. Both settings are now the flow's (banks in one row, placement
density 0.56). Detailed routing, at eight threads, ended with no violation
after 1 h 43 min (26,588, 5,378, 4,536, 212, 11 and 0 violations by
iteration; 485,022 um of wire, 716,820 vias, 24.2 GB at its peak), against
20,480 after the first iteration for the RTL of ``532bf87``.

The run's stages up to the tree ran at three threads and global and
detailed routing at eight, from a working tree of commit ``f9e594b`` whose
settings gave the one-row floorplan by a stacked height of 200 um in place
of the flag ``banks_stacked``. The same stages were made again at eight
threads at commit ``9fd1d07``: the floorplan, scan, grid, placement and
both tree databases were equal byte for byte to the run's, so the routed
databases were carried over, and every later stage ran at that commit's
flow with the changes named below.

5 Partition from detailed routing on
====================================

The final stage ``6_final`` (fill and extraction) gave the following
figures (stage report, functional mode):

.. code-block:: text

   6_final_func SS: setup WNS -46.3 ps TNS -114.2 ps, hold WNS 9.9 ps TNS 0.0 ps
   6_final_func FF: setup WNS 124.4 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -5.1 ps
   6_final_func SS: clock mean 371.9 ps, all registers 323.8 to 528.8 ps, port registers -47.9 to -2.3 ps from the mean
   6_final_func: slew violations 57, capacitance 0

The two worst setup endpoints are the enables of the eviction queue's
output and spare clock gates (-46.3 and -42.0 ps), from the ``evict_ready``
pin through its input buffer and one gate. The pin lies at x = 99.3 um on
the north edge and the gates at x = 138 to 141 um, and a clock gate is
clocked 211 ps before the partition's mean. The next are the output
register's inputs from the read slots (-14.5 ps), through a chain of three
buffers with 238 ps of slew. Twelve of the 57 slew misses are SE pins of
the queue's entry clock gates on one branch of the scan enable (581 ps
against the 320 ps limit, 31 ps at the branch's driver): the branch runs
60 um from the driver at the north edge to the gates, and the resizer,
which times a net that it has not routed by its wire-load estimate, does
not see it.

Trials on the extracted database, with the wires kept: the LVT cell of
the clock gates' footprint took the two enables to -25.2 and -23.5 ps, and
a BUFx2 on each gate's clock pin as well to +3.5 and +5.8 ps, with the
read-slot paths at +0.2 ps. The buffer clocks the gate and its registers
about 29 ps later at SS; those registers drive the ``evict_*`` pins and
stood 58 ps before the mean. The timing ECO now takes these steps in
order (commit ``4386272``): LVT drivers for slew misses as before, the
resizer's slew repair with the scan enable freed, a buffer at the
centroid of the loads that still miss on each net, the enable drivers
moved beside failing gates as before, the LVT gate and then the buffer on
its clock pin, and the resizer's setup repair on the extracted wires,
before the hold repair of the port paths. The cells that an edit adds or
resizes to another footprint have their nets routed again.

Run ``partition_eco_4`` (commit ``4386272``, eight threads) gave the
following figures. The ECO's closing check stopped it, since setup still
missed:

.. code-block:: text

   eco: 57 pins over the slew limit, 7 drivers to LVT (...)
   eco: slew violations after the swaps 27
   eco: 1 cells added or resized on nets over the slew limit (load_slew12663)
   eco: slew violations after the buffers 17
   eco: 2 nets with loads over the slew limit buffered at those loads
   eco: slew violations after the load buffers 0
   eco: 2 clock-gate enable drivers moved beside their gates (_82771_ _82772_)
   eco: 2 clock gates to LVT (u_evict_queue.u_output_gate.u_gate u_evict_queue.u_spare_gate.u_gate)
   eco: 2 clock gates delayed by a buffer on the clock pin (eco_gate_delay12666 eco_gate_delay12667)
   eco: after setup repair: setup WNS 3.5 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -5.1 ps
   eco: 16 hold buffers on the port paths (...)
   eco: 77 cells moved by legalization
   eco: removed 0 buffers, rerouting 183 nets
   detailed routing: 2,323, 1,310, 1,265, 864, then 849 markers in each of
                     passes 5 to 64 (1 h 16 min after one DRT-1231 retry)
   7_eco SS: setup WNS -35.5 ps TNS -89.2 ps, hold WNS 32.5 ps TNS 0.0 ps
   7_eco FF: setup WNS 129.8 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   7_eco: slew violations 0, capacitance 0

Slew and hold are met on the extracted wires. The setup miss is
``evict_ready`` to ``u_evict_queue.evict_valid`` (-37.9 ps) and
``spare_valid`` (-35.3 ps): the spare gate's enable driver, moved 40 um
to its gate, left the NOR2 that feeds both it and these registers driving
the wire (9.8 fF, 84 ps of slew), behind two hold cells. The ECO now
moves a driver only where a gate still misses after its LVT cell and
clock-pin buffer (commit ``57376a6``), which in this database is none.

Of the 849 markers, 313 are metal spacing, 282 shorts, 189 end-of-line
keep-outs and 65 cut and end-of-line spacing; 346 lie on M2, 204 on M4,
111 on M3 and 70 on M1. They lie in the west part of the partition, away
from every edited cell, and 397 of them name a clock net, most against a
supply rail beside a clock gate's or clock buffer's pin (for example
``u_request_buffer.spare_clock`` at x = 9.0 um, y = 50.0 um on M1 and M2,
whose cells neither moved nor changed orientation). The ECO routes
globally again in full after an edit, and the detailed router then passes
over the whole block. Two further runs were stopped in the first pass of
detailed routing: ``partition_eco_5`` (the move last, and the clock nets of
cells moved by legalization routed again) had 444 markers at 30% of it, as
``partition_eco_4`` had 532 there, and ``partition_eco_6`` (with an
incremental global route of the changed nets instead) had 9,942. The
routing of untouched nets changed: ``u_request_buffer.spare_clock``, a
clock net with the tree's non-default rule, runs on M3 and M4 between
vias at its pins in ``6_final`` (DEF), and on M2 beside the rail after the
ECO. The detailed router therefore routed nets again that no edit had
freed, as its 20-minute passes over the whole block also show, and the
markers stand where its new routes of clock nets meet the rails. Why it
did so, and why the run on the RTL of ``532bf87`` converged, has not been
found. The routing stage runs ``pin_access`` ahead of its global route
and the ECO does not; the ECO of commit ``57376a6`` with ``pin_access``
added (probe ``partition_eco_pin_access``, a working-tree change, not
committed) had 439 markers at 30% of its first pass, as without it, and
was stopped. A probe with no edit at all (``partition_reroute_probe``: the
routed ``6_final`` without fill, the ECO's full global route, then the
detailed router) had 158 markers at 30% and 240 at 70% of its first pass,
and was stopped: the full route again after the ECO makes markers of its
own on the unedited block, and the edits add to them.

The probe's script, run with the partition stage's environment at eight
threads, was this (it is not in the flow):

.. code-block:: tcl

   source $::env(FLOW_DIR)/scripts/load.tcl
   source $::env(FLOW_DIR)/scripts/partition_stage.tcl
   read_libraries
   read_db $build_dir/6_final.odb
   set_flow_environment
   remove_fillers
   foreach {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
   global_route -congestion_iterations $groute_iterations
   detailed_route -output_drc probe_drc.rpt -droute_end_iter 1 -verbose 1

Three further ways of routing the edit were run at twelve threads on the
edits of commit ``57376a6`` (210 nets edited, 94 cells moved by
legalization):

* ``partition_eco_7`` (commit ``8e2f551``): every signal and clock wire
  destroyed, ``pin_access``, a full global route and a detailed route from
  its guides, as the routing stage does. It routed the block with no
  marker (19,668 after the first pass, none after the eighth), but the new
  wires moved its timing by tens of ps: -50.4 ps of setup at SS (a
  broadcast of ``evict_valid`` through two placement buffers of fanout 33
  and 39), -68.1 ps of hold at FF (an entry clock of the eviction queue
  whose new wire gave its second buffer 118.7 ps at FF) and 101 slew
  misses up to 569 ps. A route of the whole block is a new draw, which
  the repairs made on the old wires do not cover.
* ``partition_eco_guides`` (a working-tree trial): no global route; the
  edited nets were given guides over their pins' box on M1 to M5, and the
  other nets kept the guides of the routed database. The detailed router
  again passed over the whole block: 528 markers at 30% of the first pass,
  a DRT-1231 retry, then 2,214 after the first pass and 2,330 at 20% of
  the second, where it was stopped.
* ``partition_eco_held``: every routed net of the edited database held as
  special wiring of the same shapes in a DEF of its own
  (flow/scripts/def_held_nets.py), which the routers leave as it is, so
  that a session on it routes only the 210 edited nets. The first round
  went from 725 markers to 4 shorts in six passes; each short lay between
  an edited net and a held one. A second round with those four held nets
  freed as well ended with none, and the routed nets were spliced back
  into the edited DEF. Each round took about eight minutes, most of it in
  reading the DEF and in pin access.

The ECO stage now routes so (commit ``d6b173c``): the edit session saves
``7_0_edit`` and its DEF, flow/scripts/eco_held_route.sh runs up to three
rounds and frees the held nets that each round's markers name, and a
third session fills, extracts and checks the spliced result. Run
``partition_eco_8`` (that commit, 12 threads) repeated the trial's rounds
exactly (4 markers, then none) and gave:

.. code-block:: text

   7_eco SS: setup WNS -4.6 ps TNS -8.2 ps, hold WNS 33.4 ps TNS 0.0 ps
   7_eco FF: setup WNS 144.1 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
   7_eco SS: clock mean 372.7 ps, all registers 324.1 to 529.4 ps, port registers -48.4 to -2.3 ps from the mean
   7_eco: slew violations 0, capacitance 0
   eco: req_valid hold gain at FF 47.9 ps, need 17.7 ps
   eco: req_valid hold gain at SS 83.5 ps, need 22.7 ps
   eco: core_rst_n hold gain at FF 24.7 ps, need 21.9 ps

The setup miss is ``req_valid`` to the request buffer's head clock gate
(-4.6 ps): the port-path hold repair put an LVT buffer on the pin ahead of
its input buffer, and every cell of the path was LVT already. The
``steer_stall`` register from the same pin missed by 3.6 ps.

The clock ECO (run ``partition_clock_eco_8``, commit ``3134bcb``) gave
that gate its own LVT cell and swapped eight data cells; it closed at
+5.6 ps of setup at SS, +4.7 ps of hold at FF and +30.6 ps at SS, with the
port registers within 30.0 ps of the earliest at SS. The supply patch,
GDS and views followed. Sign-off run ``sfb_partition_eco8`` on that
partition found 530,044 supply pins on no net, since a database read from
a DEF has no global connection rules; the ECO's finish session now gives
them (commit ``1a06aa4``). Sign-off run ``sfb_partition_eco8b`` on the
rebuilt partition ended SIGNOFF FAIL with 24 groups passing, sign-off's
setup +2.7 ps and hold +4.7 ps among them, and four failing
(runs/excerpts/sfb_partition_eco8b.txt):

* routing and drc: 73 corner-to-corner spacing violations on M2 and M3
  in the router's check, 17 in the GDS deck. 65 of the 73 name a net that
  the held route routed (the 212 nets of the later edit's list were
  compared, which differs from the run's by the scan enable's two nets)
  beside another net. The detailed router does not keep corner spacing
  against special wiring, which the held nets were in its session;
* clocks: the port registers stand up to 48.1 ps from their mean at SS
  (limit 47.15 ps; 15 of 786, the earliest being the request buffer's
  head registers at 323.9 ps against a mean of 371.9 ps), and 18 register
  clock pins of the eviction queue have 102.7 ps of slew at TT against
  60 ps;
* electrical: the scan enable's port drives scan registers and a clock
  gate with no buffer between. It stood so in ``6_final``; the routing
  stage's repair leaves the port buffer out under case analysis. The ECO's
  edit now puts those loads behind a buffer of their own (commit
  ``56c0869``). Its edit ran (212 nets edited, five loads behind the
  buffer), and its routing rounds were stopped unfinished at the end of
  the work.

6 Top on the placement views
============================

A scratch run of the top's stages (run ``top_preview_3``, four threads,
commit ``73fb746``, on the placement views of the partition with the
return straight from Line split) took the wider partition: its floorplan
gave a die of 212.592 x 906.660 um with partitions of 196.560 x 98.280 um.
After the tree it had -154.7 ps of setup at SS with 382 failing endpoints,
against -185.3 ps for ``top_preview_2``. Its hold figures include the
partitions' inputs, which the placement views leave out of hold repair.

Run ``top_preview_4`` (four threads, commit ``9fd1d07``, on the placement
views of the current partition, whose placement is that of
``partition_route_6``) gave after the tree:

.. code-block:: text

   func SS setup: WNS -187.8 ps TNS -21136.4 ps (448 failing)
   func FF hold:  WNS -51.4 ps TNS -50842.2 ps (2292 failing)
   clock core_clk SS: 6760 registers, mean 1096.2 ps, from 1076.4 to 1125.0 ps
    -187.8  req_valid[0]                                       u_partition_0/req_valid
    -181.9  gen_relay[7].u_evict_relay.fwd_line[4]$_DFF_P_/QN  gen_receiver[7].u_evict_receiver.land_line[4]$_DFF_P_/D
    -123.4  l2_ready                                           u_l2_port.spare_addr[24]$_DFFE_PP_/D

Relay 7's long hop launches at 1,199.5 ps and is captured at 1,017.8 ps,
so 182 ps of the clock's spread lies against it, and its path carries a
chain of seven placement buffers of 16 ps each with loads of 1.4 fF
before the receiver. On the routed partition's views the top of the RTL
of ``532bf87`` had -76.2 ps after the tree (runs/sfb_top_lanes.rst), so
the placement views' figures at the partition pins are not a measure of
the final top; the relay's clock and buffer chain are top-level findings
that have not been acted on.

7 What did not run
==================

On the mended RTL the partition's timing ECO, clock ECO, supply patch,
views and one sign-off run have run (section 5), and the partition is not
signed off. Its second build (section 8) stopped in the timing ECO's held
route. There is no revision B ECO on it, no top on its final views,
and no sign-off run of the other three configurations. The last
signed-off layouts are those of the RTL of commit ``67b9045``. The clock
spread that grew from 338.5 to 400.6 ps after the tree to 350.8 to
563.7 ps after global routing (323.8 to 528.8 ps extracted, the latest
registers in the eviction queue's entries) has not been read path by
path.

8 Partition built again, to the ECO's held route
================================================

The build folder was empty, so the partition was built again from its
sources (run ``partition_route_7``, flow of commit ``8ce7980``, eight
threads): every figure up to detailed routing equalled those of
``partition_route_6`` (global routing with no overflow, -41.9 ps of setup
and -8.5 ps of hold after its repair, the same clock spread), and detailed
routing again ended with no violation. Extracted, ``6_final`` again had
-46.3 ps of setup at SS, -4.3 ps of hold at FF and 57 slew misses.

Sign-off's clock group, run alone on that ``6_final`` from a copy of the
configuration that names it (``sfb_partition_route7_clocks``,
runs/excerpts/sfb_partition_route7_clocks.txt), failed as the ECO's
sign-off had:

* port registers at SS: 47.9 ps from the mean clock arrival against
  47.15 ps, 11 of 786, the earliest being request-buffer registers at
  324.0 ps against a mean of 371.9 ps;
* clock slew at TT: 102.6 ps against 60 ps on 17 register clock pins of
  the eviction queue's entries (such as
  ``u_evict_queue.g_row[10].g_column[2].word[29]``), in both modes.

So both clock misses stand in the routed partition before any ECO. The
flow's stage reports apply the 60 ps clock slew limit at SS and FF only
and count none there; why those pins exceed it at TT alone has not been
found.

The timing ECO at commit ``9d54edb`` (run ``partition_eco_9``, excerpt
runs/excerpts/partition_eco_9.txt) added a step to its edit: of 790 port
registers, those more than 40 ps before the mean at SS or FF took a clock
buffer on their leaf net, 11 in all; the scan enable's five direct loads
went behind a buffer of their own; 402 cells moved in legalization, and
716 nets were edited. The held route's first round left 4 markers, and the
second, with 8 nets freed, none. Its routing rounds now end only when the
router's own checker, run on the spliced routing with every net an
ordinary one, names no broken rule between a routed net and another:

* over the whole partition at once the checker took 49 GB and the kernel
  stopped it, which stopped the stage;
* run in 32 boxes, it read 1,009 markers, 907 of them in the box's own
  share of the die; 800 of those lay within 0.05 um of the checker's own
  tile lines (3.99 um, seven global-routing cells, from the die's origin)
  and lay between held nets that the full route had left clean, and the
  other 107 were all corner-to-corner spacing between a net that the
  round had routed and another, naming 175 nets to route again.

The checker now leaves out markers along its tile lines. The third round,
which would route those 175 nets again, has not run: the work stopped
there, and the clock ECO, supply patch, views and sign-off of this build
have not run.


9 Clock-pin slew behind the clock gates
=======================================

The build folder was empty again, so the partition was built a third time
from its sources (run ``partition_route_8``, flow of commit ``57a9c3d``,
eight threads). Its figures equal those of ``partition_route_6`` and
``partition_route_7`` through global routing:

.. code-block:: text

   4_cts: after repair: setup WNS -33.4 ps TNS -82.3 ps, hold WNS 7.5 ps TNS 0.0 ps
   5_1_grt SS: setup WNS -41.9 ps TNS -86.4 ps, hold WNS 34.1 ps TNS 0.0 ps
   5_1_grt FF: setup WNS 134.4 ps TNS 0.0 ps, hold WNS -8.5 ps TNS -13.9 ps
   5_1_grt SS: clock mean 396.1 ps, all registers 350.8 to 563.7 ps, port registers -41.1 to -1.7 ps from the mean
   5_1_grt: slew violations 21, capacitance 0

Its detailed routing took 58 minutes for the first pass (26,629
markers), 79 for the second (5,227) and 76 for the third (4,610), at
eight threads, and was stopped 14 minutes into the fourth (3,370 markers
at 40%), so that the work could end between runs. ``6_final`` and every
stage after it did not run in this build. From an empty build folder the
partition thus takes more than five hours to its routed database, before
the ECO's edit, routing rounds and checks.

The clock slew that sign-off's clock group found at TT on the eviction
queue's entry registers was read on ``4_cts`` and ``5_1_grt`` in scratch
runs of OpenROAD with the SS, TT and FF libraries loaded, the functional SDC and
the same clock-path limit of 60 ps as the flow:

* the timer's slew check (``report_check_types -max_slew``, which the
  flow's stage reports use) named no clock pin at any of the three
  corners, while the pin that sign-off named,
  ``u_evict_queue.g_row[10].g_column[2].word[29]``, had 132.6 ps at SS on
  the global router's wires. The check with ``set_max_transition
  -clock_path`` names no pin behind a clock gate, so the flow's stage
  reports could not see these pins at any corner;
* that pin hangs on a leaf net below its entry's clock gate:
  ``clkbuf_3_1__f_u_evict_queue.g_row[10].g_column[2].entry_clock``, a
  BUFx16f driving nine registers spread over 17 x 25 um, with 27.3 fF of
  wire against 3 to 4 fF of pins. The buffer's own output slew is 35 ps;
  the rest is the wire's resistance to the far registers, which a larger
  driver does not mend;
* read pin by pin (``flow/scripts/clock_pin_slew.tcl``: every register,
  clock-gate and macro clock pin, 12,565 in all, worst over the loaded
  corners), 95 clock pins on 14 leaf nets stood over 60 ps at SS on the
  global router's wires, 448 over 50 ps. The nets are entry leaves of the
  eviction queue, a leaf of the request buffer's spare clock (20 pins,
  98.6 ps) and leaves of the ungated register tree (up to 20 pins,
  93.4 ps).

The timing ECO's edit (commit ``299bea0``) now moves the loads over the
limit on each such net to a copy of the net's driver at their centroid,
fed from the driver's own input, so that they stay at the tree level of
their neighbours; a net driven by a clock gate would take the tree's
largest buffer instead. A scratch run of that step on ``5_1_grt``
made 14 copies and left no clock pin over 60 ps at SS, the worst being a
register file's read clock at 59.3 ps; the new nets had no wires in that
run, so the figure is an estimate. The clock ECO's closing check now
fails on any clock pin over the limit at SS, which bounds the typical
corner's figure on the same wires. Its lines, run alone on ``5_1_grt``
before any split, failed as they should:

.. code-block:: text

   clock eco: clock pins at SS and FF: 95 of 12565 clock pins over 60 ps, worst 132.6 ps at u_evict_queue.g_row[10].g_column[2].word[29]$_DFF_P_/CLK
   failures: {95 clock pins over the slew limit of 60 ps, worst 132.6 ps at u_evict_queue.g_row[10].g_column[2].word[29]$_DFF_P_/CLK}

The split has not run on extracted wires.

10 Make signoff through its misses, and the held route's rounds
===============================================================

From a clean checkout of commit ``d6f2ea6``, ``make signoff`` stopped at
``7_0_spliced.def``, the held route of the partition's timing ECO, with no
level signed off. The log of that failure was not at hand, and the
failure has not been reproduced here from the same commit. Read from the
script, the stage stopped whenever markers stayed after its last round,
and also whenever a round's markers named a supply net: the script freed
every net that a marker named, and the next round's DEF writer stops on a
freed net that is not in the DEF's NETS section. Both now differ
(commits ``50e543f`` and ``cdf231c``):

* a closing check that fails records its miss and its figure in the
  stage's miss file (``build/LEVEL/misses/STAGE.txt``,
  flow/scripts/flow_miss.tcl). A stage run alone stops on it, as before;
  ``make signoff`` runs with ``FLOW_MISSES=record``, goes on with the
  stage's outputs to the sign-off command at every level, and fails at
  its end on any recorded miss (``make flow-misses``) as on any level
  short of SIGNOFF PASS. With markers left, the held route keeps the
  candidate with the fewest checker markers, or the last round's routing;
* the held route frees only signal nets, matches the router's plain
  names to the DEF's escaped ones and stops on a name that the DEF does
  not hold;
* after a checker pass the next round routes only the nets that the
  checker names, on the last candidate. The rounds had routed every
  edited net again from the edit's DEF with the freed nets added, so
  each round met as much held wiring as the first and the checker's
  corner-spacing markers (107 on ``partition_eco_9``) had no reason to
  fall. Up to ten rounds; they end when a round would route the same DEF
  again.

flow/tests/flow_misses_test.sh, a landing check, runs both modes, the
marker readers and the rounds on a three-net DEF with a stand-in for the
router: 28 cases, each bad input failing; the earlier round script fails
its case that round 2 routes only the checker's net.

The build folder was empty, so the partition was built a fourth time
from its sources (run ``partition_route_9``, flow of commit ``d6f2ea6``,
eight threads). Every figure through extraction equals those of
``partition_route_6`` and ``partition_route_7``: global routing with no
overflow and -41.9 ps of setup and -8.5 ps of hold after its repair;
detailed routing with no violation after six iterations (26,588, 5,378,
4,536, 212, 11 and 0) in 2 h 1 min at a peak of 23.5 GB, against 1 h 43
min for ``partition_route_6``; extracted, -46.3 ps of setup at SS and
-4.3 ps of hold at FF. The first two iterations took 27 and about 35
minutes here, where ``partition_route_8`` took 58 and 79 with other runs
beside it.

The timing ECO's edit (``7_0_edit``, same flow) is the first on extracted
wires with the clock split of commit ``299bea0``:

.. code-block:: text

   eco: clock pins before the split: 80 of 12565 clock pins over 60 ps, worst 109.3 ps at u_evict_queue.g_row[10].g_column[2].word[29]$_DFF_P_/CLK
   eco: 11 leaf nets with clock pins over the slew limit split (eco_clock_split_copy0 ...)
   eco: clock pins after the split: 0 of 12565 clock pins over 60 ps, worst 59.8 ps at g_bank[0].u_bank.write_slot[4]$_DFF_P_/CLK
   eco: after setup repair: setup WNS 3.5 ps TNS 0.0 ps, hold WNS -62.2 ps TNS -659.8 ps
   eco: core_rst_n hold at FF 38.8 ps before, -10.1 ps after the repair, with its input 70.8 ps early
   eco: 510 hold buffers on the port paths (...)
   eco: 1113 cells moved by legalization
   eco: removed 0 buffers, 2007 nets edited

The figure after the split is the edit's estimate, since the split's nets
have no wires yet. Against ``partition_eco_9`` (the same edit without the
split: hold -7.9 ps after setup repair, 43 hold buffers, 402 cells moved,
716 nets edited), the edit now has hold misses of up to 62.2 ps after its
setup repair and takes 510 hold buffers; which paths the split moved has
not been read.

The held route (``FLOW_MISSES=record``, at eight threads, since
``THREADS=8`` on make's command line overrode the recipe's twelve) routed
the 2,007 edited nets in its first round in 29 minutes at a peak of
39 GB, leaving 72 markers (28 shorts, 32 end-of-line keep-out, 11 metal
spacing, one end-of-line spacing) that named 77 signal nets; no marker
named supply nets alone. Its second round, which routed all 2,007 nets
again with those 77 freed, took 28 minutes and left 14 markers on 9 more
nets. From these two rounds the rounds now route only the nets that the
last round's markers name, on its routing (commit ``394d4f5``), and the
rounds' thread count is ``ECO_THREADS`` (eight), which the command line's
``THREADS`` no longer overrides.

Run again with that script, the first round ended as before with 72
markers, and the splice of its routing stopped the stage: the net
``clknet_leaf_14_u_request_buffer.spare_clock`` had a driver and no load,
since the clock split had moved all its loads to a copy of its driver,
and the router gives such a net no wires. The splice's check stands as it
was at ``d6f2ea6``, so that commit's held route stops on this net too at
its first round without markers. The split now moves the driver itself
where every load misses (commit ``e9b2672``). The edit run again on
``partition_route_9`` (run ``partition_eco_10``) gave:

.. code-block:: text

   eco: clock pins after the split: 40 of 12565 clock pins over 60 ps, worst 84.4 ps at u_request_buffer.spare[315]$_DFF_P_/CLK
   eco: after setup repair: setup WNS 3.5 ps TNS 0.0 ps, hold WNS -62.2 ps TNS -642.4 ps
   eco: 484 hold buffers on the port paths (...)
   eco: 1083 cells moved by legalization
   eco: removed 0 buffers, 1946 nets edited

The edit times the moved driver's net on the extraction of its old
wires, which stay until the net is routed again; the worst of the 40 pins
over 60 ps is a register of the request buffer's spare clock, whose leaf
driver moved, but which nets the 40 lie on was not read. The clock ECO's
closing check judges them on the routed wires.

Its held route (eight threads) ran:

.. code-block:: text

   eco route: round 1, 0 nets freed on 7_0_edit.def, 59 markers
   def_held_nets: 59 markers name 69 signal nets, 0 markers name none
   eco route: round 2, 69 nets freed on 7_0_base_1.def, 6 markers
   def_held_nets: 6 markers name 4 signal nets, 0 markers name none
   eco route: round 3, 4 nets freed on 7_0_base_2.def, 0 markers
   eco check: 1382 markers read in 32 boxes, 822 of them in their own share along the checker's tile lines (3.99 um) left out, 381 kept
   def_held_nets: 381 markers, 6 between a routed net and another, 375 left out
   eco route: round 3, the checker names 8 nets in 6 markers

The first round routed the 1,946 edited nets in 31 minutes; the second,
routing only the 69 nets that the first one's markers named, took 10
minutes at a peak of 12.3 GB and left 6 markers (2 shorts, 3 end-of-line
keep-out, 1 metal spacing) on 4 nets. The third, routing those 4 nets,
took 3.5 minutes and left none, and the router's checker on its candidate
took 5 minutes. All 381 markers that the checker kept are corner spacing,
and every one names a net that rounds 1 to 3 routed (1,983 nets); but
the script counted as routed only round 3's four nets, so it named 6
markers and left the other 375 out as markers among held nets. The
checker now judges every net that any round routed (commit
``faf0cac``), so the route stands at 381 corner-spacing markers after
three rounds, against 107 after two rounds of 716 nets on
``partition_eco_9``. The run was stopped in its fourth round so that the
work could end between runs; the rounds after it, the clock ECO, supply
patch, views and sign-off of this build did not run, and ``make
signoff`` has not run to its end at any commit since ``d6f2ea6``.
