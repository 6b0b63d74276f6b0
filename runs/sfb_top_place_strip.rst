.. ============================================================================
.. sfb_top_place_strip.rst
.. Top placement, eviction receivers held in the north strip
.. ============================================================================

====================================================
Top placement: eviction receivers in the north strip
====================================================

The first placement of the top let the global placer put every cell where
timing and wire length pulled it. The partitions are fixed and fenced by
placement blockages, so the top's cells could use the north strip, the seven
channels and both side margins. The placer spread each partition's eviction
receiver along the column next to its partition, and with it part of the
arbiter's selection logic.

The receivers then sat at the far end of the column from the arbiter, and
the round-robin selection had to gather 89 bits from eight places up to
590 um apart. Before repair the worst path ran from receiver 0's count
through the grant into the arbiter's output register::

  -782.4  gen_receiver[0].u_evict_receiver.count[1]$_SDFF_PN0_/QN      u_evict_arbiter.out_data[25]$_DFFE_PP_/D

and setup repair stopped at -456 ps with the same endpoints.

The plan registers each eviction bus at both ends, so the long wire must run
between the partition's register and the receiver, and the receiver must
stand at the arbiter. A placement region over the strip stopped the global
placer (GPL-0305, a divergence), because it counted the fixed
partitions into the region's area and computed a negative utilization. The
placement stage therefore puts a temporary blockage over the whole column
while the synthesized cells are placed, and removes it before the repair
steps, whose port buffers and repeaters then stand in the channels and the
margins. A cell that a repair step drops over a partition is moved straight
north or south into the nearer free band, so that a repeater stays on its
wire's column.

The following table gives the placement stage before and after, with the
placement views of the partition (ideal top clock, SS).

=============================  ==============  ==============
Figure                         Column-wide     North strip
=============================  ==============  ==============
Worst setup before repair      -782.4 ps       -383.6 ps
Worst setup after repair       -456.1 ps       -283.9 ps
Worst path after repair        receiver to     scan input to
                               arbiter         partition 0
=============================  ==============  ==============

The remaining misses at that point were the functional-mode scan paths from
the south corners to partition 0 (about 800 um), which are now false for
setup in functional mode with a written reason, and the reset pins, whose
input delay counted from the registers' mean arrival while the maximum delay
on them ignores clock latency. Those now count from the clock's source edge.
