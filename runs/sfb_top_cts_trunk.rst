.. ============================================================================
.. sfb_top_cts_trunk.rst
.. Partition clock trunk, equal pin delay and level balance
.. ============================================================================

===================================================
Top clock: partition trunk, pin delay and balance
===================================================

The partitions' clock pins leave the port's net before the tree builder
runs, so that it builds the top's own register and gate trees only. A
script then places the trunk: one buffer under the port, one in each channel
down to the middle channel, a split buffer there, a north and a south spine
with one buffer per channel, and a leaf beside each partition's clock pin.
The top's own tree hangs on the north end of the north spine, beside
partition 0, so that it sits behind the same trunk as the partitions.

Three runs decided the present form. All used the partition's placement
views.

1. The view written from the placed partition had no clock tree, so its
   clock pin carried every register of the partition. The leaves showed a
   slew of 5,081 ps and a pin arrival of 2,646 ps. The view sessions now
   build a tree in memory before they write the view, which gives the pin
   11.2 fF and the arcs an internal latency of 336 ps at SS (188 at FF).

2. With the spines as plain chains, each pin saw one spine stage more than
   the pin next to the split, and the arrivals at SS ran from 502.9 ps
   (partition 4) to 815.3 ps (partition 0). Requests and evict_ready to the
   partitions near the split then missed setup by up to 416 ps. The leaves
   nearer the split are now padded with delay buffers until every pin is
   within 12 ps of the latest.

3. The partition's registers lie 336 ps behind its pin at SS. The script
   adds delay buffers at the root of the top's tree, or at every leaf, until
   the top registers' mean arrival and the partitions' register arrival meet
   within 12 ps at SS.

The following table gives the arrivals of the balanced run at SS and FF, from
the flow's placement parasitics with clock wires estimated on M5.

===============================  ==========  ==========
Figure                           SS          FF
===============================  ==========  ==========
Top core registers, mean         1009.8 ps   595.1 ps
Top core registers, spread       17.2 ps     11.3 ps
Partition clock pins             657 to 679  377 to 411
Partition registers, from pin    about 1000  about 580
APB registers, mean              225.4 ps    117.4 ps
===============================  ==========  ==========

The latency is high, about one period at SS, because the trunk crosses
about 1,000 um of column in eleven stages before the padding. Five percent
derate on the unshared branches costs the paths between the levels about
40 ps each way.

After the tree the worst setup paths are the eviction buses of partitions 5
to 7 (-323.6 ps at SS). On the view's arcs a bus bit leaves the partition
about 310 ps after its registers' clock, crosses the column in 515 ps, and
then meets the receiver's write enable, which fans out to 178 slot
registers across the strip and takes another 320 ps. Hold at FF misses by
up to 64.5 ps at the partitions' inputs, where the placement view has had
no hold repair of its own. Hold repair at the top leaves those inputs out
on the placement views only.
