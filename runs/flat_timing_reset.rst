.. ============================================================================
.. flat_timing_reset.rst
.. Flat timing: the raw reset's two bounds and the port budgets' reference
.. ============================================================================

=======================================================================
Flat timing: the raw reset's two bounds and the port budgets' reference
=======================================================================

The own check ``flat_timing`` failed setup at SS in ``func`` on the final
databases (run ``own_checks_eco3``: the partition's ``8_supply`` with its
``7_eco`` extraction, the top's ``10_eco``, the netlists of runs
``sfb_partition_eco3`` and ``sfb_top_eco3p``). Its report gave the worst
path only. This record reads all of the report's failing paths, finds two
causes in the check's reading of the constraints, and gives the check
before and after its change (commit ``6cced64``). Neither level's design or
constraints changed.

Failing paths before
====================

The session's setup report (20 paths a group) held 25 failing paths. They
fall in three classes:

.. code-block:: text

   -255.14  core_rst_n    u_partition_7/u_reset_sync.stage_1      (and 6 more partitions, down to -55.8)
    -21.95  req_valid[3]  u_partition_3/u_request_buffer.u_head_gate.u_gate
    -21.47  l2_ready      u_l2_port.l2_addr[9]                    (and l2_addr, l2_data, down to -8.4)

Cause 1: the raw reset held to one period across both levels
=============================================================

The top's functional constraints bound ``core_rst_n`` to one period without
clock latency from the pin, at 283 ps after the source edge. At the top
those paths end at each partition's ``core_rst_n`` pin, where the
partition's view takes over. The partition's own constraints bound its part,
from the same 283 ps at its pin, to the same period. Read flat, the top's
bound alone covered the whole path into partition 7's synchronizer:

.. code-block:: text

   283.00  283.00 v input external delay
   ...     902.83 v rebuffer19850/Y (BUFx12f_ASAP7_75t_L)      column repeaters, 620 ps
   33.50   936.33 v u_partition_7/hold7976/Y (BUFx2_ASAP7_75t_L)
   ...    1184.56 v u_partition_7/u_reset_sync.stage_1$_DFF_P_/D   10 hold cells, 282 ps
   943.00  943.00   max_delay
   -255.14  slack (VIOLATED)

Each part meets its own level's bound: the top's ends at the pin at 910.0
ps (+33.0 ps against 943), and the partition's takes 274.6 ps from there
against 660 ps less setup (+371.8 ps). The architecture has each partition
synchronize the raw reset itself so that no timed reset net crosses the
column. The specification (section 10) now gives the two bounds and what
follows from them, and section 6.2 allows a partition to enter and leave
reset up to two edges before or after the strip: one edge from the paths,
one from a synchronizer's second stage.

The check now holds every path through a partition's reset pin to the two
bounds together (1,603 ps), and each part to its own bound. It reports both
parts and fails on either. It writes one line for each partition to
``reset_parts.rpt``:

.. code-block:: text

   u_partition_0    pin   360.2 ps  end   631.1 ps  top slack  582.8 ps  partition slack  375.6 ps
   u_partition_7    pin   910.0 ps  end  1184.6 ps  top slack   33.0 ps  partition slack  371.8 ps

The top bench's new case ``reset_skew`` runs the core reset in mid-traffic
with each partition's reset pin held back zero, one or two cycles behind
the strip's, on both edges. It needs a module bound into the partitions,
which sign-off's bench may not have (its bench reads only the top's ports
and has twelve runs at most). It therefore runs in the own check
``column_probes`` with three seeds.

Cause 2: the port budgets' reference
====================================

The top's port budgets count from the register nearest the mean clock
arrival of the top's own registers (specification, section 10). Sign-off
reads each partition as a block, so it takes the top's registers alone.
The constraints' ``at_mean_arrival`` takes every register that the netlist
holds, and in the flat netlist that includes every partition's registers. Probe run ``flat_reference_probe`` had measured the flat reference at
24.5 ps later than sign-off's at SS and 7.8 ps later at FF. That moved every
port's setup by as much, and in the other direction every port's hold. The
``req_valid`` and ``l2_ready`` misses are all within those 24.5 ps.

The check now sources ``scripts/signoff/flat_reference.tcl`` into its copy
of the top's constraints after the sign-off command's SDC library. That
file takes the reference from the top's own registers:

.. code-block:: text

   info  flat_reference: core_clk from u_combining_buffer.gen_entry[3].line_q[14]$_DFF_P_/CLK, 6479 registers of the top, mean 819.9 ps
   info  flat_reference: apb_clk from u_apb_registers.gen_map[2].pitch_q[6]$_SDFFE_PN0N_/CLK, 715 registers of the top, mean 216.2 ps

In ``shift`` the kit's clock gate leaves 2,247 of the top's 6,479
``core_clk`` registers clocked in OpenSTA, so the reference there is the
mean of those.

Before and after
================

The probe sessions ran ``flat_timing.tcl`` directly, one thread each, on the
stitched parasitics of run ``own_checks_eco3``. The following table gives
their figures.

==================  ===============================  ===============================
Session             Before (own_checks_eco3)         After (probe, commit 6cced64)
==================  ===============================  ===============================
func SS             setup -255.1, hold +19.5 ps      setup +6.2, hold +19.5 ps
func SS boundary    setup -255.1, hold +52.8 ps      setup +7.7, hold +28.5 ps
func SS reset       one bound over both levels       top part +33.0, partition +342.5
func FF             setup +97.3, hold +2.8 ps        setup +207.4, hold +2.8 ps
func FF boundary    setup +97.3, hold +17.1 ps       setup +256.6, hold +9.1 ps
shift SS            setup +465.3, hold +31.4 ps      setup +465.3, hold +22.9 ps
shift SS boundary   hold +73.8 ps                    hold +35.4 ps
shift FF            setup +664.9, hold +2.8 ps       setup +664.9, hold +2.8 ps
shift FF boundary   hold +27.6 ps                    hold +7.3 ps
==================  ===============================  ===============================

The worst setup at SS, +6.2 ps, now equals sign-off's (run
``sfb_top_eco3p``), as the same reference should give. The boundary hold
at FF fell by 8.0 ps in ``func``, about the reference's 7.8 ps, and stays
met; in ``shift`` it fell by 20.3 ps, since that mode's reference is the
mean of the 2,247 registers that OpenSTA clocks there.

Seen to fail
============

The same session with the top's constraints edited to give the reset pins
a 700 ps input delay, a reset 417 ps later at the pin
(``build/flat_reset_probe/late_reset.func.sdc``, made by ``sed`` from
the functional SDC), failed:

.. code-block:: text

   FAIL  flat_timing func SS: setup -386.3 ps, ..., reset top part -384.0 ps, partition part 342.5 ps; ...

``column_probes.sh`` with the lag module edited by
``tests/cases/own_checks/reset_lag_missed.sed`` (partition 3's reset pin
held high) failed every ``reset_skew`` run:

.. code-block:: text

   ERROR [1113000] partition 3: cpl_valid with its own reset in effect
   FAIL  reset_skew: 3 of 3 runs failed

Which edge takes the reset
==========================

A later version of the script (probe sessions ``flat_reset_edges`` in
``func`` at SS and FF, the same inputs) also reports, for the strip's
synchronizer and each partition's, the data's arrival against the
synchronizer's clock, and the clock edge, counted from the source edge,
that takes the pin's fall:

.. code-block:: text

   SS  u_core_reset_sync.stage_1                  data  892.8 ps  clock 872.6 ps  taken at edge 1
   SS  u_partition_0/u_reset_sync.stage_1         data  631.1 ps  clock 943.7 ps  taken at edge 0
   SS  u_partition_2/u_reset_sync.stage_1         data  805.8 ps  clock 943.8 ps  taken at edge 0
   SS  u_partition_3/u_reset_sync.stage_1         data  985.2 ps  clock 969.1 ps  taken at edge 1
   SS  u_partition_7/u_reset_sync.stage_1         data 1184.6 ps  clock 939.9 ps  taken at edge 1
   FF  u_core_reset_sync.stage_1                  data  575.5 ps  clock 509.5 ps  taken at edge 1
   FF  u_partition_1/u_reset_sync.stage_1         data  545.5 ps  clock 563.7 ps  taken at edge 0
   FF  u_partition_2/u_reset_sync.stage_1         data  573.3 ps  clock 548.8 ps  taken at edge 1

So at SS partitions 0 to 2 take the fall one edge before the strip, and
3 to 7 with it. At FF partitions 0 and 1 take it one edge early. The
strip's path carries 18 hold cells from the shift repair (about 520 ps at
SS), which is why it is late. Several margins are within 25 ps, where a
synchronizer's second stage decides. The ``reset_skew`` case holds
partitions behind the strip only. A probe module, since replaced by the
strip lag module of the ``reset_lead`` case (``tb/sfb_top_tb_strip_lag.sv``),
held the strip's synchronizer behind the pin instead, by one and two
cycles, and made all six ``reset_skew`` runs fail. In each, the bench's
stale-line check, which counted from the pin, flagged the strip's own last
L2 writes:

.. code-block:: text

   ERROR [1112000] L2 write to 0000000204, a line that the core reset must have lost

A case for a partition ahead of the strip therefore needed the bench's
strip checks moved by the strip's lag. The case ``reset_lead`` does this,
and the verification document (section 1.3) gives its runs.

What stands
===========

The flat hold at ports now reads by sign-off's reference. The flat check
still times only 2,247 of the top's ``core_clk`` registers in ``shift``.
The ``reset_skew`` case ran on the RTL in this check. Its runs on the
synthesized and the final top netlists, with the netlists that sign-off's
gate runs build, passed once each in a scratch folder, and are not repeated
by any make target.
