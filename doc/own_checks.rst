.. ============================================================================
.. own_checks.rst
.. The project's own sign-off checks
.. ============================================================================

=================================
Grosgrain-SFB own sign-off checks
=================================

1 Checks
========

The sign-off command judges each level alone. The checks on this page cover
what it does not measure: timing across the partition boundary, the scan
chains, unknown control outputs after reset, and the floorplan, pin and
threshold targets of the routed layout. ``make own-checks`` runs them all,
two tools at a time, and prints one line per check followed by
``own_checks: N passed, N failed``. It exits non-zero on any failure. A check
that cannot run (a missing file, a parse error, a crash, a log without a
verdict) fails.

The following table lists the scripts, all under ``scripts/signoff``.

========================  ====================================  =============================================
Script                    Reads                                 Limit
========================  ====================================  =============================================
``stitch_spef.py``        the top's and the partition's SPEF    every partition pin at the top joined to the
                                                                partition's net of that port
``flat_timing.tcl``       both levels' final netlists, the      no negative setup or hold slack in the flat
                          stitched SPEF, the top's SDC of the   hierarchy, in ``func`` and ``shift`` at SS and
                          mode                                  FF; every driver of a net annotated; core clock
                                                                at the port registers within 47 ps of their mean
``scan_shift.sh``         a level's final netlist (the top      every chain shifts a 72-bit pattern out after
                          with the partition's), the kit's      its length, inverted when its flop count is
                          cell models, ``model/macros``         odd; every flop scanned and in one chain
``shift_links.tcl``       a level's final database with its     a hold check at the scan input of every scan
                          committed shift SDC (the top with     flop in shift mode, so that no chain link is
                          the partition's SS view)              untimed (group ``scan``; also a landing check
                                                                on the placed partition)
``reset_xcheck.sh``       the RTL of a level as listed in its   no unknown control output from the end of a
                          design description, the macro         minimum-length reset through traffic and a
                          models, the clock gate's kit model    flush
``layout_targets.tcl``    final database of each level          utilization 52 +- 1%, outline 2:1, channels at
                                                                most 10 um, one column with partition 0 north,
                                                                pin sides and order, every pin inside the
                                                                outline and every rectangle of the abstract
                                                                inside its size, SLVT at most 28%
``column_probes.sh``      the top's RTL and bench as listed in  every run of the top bench passes with the
                          its design description, with          probes of ``tb/sfb_top_tb_probes.sv`` bound
                          ``tb/sfb_top_tb_probes.sv``,          into every relay, receive buffer and the
                          ``tb/sfb_top_tb_reset_lag.sv`` and    descriptor copy (verdict ``column_probes``);
                          ``tb/sfb_top_tb_strip_lag.sv``        the bench's ``reset_skew`` case passes with
                                                                seeds 1 to 3 (verdict ``reset_skew``), and
                                                                its ``reset_lead`` case with seeds 1 to 3
                                                                (verdict ``reset_lead``; group ``probes``)
``column_registers.py``   the top's RTL as listed in its        every bit of each partition's ``flush_req``,
                          design description, elaborated by     ``cfg_valid``, ``cfg_region_log2`` and
                          Yosys with the partition as a black   ``flush_done`` pins passes a register whose
                          box                                   other side is a register, with no logic
                                                                between (group ``probes``; also a landing
                                                                check)
``eco_cells.tcl``         revision A's final database and the   at most 300 cells added or moved by the
                          revision B ECO database               revision B ECO (group ``eco``)
``run_own_checks.sh``     all of the above                      one line per check, the closing count
========================  ====================================  =============================================

2 Inputs
========

Every input is a variable of the make target, with the final files as
defaults. The sign-off runs' exports are found under ``build/signoff/NAME``.
Those runs keep no parasitics, so the flow's own extraction of each final
database is read, which serves every corner because the kit has one set of
extraction rules. The following table gives the variables.

======================  ==============================================  ===========================================
Variable                Default                                         Use
======================  ==============================================  ===========================================
``PARTITION_NETLIST``   ``build/signoff/sfb_partition/layout/final.v``  scan shift, flat timing
``TOP_NETLIST``         ``build/signoff/sfb_top/layout/final.v``        scan shift, flat timing
``PARTITION_SPEF``      ``build/sfb_partition/7_1_clock.spef``          flat timing, every corner
``TOP_SPEF``            ``build/sfb_top/10_eco.spef``                   flat timing, every corner
``PARTITION_ODB``       ``build/sfb_partition/8_supply.odb``            layout targets
``TOP_ODB``             ``build/sfb_top/10_eco.odb``                    layout targets
``ECO_START_ODB``       ``build/sfb_partition/8_supply.odb``            revision B cell count
``ECO_FINAL_ODB``       ``build/sfb_partition_revb/8_revb.odb``         revision B cell count
``OWN_CHECKS``          ``xcheck probes scan timing layout``            groups to run
``OWN_CHECKS_OUT``      ``build/own_checks``                            logs and reports
======================  ==============================================  ===========================================

3 Flat timing
=============

One ``sta`` session for each mode and corner reads the kit's Liberty of that
corner (RVT, LVT and SLVT) and the register-file views, and links the top's
netlist with the partition's. The SDC is the top's own for the mode
(``flow/constraints/sfb_top.func.sdc`` or ``sfb_top.shift.sdc``), read with
``clock_tree_built`` set and the clocks propagated. The parasitics are read
before the SDC, so that the mean clock arrival is measured with wires, and
again after it, because ``set_load`` is timed wrongly until then.

OpenSTA keeps one parasitic network for each net and files it under the
highest net that the net reaches through hierarchical pins. A net through a
partition pin has one half in the top's SPEF, which ends at the pin node
``u_partition_<k>:<port>``, and one half in the partition's SPEF, which
starts at the port. Read from their own files, both halves are filed under
the same top net, and the file read last replaces the other. The driver or
the loads on the replaced side are then missing from the network. Both nets
that were traced this way were timed with pin capacitance alone.

``stitch_spef.py`` therefore joins the halves before the sessions start,
once for all four, and writes three files to ``flat_timing/spef``. The
following table gives them in the order in which they are read.

========================  ====================================================  ==========================
File                      Contents                                              Read with
========================  ====================================================  ==========================
``partition_inner.spef``  the partition's SPEF without its port nets            ``-path u_partition_<k>``,
                                                                                once for each instance
``top_inner.spef``        the top's SPEF without the nets at partition pins     no path
``boundary.spef``         one net for each top net at a partition pin, made     no path
                          of the top's network and, behind each pin, the port
                          net of that instance with its nodes renamed into it
========================  ====================================================  ==========================

The pin node joins the two networks, and its grounded capacitance is the sum
of both halves. A joined net keeps the top net's name, so OpenSTA files it
where it looks. The stitch fails when a partition pin at the top has no port
net in the partition's SPEF, and ``run_own_checks.sh`` then removes its
output, so that every session fails on missing parasitics.

``report_parasitic_annotation -report_unannotated`` must then list no driver
whose network misses some of its loads, and no driver of a net without
parasitics. An output with no net at all has no wire to annotate. These are
the clock tree's dummy loads (``clkload*``) and the spare gates
(``spare_*``), 2,609 of them in run ``own_checks_eco3r``. They are written to
``open_outputs.txt`` and counted in the log, and do not fail. A report line
that the script cannot read, or a count that differs from its list, fails.

The copy of the top's constraints differs from the top's own in two ways
more, since the flat netlist holds what each level reads apart:

- The port budgets' reference is the register nearest the mean clock
  arrival of the top's own registers, as the specification (section 10)
  gives it and as sign-off, which reads each partition as a block,
  measures it. The constraints' ``at_mean_arrival`` would take every
  register of the flat netlist, the partitions' too (24.5 ps later at SS,
  7.8 ps at FF). ``flat_reference.tcl``, sourced into the copy after the
  sign-off command's SDC library, gives the top's own reference and prints
  it.
- The raw ``core_rst_n`` is asynchronous, and each level bounds its own part
  to one period without clock latency: the top's from the pin to each
  partition's ``core_rst_n`` pin, the partition's from its pin (at the same
  283 ps input delay) to its synchronizer. Read flat, the top's bound alone
  would cover both parts. Paths through a partition's reset pin are held to
  the two bounds together (1,603 ps), and the script checks each part
  against its own bound: the top's up to the first cell behind the pin, the
  partition's from there. ``reset_parts.rpt`` gives both for each partition,
  and either part's miss fails. It also gives, for the strip's synchronizer
  and each partition's, the data's arrival against the synchronizer's clock
  and the clock edge, counted from the source edge, that takes the pin's
  fall; the log counts the synchronizers at each edge. These are reported,
  not judged.

The script reports the worst setup and hold slack of the whole hierarchy and
of the paths through any partition pin (``boundary_setup.rpt``,
``boundary_hold.rpt``, 20 paths each), and fails on any negative figure or on
a driver that no SPEF annotated.

In ``func`` the same session measures the core clock at the port registers:
the registers behind the top's ``req_*``, ``cpl_*`` and ``l2_*`` ports and
behind each partition's ``req_*``, ``cpl_*``, ``evict_*``, ``flush_*`` and
``cfg_*`` pins. The insertion delay and skew of each level are printed, and
the check fails when any of these registers is clocked more than 47 ps
(5% of 943 ps) from their common mean. This is the bound that the sign-off
command holds each level to alone. Here it holds the two levels to each
other, which the partition budgets of the specification (section 10) take for
granted.

Two limits of the check were measured on the top's database ``8_eco`` (probe run
``flat_reference_probe``) and stand:

- The port budgets' reference, ``at_mean_arrival`` in the top's SDC, is the
  register nearest the mean clock arrival of every register that the
  netlist holds. In the flat netlist that takes in the partitions'
  registers, while sign-off, which reads each partition as a block, takes
  the top's own registers alone. The flat reference stands 7.8 ps later at
  FF and 24.5 ps later at SS, so the check reads the ports' hold that much
  better than it would with sign-off's reference.
- In ``shift`` the check clocks 2,247 of the top's 6,479 ``core_clk``
  registers and 91 of its 715 ``apb_clk`` registers. The kit's clock gate,
  read as the kit gives it, passes no rising edge in OpenSTA while its
  enable is held, so the registers behind clock gates are not timed in this
  mode here.

4 Scan shift
============

``scan_trace.tcl`` links the netlist in OpenROAD and follows every chain from
``scan_in[i]`` through buffers, inverters and the ``SI`` to ``QN`` arcs of
the scan flops to ``scan_out[i]``. It writes each chain's length and
inversion, and counts scan flops outside every chain and flops without scan.
At the top, chains 0 to 31 run through the partitions and chains 32 and 33
are the top's own.

The bench ``tb/scan/sfb_scan_tb.sv`` runs the netlist in Icarus with
``scan_en`` high and both clocks at 10 ns. Each chain gets its own 64-bit
pattern followed by eight zeros, and every bit is compared at ``scan_out``
after the chain's length, inverted for an odd count of flops and inverters.
An unknown output is a mismatch.

The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
have the same functions, so the script renames the RVT models for them in
the output folder. The netlist has no delays, so a flop behind more clock
buffers than its neighbour would sample the neighbour's new value. The
script therefore gives the flop outputs of its copy of the models 10 ps.

5 Reset four-state check
========================

The check drives both resets low for the minimum length of the specification
(section 6.1): 43 core cycles and 8 APB cycles, released apart. The macros
start unknown. From the end of the reset the bench samples every core cycle
(and every APB cycle at the top) and counts unknown values on the control
outputs given in the following table.

=================  ==============================================================
Level              Control outputs
=================  ==============================================================
``sfb_partition``  ``req_ready``, ``cpl_valid``, ``evict_valid``, ``flush_done``
``sfb_top``        ``req_ready``, ``cpl_valid``, ``l2_valid``, ``apb_pready``,
                   ``apb_pslverr``
=================  ==============================================================

After the reset the bench waits for ``req_ready`` (400 cycles at most), sends
24 one-lane quads to every partition, and flushes (``flush_req`` at the
partition, ``CONTROL.flush`` over APB at the top, until ``flush_done``). A run
that does not finish fails. Icarus does not parse every SystemVerilog
construct of the RTL (indexed writes into packed arrays in ``sfb_merge`` and
``sfb_steer``, an implicit cast in ``sfb_flush``), so the RTL is elaborated
by slang in Yosys and written as plain Verilog processes with no optimization
before Icarus runs it. Note that an unknown select then gives an unknown
result where the RTL's ``if`` would take the else branch, so the check is the
more pessimistic of the two.

6 Layout targets
================

``layout_targets.tcl`` reads the routed databases. Utilization counts cell
and macro area over the core, without fill, taps or decap, and passes within
one point of 52%. The outline must be exactly twice as wide as tall, to one
manufacturing grid step. Pins are judged by edge as the specification
places them (section 9): at the partition, ``req_*`` west, ``cpl_*`` east,
``evict_*`` in the east half of the north edge and ``core_rst_n``,
``flush_*``, ``cfg_*`` and ``scan_*`` in its west half. At the top, every
slice of the ``req_*`` and ``cpl_*`` buses lies south of the slice of the
partition before it, ``l2_*`` lie on the east edge north of every ``cpl_*``
pin, ``apb_*``, ``core_clk`` and ``core_rst_n`` on the north edge and
``scan_*`` on the south edge. Every signal pin of both levels must lie
inside the outline, and every pin and obstruction rectangle of each level's
hand-off abstract (the partition's ``views/sfb_partition.lef``, the top's
abstract beside its database) inside the abstract's size, so that the
router above reaches every pin. The SLVT share counts logic cells at each
level and over the die (the top's cells plus eight partitions).

The CI floorplan check holds the placed partition and the top's floorplan to
the same outline and pin targets. This script holds the routed layouts, after
clock tree and repair have added cells.

7 Results
=========

The last run of every check (run ``own_checks_clock1``, with the scripts of
commit ``17049f2``) read the final databases: the partition's ``8_supply``
after its third timing ECO and its clock ECO, with the clock ECO's
``7_1_clock`` extraction, and the top's ``10_eco`` with its own
extraction, with the sign-off runs' netlists (``sfb_partition_clock1`` and
``sfb_top_clock1``). 29 checks passed and 1 failed. The following table
gives the results.

==============================  =======  ==============================================================
Check                           Verdict  Figures
==============================  =======  ==============================================================
reset_xcheck ``sfb_partition``  pass     266 core and 50 APB samples, 0 unknown; ready after 32 cycles
reset_xcheck ``sfb_top``        pass     2,072 core and 391 APB samples, 0 unknown; ready after 178
column_probes                   pass     12 runs with every probe bound
reset_skew                      pass     3 runs (seeds 1 to 3), each partition's reset 0 to 2 cycles
                                         behind the strip's
scan_shift ``sfb_partition``    pass     4 chains of 2,593 flops, 2,665 cycles
scan_shift ``sfb_top``          pass     34 chains, 6,551 cycles; the top's own 6,479 and 715 flops
flat_timing ``func`` SS         pass     setup 6.2 ps, hold 19.5 ps; boundary 7.7 and 28.5 ps; the
                                         reset's top part 33.0 ps, partition part 340.3 ps
flat_timing ``func`` FF         pass     setup 207.4 ps, hold 2.8 ps; boundary hold 9.1 ps
flat_timing ``shift`` SS        pass     setup 465.3 ps, hold 22.9 ps
flat_timing ``shift`` FF        pass     setup 664.9 ps, hold 2.8 ps; boundary hold 18.6 ps
port_clocks SS                  pass     40.6 ps from the mean of 829.3 ps (limit 47.2); the partitions'
                                         registers spread from 806.6 to 869.9 ps
port_clocks FF                  pass     35.3 ps from the mean of 477.9 ps
layout targets, partition       fail     utilization 57.39% (cells 7,903, macros 1,941, core 17,153
                                         um2); outline 186.84 x 93.42 um, 2:1; pins and SLVT (0%) pass
layout targets, top             pass     one column in order, channels 9.972 um, pins, SLVT 0.63% of
                                         its own cells and 0.06% over the die
eco_cells                       pass     100 added, 0 moved, 0 removed, 5 resized (limit 300)
==============================  =======  ==============================================================

The run before on the databases without the partition's clock ECO (run
``own_checks_final2``, scripts of commit ``7d004ea``) failed port_clocks at
SS with 67.3 ps from the mean of 832.9 ps, its partitions' registers
spreading from 806.6 to 900.2 ps, and passed it at FF with 46.2 ps; the
clock ECO's record (runs/partition_clock_eco.rst) gives the change. Its
other verdicts were those above, with boundary hold 7.3 ps in shift at FF
and 15 cells resized by revision B's ECO. The run before that
(``own_checks_eco3``, scripts of commit ``0acfa2d``) failed
flat setup at SS by 255.1 ps on ``core_rst_n`` into partition 7's
synchronizer. The check then held the whole path to one period, across
both levels' parts. Its report also held setup misses down to -21.9 ps at
``req_valid`` into the partitions' head clock gates and at ``l2_ready``
into the L2 port's registers, which came from the flat netlist's
every-register reference (section 3). runs/flat_timing_reset.rst gives both
causes and the sessions before and after. The port clocks' two parts, the
partitions' own spread and the top's spread across the eight clock pins,
are read in runs/port_clocks.rst, and the partition's area by stage in
runs/partition_area.rst.

The ``reset_lead`` verdict came after that run, which has no line for it.
``column_probes.sh`` run alone on the RTL with it then passed all three of
its verdicts: 12 runs with every probe bound, 3 ``reset_skew`` runs, and 3
``reset_lead`` runs (seeds 1 to 3) with the strip's reset held back 1 to 2
cycles and each partition's 0 to 2.

8 Seen to fail
==============

Each script was run once on a bad input. The following table gives the input
and the result.

========================  ================================================  ==========================================
Script                    Bad input                                         Result
========================  ================================================  ==========================================
``reset_xcheck.sh``       ``tests/cases/own_checks/``                       FAIL, 45 unknown samples of ``cpl_valid``
                          ``xcheck_partition_unreset.json``, whose          from 41.5 ns on
                          completion stage loads ``cpl_valid`` under an
                          enable with no reset
``scan_shift.sh``         the placed partition's netlist edited by          FAIL, chain 1: 37 of 72 bits wrong; the
                          ``tests/cases/own_checks/scan_enable_cut.sed``    trace still found every chain whole
                          (one scan flop's ``SE`` tied low)
``stitch_spef.py``        the partition's SPEF without the net of port      exit 1, no partition net behind
                          ``req_valid``                                     ``u_partition_<k>:req_valid`` for each
                                                                            of the eight instances
``flat_timing.tcl``       the top's synthesized netlist, with no top        FAIL, missing parasitics, 22,121
                          SPEF                                              unannotated drivers, negative slack
``flat_timing.tcl``       the stitched SPEF of the routed databases with    FAIL, 1 driver without parasitics
                          the joined net ``net17571`` (``hold17573/Y`` to   (``hold17573/Y``), 0 partly without,
                          ``u_partition_0`` pin ``req_valid``) removed      at FF, where the complete files pass
``layout_targets.tcl``    the top's ``2_pdn.odb`` with ``req_valid[0]``     FAIL, slices 1 and 7 not south of the
                          and ``req_valid[7]`` swapped by                   slice before them
                          ``tests/cases/own_checks/top_pins_swapped.tcl``
``shift_links.tcl``       the placed partition with the shift SDC of        FAIL, 7881 of 10372 scan inputs have no
                          commit ``532bf87`` (scan enable held at the       hold check in shift mode
                          port)
``layout_targets.tcl``    the top's ``2_floorplan.odb`` and its abstract,   FAIL, top pins inside the outline (1 wrong:
                          from the floorplan script of commit ``532bf87``   ``core_clk``), top abstract's pins and
                          (clock pin centred on the north edge) and an      obstructions inside its size (11 wrong)
                          abstract written without clipping
``column_probes.sh``      a design description whose relay is               FAIL, 2 of 2 runs failed: ``bus 0: 1
                          ``tests/cases/own_checks/``                       credits, ... 4 to grant, not 4 in all``
                          ``sfb_evict_relay_extra_credit.sv`` (one credit
                          left after reset), two runs
``column_registers.py``   a design description whose relay is edited by     FAIL, 280 of 280 pin bits without a bare
                          ``tests/cases/own_checks/``                       register at both ends of the column
                          ``relay_hop_unregistered.sed`` (the hop
                          registers made wires)
``flat_timing.tcl``       the final databases with the top's functional     FAIL, reset top part -384.0 ps, setup -386.3
                          SDC giving the reset pins a 700 ps input delay    ps at SS (runs/flat_timing_reset.rst)
                          (a reset 417 ps later at the pin)
``column_probes.sh``      the lag module edited by ``tests/cases/``         FAIL, 3 of 3 ``reset_skew`` runs failed:
                          ``own_checks/reset_lag_missed.sed`` (partition    ``partition 3: cpl_valid with its own
                          3's reset pin held high), ``RESET_LAG`` naming    reset in effect``
                          the edited copy
``column_probes.sh``      the strip lag module edited by ``tests/cases/``   FAIL, 3 of 3 ``reset_lead`` runs failed:
                          ``own_checks/strip_lag_missed.sed`` (the strip's  ``the strip's synchronizer input lagged
                          synchronizer input released, not forced),         the pin by 0 edges on the fall and 0 on
                          ``STRIP_LAG`` naming the edited copy              the rise, expected 2 and 1``
``column_probes.sh``      a design description whose APB registers are      FAIL, 3 of 3 ``reset_skew`` and 3 of 3
                          edited by ``tests/cases/own_checks/``             ``reset_lead`` runs failed: ``a flush
                          ``abort_shown_done.sed`` (a flush that a core     requested before the reset ended with
                          reset cancels shows done)                         STATUS 00000002, done seen 1``
``eco_cells.tcl``         revision B's unrouted trial database with a       exit 2 at ``ECO_CELL_LIMIT=10``, 173 cells
                          limit of 10 cells                                 added
``run_own_checks.sh``     defaults before any routed database exists        2 passed, 10 failed, exit 1
========================  ================================================  ==========================================

On the routed databases each session took about 10 minutes on one thread,
so the four take about 20 minutes two at a time. The stitch takes 9 s. An
earlier session on the placed databases, whose script file was rewritten
while it ran, gave the same hold slack but a setup slack of -31,599 ps.
OpenSTA reads a script command by command as it runs it, so an edit during
a session changes what the session runs, which is the likely cause. The partition's placed utilization (54.91%) also fails
the utilization limit. Clock tree and repair add cells after placement, so
the routed figure is expected to be higher still.
