.. ============================================================================
.. sfb_top_relay_place.rst
.. Relays in the channels, hop lanes and their clock
.. ============================================================================

===================================================
Relays in the channels: placement and global route
===================================================

This trial took the top's netlist with the eviction relays (synthesized
from the relay RTL before its reset change) through floorplan, grid,
placement, clock tree and global routing on the routed partition's views,
with the new grid of the grid record. It decided how the relays are placed,
how their long hops are laid out and how they are clocked.

Placement
=========

Each relay is found by its registers' names and the gates between them and
the partition's pins, and is fixed in the two lowest rows of its
partition's channel before global placement:

.. code-block:: text

   relay: 118 cells of relay 0 above u_partition_0
   relay: 116 cells of relay 1 above u_partition_1
   ...
   relay: 116 cells of relay 7 above u_partition_7
   place: 3446 cells lifted into the strip
   bus: 1858 placement buffers taken off the relays' nets
   bus: 646 lanes over 918 free slots
   bus: 2590 relay hop repeaters placed in their lanes, 2 shared

Two first attempts decided the order. With the relays moved into their
channels after global placement, the placer had spread the receive buffers
for relays that stood in the strip, and relay 7's ``fwd_data`` ran from its
lane's end in channel 1 back south to a receive-buffer inverter left in
channel 7 and north again through 13 buffers (-788 ps at placement). Fixed
before global placement, the relays draw the receive buffers' first gates
across the column blockage, so every cell that the placer leaves below the
strip, the relays' aside, is now lifted into it. The reset reaches the
relays in both polarities, so two shared lanes run south through every
channel, and the hops take 646 lanes of the 918 free M7 slots.

After placement repair the worst path is a static configuration input
(``cfg_region_log2`` to partition 7, -349 ps with ideal clocks). Relay 7's
hop reads -281 ps with the placed RVT repeaters, 123 ps a channel:

.. code-block:: text

    117.3  ^ gen_relay[7].u_evict_relay.fwd_data[3]$_DFF_P_/QN
    210.2  ^ hop_7_7__05688_/Y (BUFx4_ASAP7_75t_R)
    ...
    958.3  ^ hop_7_1__05688_/Y (BUFx4_ASAP7_75t_R)
   1159.8  v gen_receiver[7].u_evict_receiver.gen_entry[2].word[3]$_DFF_P_/D

Clock
=====

Left on the core clock's net, the relays' 752 registers joined the top's
tree, which then ran down the column. The top's registers came out at
1,350 ps at SS, and the partitions were padded to match. Each relay now
hangs on a buffer of its own beside its partition's leaf, driven from the
trunk, with two buffers under it for the two halves of the relay (clock
slew 30 to 48 ps at SS). From there the relays were clocked at the pins'
time, about 300 ps before the strip, which cost ``credit_return`` and the
reset that time (-608 ps into relay 4's ``idle`` before repair). Delay
buffers on each relay's branch now bring it to the partitions' port
registers:

.. code-block:: text

   cts: top registers 927.6 ps, partition registers 932.0 ps at SS
   clock: relay 7 registers 918.7 ps at SS
   clock: relay 4 registers 902.1 ps at SS

After the tree, setup repair took relay 7's hop from -421.0 ps to -180.5 ps
(3,323 gates resized, 262 buffers), still on the hop into receive buffer
7's entries. The repeaters are placed as ``BUFx4_ASAP7_75t_R``, 123 ps a
channel, and the resizer does not bring all 92 bits of the longest hops
down far enough.

Global route
============

A copy of the placed design took the tree without any repair and was then
routed globally, also without repair, to judge the lanes and the grid:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              784670        164690           20.99%             0 /  0 /  0
   M3             1048295        207553           19.80%             0 /  0 /  0
   M4              851664        165933           19.48%             0 /  0 /  0
   M5              859307         71892            8.37%             0 /  0 /  0
   M6              594769        115411           19.40%             0 /  0 /  0
   M7             3880716        621666           16.02%             0 /  0 /  0
   Total          8019421       1347145           16.80%             0 /  0 /  0
   route: after global routing, setup WNS -444.4 ps, hold WNS -36.0 ps

No layer overflows. The new M7 straps take M7's resource from 4,200,950 to
3,880,716. The slack is that of an unrepaired design: the worst paths are
relay 7's hop (-421 ps) and ``credit_return`` into relay 7 (-168.5 ps).

The repaired tree (setup as above, 5,231 hold buffers, and the shift pass,
whose delay buffers also took the functional hold at
``u_partition_0/req_valid`` from -19.6 ps, which the resizer left, to
+1.3 ps) was then routed globally without the route stage's repair:

.. code-block:: text

   M2              784670        157008           20.01%             1 /  0 /  2
   M4              851664        182080           21.38%             1 /  0 /  1
   M7             3880716        619442           15.96%             0 /  0 /  0
   Total          8019421       1363462           17.00%             2 /  0 /  3
   route: after global routing, setup WNS -234.5 ps, hold WNS -13.4 ps

Three gcells overflow on M2 and M4, none on M7.

Not run
=======

The route stage's repair, detailed routing and sign-off of the relay
netlist were not run. The relay RTL has since changed its reset, which the
trial's netlist does not have. The hop repeaters should be sized for the
longest hop when they are placed (``BUFx12f_ASAP7_75t_L`` took 71 ps a
channel in an earlier attempt), and the timing budget for the hop in the
specification assumes relays clocked 215 ps after the strip, where they are
now clocked with it.
