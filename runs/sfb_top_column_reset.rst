.. ============================================================================
.. sfb_top_column_reset.rst
.. Top runs on the landing registers and on the column's reset registers
.. ============================================================================

===========================================
Top runs with landing registers and resets
===========================================

Two top runs on the routed partition's views (``PARTITION_VIEWS=final``,
8 threads). Figures are the flow's own, setup at SS and hold at FF in
functional mode, in ps.

Landing registers (run ``top_relay_landing``, commit ``ebe3624``)
=================================================================

The first run placed the relay column with bare registers at both ends of
each long hop. After the tree the long hop met in both directions, and the
worst path was the relays' reset:

.. code-block:: text

   cts: relay 7 registers 894.9 ps, receive buffers 915.4 ps at SS
   u_core_reset_sync.rst_n (clock 997.1 ps)  8 slew buffers at the strip   275 ps
   hop_shared_1 .. hop_shared_7 (one lane south)                             480 ps
   relay 7 credit and idle logic                                             130 ps
   gen_relay[7].u_evict_relay.idle/D (clock 865.0 ps)                     -186.5 ps

The synchronous reset crossed the column behind the strip's reset buffer
tree and the relay's logic in one cycle. The flow's repair placed the lane
after eight of the strip's buffers, since the synchronizer's output net
loads every strip register. Fix (commit ``8dfdaa6``): a register at the
strip drives the column alone, each relay takes it into a bare register of
its own (``keep`` stops synthesis merging the eight), and the receive
buffers take the same two-register delay, so relay and receive buffer still
leave reset at one edge. The stage was stopped after the tree; its route was
not kept.

Column reset registers (run ``top_column_reset``, commit ``8dfdaa6``)
======================================================================

The reset path left the worst list. What remained after the tree is spread
over four classes of path inside the strip and the column:

.. code-block:: text

   place: before setup repair: WNS -445.8 ps  (u_l2_port.line_q -> stage_high)
   place: after repair         WNS -115.8 ps  (u_partition_0/req_valid, ideal clock)
   cts:   after repair         WNS -141.3 ps  TNS -43,077.6 ps  975 endpoints
   cts:   hold after repair    -9.1 ps (5,318 hold buffers)

   failing endpoints after the tree, by start and end
     427  u_evict_arbiter -> u_combining_buffer
     203  l2_ready        -> u_l2_port
     179  u_l2_port       -> u_l2_port
     175  gen_relay       -> gen_receiver
      41  gen_receiver    -> u_evict_arbiter
      29  u_evict_arbiter -> gen_receiver

- ``u_l2_port`` stage 1: the map number in ``line_q`` selects the map's
  pitch among eight, and the 11 x 6 partial products follow in the same
  cycle, about 960 ps of cells and wire at SS with the strip's cells spread
  over its 200 um width.
- ``l2_ready``: the specification gives the input 470 ps of the 943 ps
  cycle. The port's budget starts at the reference register's arrival
  (995 ps at SS) and the spare registers are clocked at 856 ps, the
  difference being the early and late derates on about 900 ps of tree. At
  FF the same ports need about 45 ps of hold, and the hold repair put four
  buffers (150 ps) on the shared part of the enable tree. With them removed
  the path still missed by 67.8 ps (a trial on the first run's tree).
- The combining buffer's entry gates: each clock gate is clocked about
  80 ps before the registers that it gates, so its enable, which depends on
  the arbiter's line matched against eight entries, has that much less.
- The long hop into the landing registers.

The first global routing pass left 124 gcells over capacity on M2, M4 and
M6, in the channels and the strip's bottom rows around x = 92 to 114 um,
where the hop lanes come up to the landing registers. Repair on the global
routes took setup from -206.2 ps to -194.0 ps (1,116 endpoints).

That run's detailed routing was stopped after its first pass (32,596
markers), since the trial below had closed most of the strip's paths.

Strip 50 um deep (run ``top_strip50``, trial)
=============================================

Commit ``8dfdaa6`` with ``strip_height`` 50, 7 threads, in a scratch build.

The strip holds the receive buffers (3,688 registers), the combining buffer,
the descriptor copy and the L2 port; at 35 um these spread over its whole
width. The same netlist in a strip 50 um deep:

.. code-block:: text

   place: before setup repair: WNS -369.0 ps  TNS -31,479.6 ps   (35 um: -445.8, -250,170.7)
   place: after repair         WNS -121.0 ps  10 endpoints        (35 um: 794 endpoints)
   cts:   after repair         WNS -107.8 ps  TNS -1,921.0 ps, 49 endpoints
   cts:   hold after repair    -13.3 ps (5,267 hold buffers)
   global route, first pass:   no gcell over capacity            (35 um: 124)
   global route, after repair: WNS -101.1 ps  TNS -657.0 ps, 55 endpoints

   failing endpoints after the tree, by start and end
     199  l2_ready        -> u_l2_port
      77  gen_relay       -> gen_receiver
       7  u_combining_buffer -> u_combining_buffer
       2  core_rst_n      -> u_partition_6, u_partition_7

Two causes remain. The long hop now ends about 250 ps short of its landing
register: after the lane's last repeater the bit crosses partition 0 and
the strip to where global placement put the landing register, beside its
entries (110 ps of wire and seven placement buffers). And the hold
repair again put a buffer with 17 loads (92 ps) on l2_ready's shared
enable tree. The stage was stopped after global routing, and the strip's
depth was taken into the flow (commit ``3ad63d6``).

The strip in the flow (run ``sfb_top_strip50_route``, commit ``3ad63d6``)
=========================================================================

``make final-top PARTITION_VIEWS=final THREADS=8`` from the floorplan with
the 50 um strip. Placement and the tree gave the same figures as the trial
above at 7 threads. Global routing:

.. code-block:: text

   first pass:            no gcell over capacity
   repair:                WNS -117.4 ps -> -101.1 ps, TNS -657.0 ps, 55 endpoints
   hold repair:           +10.0 ps (665 buffers)
   route: after global routing, setup WNS -110.0 ps, hold WNS 6.9 ps
   detailed routing, markers by pass: 15,410  2,407  1,920  122  10  4  4  1  1  1  1  1
   (35 um strip, first pass: 32,596); 1 h 25 min at 8 threads, 17.0 GB peak

The second, fresh global route after repair took 9 ps from the repaired
setup. The one marker left is a short on M6 at the west edge of partition 0
(8.02, 741.63 um) between the partition's obstruction and the net of a
shift-hold buffer on ``req_valid`` of partition 0.

Landing registers at the lanes' ends (run ``top_landing_hold``, trial)
======================================================================

Two changes against the two causes above, in a scratch build at 7 threads
from the same netlist:

- each lane's load (the landing register, or the inverter in front of it
  and the register) moves to the lane's column in the strip's lowest eight
  rows, rows taken in turn, before repair and detailed placement;
- while hold is repaired, every net with more than one load on a path that
  misses setup at SS is held (``set_dont_touch``), so that the resizer puts
  its delay on the branches that need it.

.. code-block:: text

   bus: 1081 landing cells moved to their lanes' ends
   cts: after repair      WNS -77.6 ps  TNS -956.4 ps, 38 endpoints (flow: -107.8, 49)
   hold: 81 nets of missing setup paths held during hold repair
   cts: hold buffers      3,585 (flow: 5,267), hold -13.3 ps as in the flow
   global route repair:   WNS -82.4 ps  TNS -333.7 ps, 9 endpoints (flow: -101.1, 55)
   route: after global routing, setup WNS -105.0 ps, hold WNS 2.1 ps

Receive buffer 7's ``land_line`` bits stay the worst endpoints. The trial
was stopped after global routing. Its changes went into the flow in commit
``615c84b``, which ``make`` has not yet run.

Sign-off of the routed top (run ``sfb_top_relays``)
===================================================

``signoff run signoff/sfb_top.toml --only`` every check but ``drc``, and
the bench, coverage and mutants that CI runs, on ``6_final`` of run
``sfb_top_strip50_route``; ``drc`` ran apart and had not ended when this
record was written. In the 245 of its 366 windows that had finished, M4.W.3,
M6.S.1 and M6.AUX.3 (run ``sfb_top``) did not appear; V6.M7.AUX.2, GATE.S.1
and GCUT.AUX.1 did, besides the classes of the passing partition. Clocks,
sdc, constrained, exceptions and levels passed later in the same run
(SIGNOFF FAIL, 19 passed); goals stopped with no figures, since the bench
was left out of the run. Passed: lock, design, size, placement, structure,
equiv, crossings, grid, parasitics, corners, macros, rtl, power, gatesim
(24 of 24) and lvs (the short of run ``sfb_top`` is gone). Failed:

.. code-block:: text

   slack   setup/func/SS  -226.9 ps, 152 of 17,290 endpoints, TNS -2.83 ns
           gen_receiver[7].u_evict_receiver.credit_return -> gen_relay[7].u_evict_relay.credit_land
             credit_return clock 1,029.7 ps, credit_land clock 838.6 ps
             hop_7_1 .. hop_7_7 about 90 to 111 ps each
   slack   setup/func/TT  -51.0 ps, 1 endpoint
   slack   hold/func/FF   -8.5 ps, 10 endpoints, l2_ready -> u_l2_port.l2_addr[7]
   slack   hold/shift/SS  -36.4 ps, core_rst_n -> u_core_reset_sync.stage_1
   ir      VDD 2.49 %, VSS 2.96 %, at relays 4 and 5 in their channels (x = 102.8 um)
   routing 1 short on M6 at partition 0's west edge
   electrical  slew: 68 pins over 320 ps at SS, worst 457.7 ps (scan_out[22] output buffer)

The flow balanced relay 7 to 16 ps before the receive buffers on its
estimated wires; on the extracted wires sign-off clocks it 191 ps before
the receive buffer's ``credit_return`` register, so the south hop loses
that much. The flow's setup view at global routing (-110.0 ps) was on the
forward hop instead. The tree of the relays needs balancing on the routed,
extracted clock nets, which the top's ECO stage does not yet do. The drop
is worst at the relays, which draw their current in channels that only the
M5 and M6 straps between partitions feed.
