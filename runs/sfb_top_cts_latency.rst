.. ============================================================================
.. sfb_top_cts_latency.rst
.. Top clock balance against the partitions' port registers
.. ============================================================================

=========================================================
Top clock balance and hold repair in shift mode
=========================================================

The first full sign-off of the top missed hold on the request inputs into
the partitions (-7.9 ps at FF, -18.3 ps at SS) and in shift mode (-22.6 ps,
from ``apb_rst_n`` and on scan paths), and the project's flat check put a
port register 93.2 ps from the mean clock arrival at SS, against 47.2 ps.
This trial re-ran the top's floorplan, grid, placement and clock tree stages
on the first routed top's netlist and the routed partition's views, with
the new latency and the shift-mode pass.

Partition latency
=================

The top's tree clocks its own registers with the partitions' registers,
which lie a partition latency behind the clock pin. That latency is
measured on the routed partition and was 228.0 ps at SS. It is too short:

==================================================  ============
Measure at SS                                       Latency
==================================================  ============
Mean of all registers, as measured before           228.0 ps
Mean of all registers, on the partition's SPEF      300.9 ps
Mean of the port registers, on the SPEF             293.4 ps
Port registers, earliest to latest, on the SPEF     142.8 to 334.1 ps
Liberty view, min and max clock tree path (rise)    261.8, 345.0 ps
==================================================  ============

The view session decided between a placed and a routed partition by the
name ``6_final`` in the database's path, but the views now come from
``7_eco``. It therefore built a second clock tree on the routed partition
and timed it with placement parasitics. It now tells the two apart by
whether the clock net is routed, reads the SPEF written beside the
database, as the Liberty views do, and gives the mean over the port
registers, those that the data pins reach.

With 228 ps, the first top's registers stood about 65 ps before the
partitions' port registers. The flat check read::

  port_clocks SS: top 5461 registers, insertion 726.4 ps (633.7 to 792.5), skew 158.8 ps;
  partition 6280 registers, insertion 729.7 ps (685.2 to 808.7), skew 123.5 ps;
  furthest 93.2 ps from the mean 726.9 ps (limit 47.2)

where the earliest registers are the top's own (``u_l2_port`` at 633.7 ps)
and the latest are partition registers. After the trial's tree:

.. code-block:: text

   clock: partition registers 293.4 ps behind the pin at SS
   cts: top registers 908.2 ps, partition registers 906.9 ps at SS

The partitions' own port registers spread 123.5 ps among themselves, so
the top can centre its registers on them but cannot bring every port
register within 47.2 ps of the mean. The flat check was not run on the
trial, which was not routed.

Hold
====

The functional hold repair after the tree ended at +1.8 ps
(``u_partition_0/req_valid``), with 2,114 buffers. The request inputs count
from the top's mean arrival, which now stands with the partitions' port
registers, so they no longer lose the 65 ps.

The top had no hold repair in shift mode. A first pass that read the shift
constraints over the functional ones stopped::

  Error: sfb_top.func.sdc, 91 apb_rst_n already has an input delay with a reference pin,
  which OpenSTA can't replace or unset

The pass now stays on the functional constraints and adds what shift mode
checks: the scan enable held at the scan flops, and ``apb_rst_n`` counted
from the APB registers' mean arrival with its hold check. The resizer then
left one endpoint::

  shift: hold WNS -13.7 ps before repair
  0 | ... | -13.741 | -20.165 | u_apb_reset_sync.stage_1$_DFF_P_/D

The reset pin reaches the synchronizer straight from its port buffer, and
the resizer inserts nothing there. The pass puts delay buffers in front of
such endpoints, which gave::

  shift: hold WNS 0.1 ps after repair
  func hold WNS 0.1 setup WNS -302.3

with 226 hold buffers in the shift pass, and setup unchanged (the eviction
bus of the old netlist). The same pass runs after global routing.

Not run
=======

The trial stopped after the clock tree. Routing, extraction and sign-off
hold on the new tree, the flat check and the hold of ``core_rst_n`` in
shift mode, which keeps its exception in the flow, are still to be run.
