.. ============================================================================
.. partition_area.rst
.. Where the partition's utilization comes from, stage by stage
.. ============================================================================

==========================================================
Partition utilization: where the area comes from by stage
==========================================================

The partition's routed utilization stays above the 52 +- 1% target
(57.82% in sign-off's figure, 57.39% in the own check, which leaves out the
tap cells). Two runs of the three causes that the closure asked for have
already cut the hold cells by 78% (``partition_cts_3``,
``partition_route_3``, ``partition_route_4``). This record reads the
cell area of each saved stage of the final partition (run
``partition_route_4`` with its third timing ECO) by class, to show where the
remaining points come from. The script is
``runs/probes/partition_area.py``. It reads a database with OpenROAD's
Python, sorts each instance into a class by the name that its flow step
gives it, and counts fill and decap apart.

.. code-block:: text

   openroad -no_init -no_splash -exit -python runs/probes/partition_area.py build/sfb_partition/<stage>.odb

Figures
=======

The following table gives the area of each class, in um2, over the core of
17,153.1 um2. The last row is sign-off's utilization, cells and macros
without fill.

================  ========  ========  ========  ========  ========
Class             2_scan    3_place   4_cts     5_1_grt   8_supply
================  ========  ========  ========  ========  ========
Flops             3,780.6   3,780.6   3,780.6   3,780.6   3,780.6
Clock gates       13.4      13.4      13.4      13.4      13.4
Logic             3,355.2   3,358.2   3,360.0   3,361.1   3,361.1
Taps              74.0      74.0      74.0      74.0      74.0
Repair buffers    0         287.7     297.0     306.8     306.8
Port buffers      0         33.9      34.2      34.2      34.2
Spares            0         7.1       7.1       7.1       7.1
Clock tree        0         0         270.2     270.2     270.2
Hold cells        0         0         125.1     128.4     129.6
Macros            1,940.7   1,940.7   1,940.7   1,940.7   1,940.7
Utilization       53.42%    55.36%    57.73%    57.81%    57.82%
================  ========  ========  ========  ========  ========

Cause
=====

The outline was sized at RTL freeze from the scan netlist's cells and
macros at 52%. The floorplan's scan netlist with its taps already stands at
53.42% of the core, since the core is 98.3% of the outline, with its margin
(0.54 um) taken off. Placement's repair buffers then add 1.9 points, the
clock tree 1.6 and hold cells 0.8, 4.4 points in all, which no cell choice
of the flow removes. The flops alone are 22.0 points (10,372 scan flops of
0.36 um2, against the plan's 5,500 a partition).

The hold cells, the one class that the earlier runs could cut, are now 0.8
points. The clock tree's 270 um2 is the tree that the port clocks need
(runs/partition_cts_3.rst), and the repair buffers are placement's repair
of the scan netlist's slew and capacitance at SS. Reaching 53% would take
4.8 points out of these classes, more than they hold together once the
clock tree stands, or a smaller synthesized netlist, which the frozen RTL
and the outline at RTL freeze rule out.

The utilization target therefore stands missed, at 57.82% (57.39% in the
own check), with this cause, after the three attempts: the hold-cell
trials (``partition_cts_3``, ``partition_route_3``) and the rebuilt
partition (``partition_route_4``) that took their changes.
