.. ============================================================================
.. sfb_top_relay_route.rst
.. Top with relays, placement to global routing
.. ============================================================================

=================================================
Top with relays, placement to global routing
=================================================

Three runs of ``make final-top PARTITION_VIEWS=final`` placed the top with
the eviction relays on the signed-off partition's views (run
``sfb_partition``), with the new grid, the LVT hop repeaters and the shift
hold pass. None reached detailed routing. Each decided the next change,
which the following sections give in order.

Merged relay register
=====================

The first run (relays counting their first cycles after reset in a register
of their own) missed setup by 535 ps at SS after placement:

.. code-block:: text

   gen_relay[7].u_evict_relay.started$_DFF_P_/QN  ...  19 buffers north and back south  ...
   gen_relay[7].u_evict_relay.idle$_SDFF_PN1_/D   -535.5 ps

Synthesis had merged the eight relays' equal ``started`` registers into one
flop in channel 7, whose fanout crossed the column twice. The receive buffer
now grants the credits after reset through the return path (commit
``c04fd83``).

Clock of the relays and partition budgets
=========================================

The second run clocked the relays with the partitions' registers. After the
tree, relay 7 was clocked at 1,034 ps and its receive buffer's gated entries
at 849 ps, and the long hop missed by 192 ps. ``flush_done`` from partition
7 missed by 248 ps, and ``flush_req`` and ``cfg_valid`` into it by 89 and 61
ps, since the partitions' registers are now clocked with the strip rather
than 215 ps later. ``flush_done``, ``flush_req`` and ``cfg_*`` got two
cycles with written reasons, and the relays were clocked 40 ps before the
receive buffers' entries (commits ``24a7f15`` and ``3c76360``).

Both directions of the hop
==========================

The third run met the forward hop but missed the return:

.. code-block:: text

   clock: relay 7 registers 778.5 ps, receive buffers 823.0 ps at SS
   gen_receiver[7].u_evict_receiver.credit_return (clock 999.5 ps)  7 hops  credit adder
   gen_relay[7].u_evict_relay.idle$_SDFF_PN0_/D (clock 743.5 ps)      -295.1 ps

The return path took 958 ps from a strip register clocked 256 ps after the
relay, and the forward path 926 ps into gated entries clocked 150 ps before
the strip's other registers. Their sum, 1,884 ps plus setup and uncertainty,
exceeds two periods, so no clock placement meets both. Each end of the hop
is now a bare register (commit ``ebe3624``), which takes about 200 ps of
logic off the return and 130 ps of fanout off the forward path, and the
relays are clocked 20 ps before the landing registers. That RTL has been
synthesized (25,656 cells) but not placed.

The third run's global routing also stopped after its repair:

.. code-block:: text

   Total  8019423  1314904  16.40%  3 / 0 / 11
   [ERROR GRT-0232] Routing congestion too high.

The first pass left 11 gcells over capacity on M2, M4 and M6; the
incremental pass after repair stopped on them, and did so again with
``-allow_congestion`` on that call. The route stage was not repeated.

Results
=======

The following table gives the worst SS setup of each run at the stage where
it was judged, with the flow's own parasitics.

=====================  ============  ===============  ===================================
Run                    Stage         SS setup WNS     Worst endpoint
=====================  ============  ===============  ===================================
merged register        place         -534.0 ps        relay 7 ``idle``
relay at partitions    cts           -189.5 ps        receiver 7 entry
relay before entries   cts           -293.8 ps        relay 7 ``idle``
relay before entries   global route  -338.5 ps        relay 7 ``idle``
=====================  ============  ===============  ===================================

In the third run's tree, shift hold went from -11.1 ps to +2.4 ps and
functional hold repair ended at -11.1 ps on ``u_partition_0/req_valid``.
