.. ============================================================================
.. sfb_top_lanes.rst
.. Top runs with the hop lanes held on M7, the channel rails fed, and the
.. timing ECO on extracted wires
.. ============================================================================

==================================================
Top runs: lanes on M7, channel rails, ECO balance
==================================================

Causes read in run ``sfb_top_relays``
=====================================

The sign-off run ``sfb_top_relays`` (runs/sfb_top_column_reset.rst) failed
setup, hold, IR drop and slew. Its layout (run ``sfb_top_strip50_route``,
commit ``3ad63d6``), its SPEF and sign-off's paths were read for the cause
of each class:

- **Hop lanes off M7.** A scan of the DEF's routed wires found 179 of the
  2,583 hop nets routed through the side margins beside the partitions on
  M3 and M5, not on their M7 lanes over the partitions. Each such stage of
  about 100 um took 80 to 113 ps at SS, against about 30 ps on M7. The
  forward and credit paths of relays 4 to 7 failed on them (-226.9 ps on
  the credit return, -142 ps on the forward line). Relay 7's
  ``credit_return`` register stood in the strip about 205 ps of wire and
  buffers before its lane began.
- **Clock on extracted wires.** The flow's last stage had no timing after
  detailed routing. On the extracted wires the south half of the clock
  spine was about 50 ps faster than its estimate, and the north spine's
  nets carried 17 to 19 fF of coupling against 1 to 2 fF on the south's
  (from the SPEF). Sign-off references the ports' delays to the mean
  register arrival, so the south partitions and relays came early.
- **IR drop in the channels.** The M5 straps ended at the macro grid's
  1.08 um halo, which lies exactly on the lower rail of each channel's
  first row, where the relays stand. Those rails were fed only from the
  die's edges, and the drop along them rose linearly to 17.4 mV at
  x = 100 um.
- **Shift hold on the core reset.** ``core_rst_n`` into the core reset
  synchronizer's first stage, which is clocked 138 ps after the mean
  register arrival that sign-off takes as the input's reference; the
  flow's shift repair left the reset ports out.
- **Slew.** The output buffers of the scan outputs and the relays'
  registers and hop repeaters drove extracted loads above the estimate by
  which the tree stage had repaired them, and no repair ran after routing.
- **DRC classes.** The deck's markers were read by window. The GCUT.AUX.1
  and most GATE.S.1 markers stood where a window's clip cut a shape; the
  real GATE.S.1 markers came from 14 one-site fillers beside the macro
  halos. V6.M7.AUX.2 comes from the 0.544 um M7 strap's 3 x 7 via array,
  which stands 16 nm inside the strap's edges; sign-off lists that rule
  among a stock block's classes. The LIG.LISD.S.7 markers (258) all lie
  inside the partitions, the class of the passing partition.

Fixes in the flow
=================

Commits ``06cec39``, ``3cfe1c6`` and ``9715d5c``:

- the side margins get a global-routing adjustment of 0.9 on M3 and M5,
  so that the hop nets keep their M7 lanes (``set_top_routing_adjustments``,
  used by the route and ECO stages);
- the credit-return registers of the south lanes move to their lanes'
  starts, as the landing registers moved to their lanes' ends;
- the clock trunk, its split and both spines route with triple spacing on
  M4 to M7 (non-default rule ``clock_trunk``);
- the macro grid's halo is 0.54 um in y, so that the M5 straps reach the
  channels' first rows: in a scratch grid the rail at y = 405.27 um got 33
  via stacks (3 before) and the VSS rail at y = 301.86 um got 30;
- the shift-mode hold repair includes ``core_rst_n``, with its minimum
  input delay set to the mean register arrival (the smaller of SS and FF);
- every detailed placement of the top leaves no one-site gap;
- the timing ECO stage (``7_eco``) reads its own extraction, balances the
  clock on the extracted wires (pads added to early branches, tree pads
  removed from late ones, partition branches against the top's mean and
  relays against their receive buffers' landing registers less 20 ps,
  within 12 ps, up to six rounds), repairs setup, slew and capacitance,
  then hold in both modes, and routes the changed nets again; it is the
  top's final database.

A trial of M7 straps 0.288 um wide, whose via arrays stand flush with the
strap, doubled the straps' resistance; the straps went back to 0.544 um,
and V6.M7.AUX.2 stays the stock class that sign-off lists.

Run ``top_lanes`` (commit ``9715d5c``, cut off)
================================================

``make final-top PARTITION_VIEWS=final THREADS=8`` on the signed-off
partition's views. Figures are the flow's, setup at SS, in ps:

.. code-block:: text

   place: before setup repair   WNS -369.4  TNS -66,362
   bus:   1,081 landing cells and 7 credit-return registers moved to their lanes
   cts:   before repair         WNS -236.9  1,005 endpoints
   cts:   after repair          WNS -78.2   TNS -996, 38 endpoints
                                (worst gen_receiver[7] land_line[23])
   cts:   hold repair           4,851 buffers
   shift: hold                  -333.8 before, +0.3 after (35 buffers)

The shift figure shows a weakness of the repair: with the input's minimum
delay at the smaller of the two corners' mean arrivals, the repair at SS
asks for the difference between the corners' means (about 380 ps) more
than sign-off does, so ``core_rst_n`` carries delay buffers that sign-off
does not need.

The machine shut down during the route stage's detailed routing, and the
build folder was lost with it; the run has no routed result.

ECO trial on the routed top of run ``sfb_top_strip50_route``
============================================================

The ECO stage of commit ``3cfe1c6`` on the routed database of run
``sfb_top_strip50_route`` (which still has its hop nets on M3 and M5), in
a scratch build with 4 threads:

.. code-block:: text

   clock balance:  18 pads added, 3 tree pads removed; every branch within 12 ps
   setup SS:       -226.9 -> -189.1
   hold FF:        -8.6 -> -0.4 (7 hold buffers removed from setup paths first)
   hold SS:        -5.8 left
   nets routed again: 2,005

Two faults showed. The shift repair's first form, a reference pin on
``core_rst_n``'s minimum input delay, moved its maximum delay too (setup read
-950 ps); the repair now sets a number. Detailed routing stopped after
about 30 minutes on DRT-1231 at a receive-buffer register's SE pin that the
edit had not touched, and the retry found no instance, since the log names
the pin with escaped brackets as the database stores it; the retry now
looks the name up as logged. The trial was not run again.

Run ``sfb_top_lanes_route`` (commit ``3062998``)
================================================

``make eco-top cts-top PARTITION_VIEWS=final THREADS=8`` on the rebuilt
partition's views (runs/partition_route_4.rst), from synthesis. The ECO
stage's script is that of commit ``ce17719``, which gives back the
orientation of cells that legalization mirrors in place. Figures are the
flow's, setup at SS and hold at FF, in ps:

.. code-block:: text

   place: before setup repair   WNS -354.3  TNS -30,817.8
          after repair          WNS -108.9  11 endpoints (u_partition_0/req_valid, ideal clock)
   bus:   1,051 landing cells and 7 credit-return registers moved to their lanes
   cts:   top registers 944.7 ps, partition registers 937.7 ps at SS
          after repair          WNS -76.2  TNS -957.8, 30 endpoints
                                (worst gen_receiver[7] land_line[23])
          hold repair           2,192 buffers, -15.1 left (u_partition_0/req_valid)
   shift: hold                  -375.4 before, +3.2 after (20 buffers)
   groute: first pass           no gcell over capacity
          repair                WNS -42.8  21 endpoints (u_partition_0/req_valid)
          hold repair           714 buffers, +0.1
          after the second, fresh global route: setup WNS -62.3, hold WNS -6.8
   droute: markers by pass      13,607  3,117  2,421  218  33  8  8  ...  3  3
           (12 passes, 2 h 27 min at 8 threads, 17.3 GB peak; 3 markers left)
   eco:   routed, extracted     SS setup -69.0  SS hold -28.4  FF hold -16.0, 631 slew misses
          clock balance         8 delay buffers added, 13 taken out, 4 rounds;
                                every branch within 12 ps (partitions 1 and 5 at +11.5
                                and +11.6, relay 2 at -10.0)
                                -> SS hold +2.7, FF hold -2.6
          3 hold buffers taken off setup paths
          setup repair          SS -26.2, one endpoint (u_partition_7/req_valid); 25 cells resized
          slew repair           294 buffers on 232 nets, 439 slew misses left in the flow's count
          hold repair           826 buffers; SS hold +14.8, FF hold +1.0
          shift hold            -2.3 -> +1.0
          legalization          2 cells moved off the partitions, 2 mirrored in place and given back
          5,302 nets to route again
          droute: 11,702 markers after its first pass (about 40 minutes at 8 threads)

The tree stage's hold repair needed 2,192 buffers against 4,851 in run
``top_lanes`` on the earlier partition's views.

Sign-off of the routed database before the ECO (run ``sfb_top_lanes_6final``)
=============================================================================

``signoff run signoff/sfb_top.toml -D top_stage=6_final --out
build/signoff/sfb_top_route -j 5`` on ``6_final`` of run
``sfb_top_lanes_route``, beside the ECO stage; the rebuilt partition's
final views (after its LVT swap) were read. Results as they stood when this
record was written:

.. code-block:: text

   pass   lock, size, placement, structure, equiv, crossings, design, grid,
          parasitics, corners, macros, power, rtl, bench (16 of 16),
          coverage, gatesim (24 of 24)
   ir     VDD 1.13 % (7.91 mV), VSS 1.25 % (8.74 mV), limit 1.5 %
          (run sfb_top_relays: 2.49 % and 2.96 %); the check failed only on
          the two pending rows that no longer fail, which are removed
   slack  setup/func/SS -69.0 ps, 213 endpoints
            gen_receiver[1].count[1] -> u_evict_arbiter.out_data[12]
          setup/func/TT passes (its pending row is removed)
          hold/func/SS -28.2 ps, 274 endpoints, req_valid[4] -> u_partition_4
          hold/func/FF -16.0 ps, 336 endpoints, req_axis_v[224] -> u_partition_4
   lvs    the partition cell differs from its GDS

Sign-off's setup figure equals the ECO stage's own extracted figure
(-69.0 ps), and the hold misses lie on partition 4's inputs, whose branch
the ECO's clock balance found 84.3 ps late. The credit-return miss of run
``sfb_top_relays`` (-226.9 ps) is gone with the hop lanes held on M7.

The LVS fault was read in the GDS: inside the top's GDS the partition
cell held every standard cell twice (``INVx1_ASAP7_75t_R`` 51 shapes in
the library and in the partition's GDS, 102 in the top's) and its via
cells twice, since the stream merges the cell libraries' GDS and the
partition's GDS, which define the same cells, by adding their shapes.
The top's final stream now merges a copy of the partition's GDS with its
library cells emptied and its own cells renamed
(``flow/scripts/gds_cell_refs.py``); a stream of this ``6_final`` so made
has every layer's shape count of the partition cell equal to its own GDS,
and ``signoff run ... --only lvs`` on it passed (7 of 7 items). The
stage's own ``6_final.gds`` still merges the old way; sign-off reads
``7_eco.gds``.
