.. ============================================================================
.. port_clocks.rst
.. Port clocks across the hierarchy at SS: where the spread comes from
.. ============================================================================

=====================================================
Port clocks across the hierarchy: the spread at SS
=====================================================

The own check ``port_clocks`` failed at SS on the databases before the
partition's clock ECO: a port register stood 67.3 ps from the mean of all
port registers (832.9 ps), against 47.2 ps (run ``own_checks_eco3``). It
passed at FF with 46.2 ps. This record reads the check's table
(``port_clocks.rpt``, one line for each of the 11,741 registers) and the
partition's clock paths to its latest port registers (an OpenSTA session
on ``8_supply`` with its ``7_eco`` extraction), to find what makes the
spread. The fix that was run is in its last section.

Two parts add up
================

Each partition's port registers spread by 65.4 ps from its earliest. The
partitions' earliest registers stand from 806.6 ps (partition 7) to 834.9 ps
(partition 3), 28.3 ps apart, which is the top's tree reaching the eight
clock pins unequally:

.. code-block:: text

   p0: 1442 regs mean 822.1 min 810.1 max 875.5
   p3: 1442 regs mean 846.9 min 834.9 max 900.2
   p7: 1442 regs mean 818.6 min 806.6 max 871.9

Within a partition (partition 0, from its earliest register), 1,260 of
1,442 port registers stand within 15 ps. A group stands 30 to 45 ps later:
the eviction queue's output registers (``evict_data``, ``evict_line``), the
completion tags, the credits and the request count. The last group, 55 to
65 ps later, is the 32 registers of ``region_log2``, which take
``cfg_region_log2``.

The ``region_log2`` registers hang on two leaves of the register tree, 20
on ``clkbuf_leaf_1`` and 12 on ``clkbuf_leaf_2`` (a BUFx8 with 15 sinks).
The path to ``clkbuf_leaf_2`` passes four delay buffers and six buffers of
the tree, and the leaf takes 67.6 ps at SS alone (16.4 fF, 43 ps slew):

.. code-block:: text

   delaybuf_6..9_core_clk (4 x BUFx16f)   ...
   clkbuf_4_1__f_core_clk_regs/Y (BUFx16f)  31.3
   clkbuf_leaf_2_core_clk_regs/Y (BUFx8)    67.6
   region_log2[0]$_SDFF_PN0_/CLK            at 395.3 ps in the partition alone

What a fix needs
================

The limit is 94.4 ps wide (two times 47.2). The within-partition spread
(65.4 ps) and the top's spread across the eight pins (28.3 ps) come to
93.7 ps. Even centred, that would fit only if the mean stood at the middle,
and it stands near the early end, since most port registers are early. A
computation over the table (moving only the ``region_log2`` registers
earlier, to 45 ps after their partition's earliest) still leaves partition
3's completion tag at 884.0 ps, 51.7 ps from the mean. Both parts need
work:

- in the partition, the ``region_log2`` leaves and the eviction queue's
  output clock brought to within about 35 ps of the port registers' bulk;
- at the top, the eight partition clock pins balanced to within about 10 ps.

Each is a change to a signed-off clock tree: a partition ECO, then revision
B's ECO applied again, both levels' views written again, and both tops
signed off again.

The fix that was run
====================

Only the partition's part was changed. Its clock ECO stage ``7_1_clock``
(runs/partition_clock_eco.rst) gave LVT cells of the same footprint to 25
clock cells above the late port registers, the eviction queue's gated
branch among them, and to 17 hold cells on the paths that the earlier
clock tightened. The partition's port registers then stand within 34.9 ps
of its earliest one at SS, against 65.2 ps. The eviction registers and
the completion tags came in with the rest, so the top's 28.3 ps across the
eight clock pins could stay. The check then read (run
``own_checks_clock1``):

.. code-block:: text

   port_clocks SS: top 5461 registers, insertion 826.9 ps (806.5 to 864.7), skew 58.2 ps; partition 6280 registers, insertion 829.4 ps (806.6 to 869.9), skew 63.3 ps; furthest 40.6 ps from the mean 829.3 ps (limit 47.2)

as the projection of the stage's changes onto the earlier table had given
(40.6 ps).
