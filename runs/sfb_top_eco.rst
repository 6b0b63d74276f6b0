.. ============================================================================
.. sfb_top_eco.rst
.. Record of the top's timing ECO runs on the routed relay-column top
.. ============================================================================

===========================
Top timing ECO on the lanes
===========================

Both runs start from ``6_final`` of run ``sfb_top_lanes_route`` (commit
``3062998``, runs/sfb_top_lanes.rst), whose sign-off before any ECO (run
``sfb_top_lanes_6final``) read -69.0 ps of setup at SS, -16.0 ps of hold at
FF, -28.2 ps at SS and 631 slew misses. The stage is
``flow/scripts/top_eco.tcl``, run at 8 threads.

1 Run sfb_top_eco_1: every repair, 5,302 nets routed again
==========================================================

The script of commit ``0cc9048``. Its own figures before routing, timed on
the old wires of the nets that it changed:

.. code-block:: text

   eco: routed, before the edit: SS setup -69.0 ps, SS hold -28.4 ps,
        FF setup 201.9 ps, FF hold -16.0 ps, 631 slew
   eco: 8 clock delay buffers added, 13 taken out
   eco: after the clock balance: SS hold 2.7 ps, FF hold -2.6 ps
   eco: after setup repair: SS setup -26.2 ps   (25 cells resized)
   [INFO RSZ-0038] Inserted 294 buffers in 232 nets.
   [INFO RSZ-0032] Inserted 826 hold buffers.
   eco: after hold repair: SS hold 14.8 ps, FF hold 1.0 ps
   eco: 5302 nets to route again

Detailed routing took 14,241 markers in its first pass down to 4 in 12
passes, about 2 hours. The stage then stopped when it read the SDC a second
time after its extraction (OpenSTA keeps an input delay with a reference
pin); the database, DEF, netlist and SPEF were written before that, and the
stage no longer reads the SDC again.

Sign-off of it (``signoff run signoff/sfb_top.toml -D top_stage=7_1_eco
--out build/signoff/sfb_top_eco1 --only timing,layout,lvs -j 5``, run
``sfb_top_eco1``, the database renamed ``7_1_eco``):

.. code-block:: text

   setup/func/SS   -1466.0 ps, 337 of 17,290 endpoints
                   land_data[26] of receive buffer 0 into receive buffer 2's
   hold/func/FF    -138.0 ps, 357 endpoints, req_valid[0] -> u_partition_0
   slew/func/SS    462 pins over 320 ps, worst 4.632 ns (wire28702/A)
   capacitance     37 pins over 46.08 fF, worst 129.7 fF
   clocks          one clock pin at 60.4 ps of slew at TT (limit 60)
   grid, lvs       VDD to VSS shorts at two clock pads (M1 at 101.277,
                   204.930 um), whose rail pieces were cut off; ir could not
                   run on the cut grid
   routing         the 4 router markers: two shorts of partition 0's
                   req_valid nets with the partition's obstruction at its
                   west edge, one spacing pair on M6 at the east edge
   verdict         SIGNOFF FAIL: 8 passed; failed grid, ir, slack, clocks;
                   routing and lvs on the pending list

Causes, read in the database and the DEF:

- The net from partition 0's new clock pad to its clock pin (12 um apart in
  the strip) was routed down M7 over partition 0 into the channel below it
  and back, about 200 um: 53 fF, 516 ps of slew, and partition 0's clock
  241 ps late. The nets of the slew buffers in the strip came back the same
  way (4.6 ns of slew at ``wire28702/A``). The global router, routing the
  changed nets incrementally, went round the strip, where the receive
  buffers' landing registers crowd M2 to M6.
- The short and the cut rail pieces were the clock pads of partitions 6
  and 7. Made in R0 in a flipped row, legalization turned them to MX in
  place, and the ECO's legalization wrapper, which gives back the
  orientation of routed cells that legalization mirrors in place, gave them
  R0 back, their VDD pin on the VSS rail.

Fixes (commits ``d3842ec``, ``0a0f5ce``): the ECO edits only what its
misses need (a branch more than 20 ps off its target, hold to a 4 ps
margin, no slew repair); a detoured buffer on a setup miss goes back
between its driver and load (the shift repair's buffer on ``req_valid[7]``
stood 76 um off its 8 um path and took 70 ps); clock pads stand beside
their driver; legalization gives back only an orientation legal in its row.

2 Run sfb_top_eco_2: the misses only
====================================

The script of commit ``d3842ec`` with the pad placement of the commit after
it. Its own figures before routing:

.. code-block:: text

   eco: 2 clock delay buffers added, 11 taken out
   eco: after the clock balance: SS hold -1.5 ps, FF hold -2.6 ps
   eco: 4 hold buffers taken off setup paths
   eco: 1 detoured buffers on setup paths moved back:
        shift_hold_0_u_partition_7_req_valid27677 {151.9 um}
   eco: after setup repair: SS setup -46.7 ps   (46 cells resized, 9 pin swaps)
   [INFO RSZ-0032] Inserted 115 hold buffers.
   eco: after hold repair: SS hold 10.0 ps, FF hold 1.0 ps
   eco: 0 cells mirrored by legalization in place keep their orientation
   eco: 781 nets to route again

The setup figure before routing is that of ``req_valid[7]``'s path on its
old wires, which still run through the moved buffer's old site.

Detailed routing went from 1,586 markers in its first pass to 3 in 12
passes, in about 1 hour 40 minutes (30 minutes for each of the first two
passes). The 3 markers are of classes that stood before the ECO: a spacing
pair on M6 against partition 6's obstruction at its east edge (194.86,
179.14 um) and the short of partition 0's ``req_valid`` shift-hold net
with partition 0's obstruction at its west edge. The stage's own figures
after extraction:

.. code-block:: text

   eco: after the edit, extracted: SS setup -24.1 ps, SS hold 7.6 ps,
        FF setup 204.2 ps, FF hold -5.1 ps, 629 slew

Sign-off of the final database (``signoff run signoff/sfb_top.toml -j 10``,
run ``sfb_top_eco2``):

.. code-block:: text

   pass    lock, size, placement, structure, design, crossings, equiv,
           parasitics, corners, bench (16 of 16), grid, rtl, coverage,
           power, macros, gatesim (24 of 24), lvs (7 of 8: only its pending
           row, which no longer fails), ir
   ir      VDD 1.13 %, VSS 1.25 % (limit 1.5 %)
   slack   setup/func/SS -24.1 ps, 149 of 17,290 endpoints, TNS -1.655 ns
             u_l2_port.line_q[22] -> u_l2_port.stage_x[2]
           setup at TT and FF met
           hold/func/FF -6.2 ps, hold/func/TT -0.2 ps, one endpoint:
             req_valid[1] -> u_partition_1; hold at SS met
   slew    629 pins over 320 ps at SS, worst 593.6 ps (_25698_/A); 52 at
           TT, 29 at FF
   routing the 3 router markers
   clocks  16 of 16; mutants, sdc, constrained, exceptions pass
   drc     no marker outside the 15 rules that stock blocks break, on 366
           sampled windows of 1,827 (its pending row, which no longer
           fails, is removed with the lvs row)
   verdict SIGNOFF FAIL: 24 passed; failed drc, lvs (their pending rows
           only) and slack; routing, electrical and record on the pending
           list (runs/excerpts/sfb_top_signoff.txt)

Against the routed top before the ECO, setup at SS improved by 44.9 ps and
hold at FF by 9.8 ps, the grid and LVS pass, and the slew misses stand as
they were (631 before, 629 after).


3 Run sfb_top_eco_3: the second round, swaps in place
=====================================================

The first round's database still missed setup at SS by 24.1 ps, hold at FF
by 6.2 ps on one endpoint, and the slew limit on 629 pins, and its first
run had shown that nets changed in the strip come back round its
congestion. The second round (``ECO_ROUND=2``, stage ``8_eco`` on ``7_eco``
and its extraction, the stage of commit ``de89fe0``, at 8 threads)
therefore mends what it can without new wires. The
kit's SLVT cells have the RVT and LVT cells' outline and pin shapes (their
LEFs differ only in the threshold implant's layer), so a swap keeps every
routed wire:

- The 629 slew misses had 231 drivers: 198 scan registers (``SDFHx1`` in
  RVT, the receive buffers' landing and entry registers, whose QN drives a
  data load and the next register's SI about 100 um away), 30 repeaters
  (``BUFx16f``) of the scan outputs' chains down the east edge, and three
  others. Each driver was swapped to SLVT.
- A scan register that still drove a miss took the next strength
  (``SDFHx2``, one site wider); a repeater net still over the limit (about
  165 um a stage) got a buffer of its driver's kind halfway. The resizer's
  ``repair_design`` stops on the routed database with RSZ-0074, so the
  stage places these buffers itself.
- The cells of each path that missed setup at SS were swapped, largest
  delay first, until the path met 5 ps, except cells whose pins had less
  than 10 ps of hold slack.
- Hold was repaired to 6 ps, since the first round's changed nets lost its
  4 ps when they were routed again.

A first trial of the round let legalization move the neighbours of the new
and upsized cells, which made 2,224 nets to route again; it was stopped
before detailed routing, and every unchanged cell is now held in place
while legalization runs. The run's own figures before routing:

.. code-block:: text

   eco: routed, before the edit: SS setup -24.1 ps, SS hold 5.5 ps,
        FF setup 205.5 ps, FF hold -6.4 ps, 629 slew
   eco: 0 clock delay buffers added, 0 taken out
   eco: 231 drivers of slew misses swapped to SL            104 slew
   eco: 37 scan registers upsized: SDFHx2 (all 37)          29 slew
   eco: 21 cells on setup misses swapped to SL              SS setup 6.7 ps
   eco: 29 wires given a buffer at their middle             0 slew
   [INFO RSZ-0032] Inserted 287 hold buffers.
   eco: after hold repair: SS hold 11.2 ps, FF hold 4.7 ps
   eco: 43674 unchanged cells held in place during legalization
   eco: 757 nets to route again

Detailed routing went from 6,405 markers in its first pass to 3 in 12
passes (971, 689, 124, 44, 19, 18, 12, 12, 3, 3, 3), in about 2 hours 20
minutes; the whole stage took 2 hours 35 minutes. The 3 markers are the two
classes that stood before both rounds, at the same places: the spacing pair
on M6 of the east edge's scan-output net ``net18648`` against partition 6's
obstruction (194.86, 179.07 um), and the short of partition 0's
``req_valid`` shift-hold net with partition 0's obstruction at its west
edge (8.02, 740.35 um). In the DEF the second net reaches the partition's
M4 pin by an M7 run on the partition's west edge line, whose V6 via's M6
enclosure enters the M6 obstruction that the top draws over each partition;
the M5 tracks west of the edge carry the other ``req_*`` ports. The stage's
own figures after extraction:

.. code-block:: text

   eco: after the edit, extracted: SS setup 6.2 ps, SS hold 10.8 ps,
        FF setup 206.1 ps, FF hold 4.4 ps, 24 slew

The 24 pins over 320 ps at SS (an own STA session on ``8_eco`` with its
SPEF) lie between 320.0 and 378.6 ps: 15 on the nets of seven RVT
registers that met the limit before routing (landing, entry and relay
registers, 320 to 329 ps), 7 on the nets of five landing registers already
in SLVT (320 to 333 ps), and 2 at scan-output repeater stages that had not
been halved (370 and 379 ps). Each of the first and last kind takes an SLVT
swap without new wires; the second kind needs the next strength.

Sign-off of the second round's database (``signoff run signoff/sfb_top.toml
-j 10``, run ``sfb_top_eco3``, on commit ``e362dd9``; its GDS streamed with
the SLVT cells' LEF and GDS):

.. code-block:: text

   pass    lock, size, placement, structure, design, equiv, coverage,
           bench (16 of 16), macros, rtl, power, gatesim (24 of 24), lvs,
           ir, mutants, drc (366 sampled windows), clocks (16 of 16),
           constrained, exceptions, sdc, levels, goals, corners, crossings,
           parasitics, grid
   slack   every item met: setup/func/SS +6.2 ps
             (u_evict_arbiter.out_line[24] -> the combining buffer's entry
             gate), hold/func/FF +4.4 ps, hold/func/SS +11.1 ps; the check
             fails only because its four pending rows no longer fail
   slew    24 pins over 320 ps at SS, worst 378.6 ps (wire18520/A); 2 at TT
           and FF
   routing the 3 router markers
   verdict SIGNOFF FAIL: 26 passed; failed slack (its stale pending rows
           only); routing, electrical and record on the pending list
           (runs/excerpts/sfb_top_signoff.txt)

Against the first round's database (run ``sfb_top_eco2``), setup at SS went
from -24.1 to +6.2 ps, hold at FF from -6.2 to +4.4 ps, and the slew misses
from 629 to 24; DRC (with the SLVT cells), LVS, IR and the clocks still
pass. The stale slack rows were removed from signoff/pending afterwards.

4 Run sfb_top_eco_4: the third round, not finished
==================================================

The third round (``ECO_ROUND=3``, stage ``9_eco`` on ``8_eco`` and its
extraction, the stage of commit ``78dbaef``, at 4 threads beside the
sign-off run ``sfb_top_eco3``) took the same steps for the 24 slew misses
and routed the nets of the 3 router markers again from the start, each
marked net made known to the global router by connecting one of its pins
again. Its own figures before routing:

.. code-block:: text

   eco: routed, before the edit: SS setup 6.2 ps, SS hold 10.9 ps,
        FF setup 205.6 ps, FF hold 4.4 ps, 24 slew
   eco: 0 clock delay buffers added, 1 taken out   (relay 0, 20.2 ps off)
   eco: after the clock balance: FF hold -1.2 ps
   eco: 9 drivers of slew misses swapped to SL              9 slew
   eco: 5 scan registers upsized: SDFHx2                     2 slew
   eco: 2 wires given a buffer at their middle              0 slew
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: after hold repair: SS hold 10.9 ps, FF hold 4.2 ps
   eco: 41 nets to route again
   eco: 2 nets with the source stage's router markers to route again

The removed relay pad changed a clock net and cost the hold at FF that
nine buffers then mended. Detailed routing of these 43 nets left 800
markers after its first pass (about 50 minutes at 4 threads), many more
than the edit itself explains, and 514 at 60% of its second pass about 45
minutes later, when the run was stopped so that the session could end
between runs. ``9_eco`` was not written, and nothing of it is judged.
The make rule of the stage stands, and ``TOP_FINAL`` names ``8_eco``.

5 Run sfb_top_eco_5: the third round again, at the markers' causes
==================================================================

Before the third round ran again, the two marker sites and the stopped
trial were read:

- The detailed router re-routes every net from its guide in its first pass
  (track assignment took 357,183 wires in run ``sfb_top_eco_4``), whatever
  the stage changed. The trial's 800 markers after that pass were of that
  whole route (mostly M1 and M2 spacing in the rows), not of its 43 nets;
  the second round's first pass had left 6,405.
- Partition 0's ``req_valid`` pin stands on the west edge at y = 743.76 um,
  beside its port (0, 743.76 um) and port buffer. The shift-mode hold
  buffers of that pin, which ``insert_buffer -load_pins`` placed at the
  partition's origin, stood 21 um south, in the channel under the
  partition, and the net went down to them and back up. It reached the pin
  by M7 along the side margin, where M3 and M5 keep a tenth of their
  tracks, and its V6 via on the edge line entered the M6 obstruction. Of
  the buffer chains onto partition pins whose source stands within 20 um
  of the pin, this was the only one with such a detour.
- ``net18648``, a scan-output repeater wire down the east margin, also
  came off M7 beside the partition's edge, and its M6 stub's end stood
  within spacing of partition 6's obstruction.

The round's second trial (``ECO_ROUND=3``, stage ``9_eco`` on ``8_eco``,
the stage of commit ``b00edc0``, at 8 threads) therefore changed three
things (settings ``eco_clock_balance``, ``eco_pin_buffers_beside`` and
``eco_route_halo``):

- No clock balance: the trial's one removed relay pad had cost 1.2 ps of
  hold at FF and nine hold buffers, for a spread that sign-off's port-skew
  limit allows.
- A chain of single-load buffers onto a partition pin whose source stands
  within 20 um of the pin and which detours more than 20 um goes onto the
  straight way, its last buffer outside the pin's edge: the two
  ``req_valid`` hold buffers now stand at x = 3.24 and 5.02 um beside the
  pin. Their path had 11.9 ps of hold at FF in shift mode before the move.
- While the detailed router runs, M6 strips 0.2 um wide beside each
  partition's west and east edges keep the router's M6 off the edge lines;
  they are taken out again when it has finished, so that the routing check
  judges the wires against the partitions' own obstruction.

The edits were judged first at global route (``ECO_STOP_AT_GROUTE=1``):
26 nets to route again and 1 marked net, against 41 and 2 in the trial. The
run's figures:

.. code-block:: text

   eco: routed, before the edit: SS setup 6.2 ps, SS hold 10.9 ps,
        FF setup 205.6 ps, FF hold 4.4 ps, 24 slew
   eco: no clock balance in this round
   eco: 2 buffers moved beside the partition pins that they drive
   eco: 9 drivers of slew misses swapped to SL              9 slew
   eco: 5 scan registers upsized: SDFHx2                     2 slew
   eco: 2 wires given a buffer at their middle              0 slew
   eco: after hold repair: SS hold 10.9 ps, FF hold 4.4 ps  (no buffer)
   eco: 44020 unchanged cells held in place during legalization
   eco: 26 nets to route again
   eco: 1 nets with the source stage's router markers to route again
   eco: 16 M6 strips of 0.2 um beside the partitions' west and east edges

Detailed routing went from 712 markers after its first pass to none in 7
passes (263, 194, 17, 3, 3, 0) in 1 hour 31 minutes; the stage took about
1 hour 45 minutes. After its extraction:

.. code-block:: text

   eco: after the edit, extracted: SS setup 6.4 ps, SS hold 11.3 ps,
        FF setup 205.5 ps, FF hold 5.4 ps, 1 slew and 0 capacitance violations

The one slew pin was ``gen_receiver[2].u_evict_receiver.land_line[20]``'s
SI at 320.05 ps against 320, driven by an RVT register of receiver 4 (a
scan hop between two receive buffers).

6 Stage 9_1_swap: the last slew pin, in place
=============================================

The swap stage (``flow/scripts/top_swap.tcl``, stage ``9_1_swap`` on
``9_eco``, run ``sfb_top_swap_1`` of commit ``9a32c3d``) swaps the driver
of each slew miss to SLVT where its pins have 10 ps of hold slack, times
the result on the routed wires, and fails if a miss is left or a slack
falls below zero. It places and routes nothing, and extracts the unchanged
wires again for the stage's own SPEF:

.. code-block:: text

   swap: routed, before the swaps: SS setup 6.4 ps, SS hold 11.3 ps,
         FF setup 205.5 ps, FF hold 5.4 ps, 1 slew
   swap: 1 drivers swapped: gen_receiver[4].u_evict_receiver.gen_entry[2].word[63]
         SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL
   swap: after the swaps: SS setup 6.4 ps, SS hold 11.3 ps,
         FF setup 205.5 ps, FF hold 5.4 ps, 0 slew and 0 capacitance violations

``TOP_FINAL`` names ``9_1_swap``, the top's final database.

7 Fourth round: hold against the derated views
==============================================

Cause. The partition's Liberty views had been written without the SDC's
derates, which ``write_timing_model`` leaves out, and at an ideal clock
edge, where the top delivers 34 to 84 ps of transition to the partitions'
clock pins (probe run ``partition_view_derate_probe``). Sign-off at the top
times each partition by its view, so the third round's pass held the
partitions' inputs to less hold than the partitions need.

Fix in the views (``flow/scripts/partition_views.tcl``, commit ``f1b137d``):
each corner's view is written at the late clock transition that the top
delivers (85, 55 and 40 ps at SS, TT and FF), and each input's setup and
hold values move by the difference of its worst slack without and with the
derates (doc/integration.rst, section 1). The FF view now asks 133.3 ps of
hold at ``req_valid``, where the derated partition at a 39 ps clock edge
needs 133.2 ps. The core reset keeps its hold check for shift mode.

Before. On these views the third round's ``9_1_swap`` (probe run
``top_on_views_probe``, runs/excerpts/top_on_views_probe.txt) missed hold
at 1,424 of the partitions' request inputs at FF (worst -16.8 ps), 312 at
TT (-16.6 ps) and 160 at SS (-39.5 ps), and at ``core_rst_n`` into
partition 0 in shift mode at FF (-21.2 ps); no setup miss. At each
partition's ``req_valid`` the sum of setup and hold slack at SS is only
13.8 to 20.7 ps, so the delay that FF hold asks for (twice as much at SS,
for a buffer) does not fit under partitions 0 and 1's setup at SS.

The round (``ECO_ROUND=4``, stage ``10_eco`` on ``9_1_swap``, run
``sfb_top_eco_6``, 8 threads) keeps the third round's settings (no clock
balance, buffers beside the partition pins, M6 strips while routing) and
repairs hold to 4 ps in both modes.

- Its first trial was stopped before detailed routing. The shift repair set
  the core reset's minimum input delay to the lower of the SS and FF mean
  arrivals as one number, so at SS the partitions' reset pins, whose hold
  check the views now carry, read about 250 ps early (-252.9 ps). The
  repair put that delay on the reset and its functional setup at SS fell
  to -125.3 ps. Its delay-buffer loop, which does not look at setup, would
  also have taken the request inputs left for want of setup room.
- The second trial leaves the partitions' reset pins out of the resizer's
  shift repair and gives them delay buffers against their slack at FF
  alone, and the loop takes only paths from the reset ports
  (``repair_shift_hold`` in ``flow/scripts/top_load.tcl``).

.. code-block:: text

   eco: routed, before the edit: SS setup 6.4 ps, SS hold -39.7 ps,
        FF setup 205.5 ps, FF hold -16.8 ps
   [INFO RSZ-0046] Found 1534 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1422 hold buffers.
   eco: after hold repair: SS hold -21.4 ps, FF hold -16.8 ps
   shift: partitions' reset pins' hold at FF 13.4 ps after repair
   eco: 4228 nets to route again

Detailed routing went from 547 markers after its first pass to 159, 151,
8 and 0, in about 1 hour 40 minutes. After its extraction:

.. code-block:: text

   eco: after the edit, extracted: SS setup 6.2 ps, SS hold -20.7 ps,
        FF setup 205.5 ps, FF hold -17.0 ps, 0 slew and 0 capacitance violations

The partitions' reset pins read +13.4 ps at FF in the flow, where the
number for the mean arrival stands; sign-off's reference pin and its
derate read the same path 34.6 ps worse (-21.2 ps on ``9_1_swap``), so the
flow added no buffer there. ``TOP_FINAL`` names ``10_eco``.

Sign-off of ``10_eco`` (runs ``sfb_top_eco6`` and ``sfb_top_revb_eco6``
with ``--record``, commit ``6de8311``; runs/excerpts/sfb_top_eco6.txt)
fails only its slack check, at both revisions. Setup +6.2 ps at SS, no slew
miss (worst 318.0 ps), DRC on 366 sampled windows, LVS, IR drop (1.13%
VDD, 1.25% VSS), the clocks, gate simulation, equivalence, mutants and the
bench pass, and revision B's frozen check passes on the new layout. The
hold misses left:

.. code-block:: text

   fail hold/func/SS: -0.020675 ns, req_valid[6] to u_partition_6/req_valid; 8 of 17312 endpoints miss
   fail hold/func/TT: -0.016617 ns, req_valid[1] to u_partition_1/req_valid; 6 of 17312 endpoints miss
   fail hold/func/FF: -0.015675 ns, req_valid[1] to u_partition_1/req_valid; 5 of 17312 endpoints miss
   fail hold/shift/FF: -0.019874 ns, core_rst_n to u_partition_0/core_rst_n; 6 of 17322 endpoints miss

They are the partitions' ``req_valid`` (a port buffer and the pin, with
the round's hold buffers where setup allowed them) and partition 0's reset
pin. The ``req_valid`` misses cannot all be mended by delay at the top:
the FF miss of partitions 0 and 1 (-13.7 and -15.7 ps) needs about twice
that delay at SS, where their setup had 17.4 and 30.2 ps on the third
round's database (probe run ``top_on_views_probe``). The cause is the
port budgets' reference pin, whose clock path does not share the derated
555 ps of insertion ahead of the partitions' pins, together with
``req_valid``'s short internal paths, which set its hold need while its long
ones set its setup need. The fix belongs inside the partition (delay on the
short paths) or in the top's tree (less insertion ahead of the partitions).
The reset pin has room (+29.7 ps of shift hold at SS, over 300 ps of
setup) and needs only the flow's reference changed and a round more. They
stood in signoff/pending.

Closed inside the partition. The fifth top round was not run. The
partition's third timing ECO (runs/partition_eco_3.rst) put the delay on
``req_valid``'s short paths and on ``core_rst_n``'s path into the reset
synchronizer, and the views written again from it ask 25.4 ps (FF) and
54.0 ps (SS) less hold at ``req_valid`` and 34.7 ps less at ``core_rst_n``,
with ``req_valid``'s setup need 0.8 ps higher at SS. On them the unchanged
``10_eco`` meets hold at both pins (run ``sfb_top_slack_eco3``, both
revisions): +9.7 ps at FF, +19.1 ps at TT and +33.3 ps at SS at
``req_valid``, +13.9 ps in shift at FF at partition 0's ``core_rst_n``. The
top's worst hold is then +4.7 ps at FF, at ``req_lod[198]`` into partition
6, and its setup stays at +6.2 ps.

