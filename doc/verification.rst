.. ============================================================================
.. verification.rst
.. Benches, coverage and mutant results
.. ============================================================================

==========================
Grosgrain-SFB verification
==========================

1 Benches
=========

Each level has a self-checking bench written from the specification against
the transaction model in ``model/sfb_model_pkg.sv``. The following table
gives the runs, which ``signoff`` builds with Verilator and runs once each.

==================================  ===============================================================
Bench and run                       Content
==================================  ===============================================================
``sfb_partition_tb`` workload       a quad every cycle, updates in distinct banks, isolated misses
                                    at the top's drain rate; ``quads_per_cycle``, ``latency_cycles``
conflicts, hazards, edges           bank conflicts, and quads with more updates than their
                                    reservation timed in a stream; review cases R3, R4, R16,
                                    R17; grid and map edges
flush, reset, l2stall               flush in traffic and twice; a flush that reaches a quad with
                                    a bank conflict in Steer; core reset at 40 ns in traffic;
                                    ``evict_ready`` held low (``stall_latency_cycles``)
random (seeds 1 to 3)               mixed traffic against the exact eviction stream per bank
evict_pressure                      a quad of new lines offered in every cycle, one line drained
                                    in eight cycles, among them quads of eight updates in two Line
                                    split cycles without a bank conflict; each quad within its
                                    latency of specification section 4.1 with the edges after its
                                    acceptance at which quads ahead hold Line split or Steer, or
                                    its Steer cycles after the quad ahead; with ``evict_ready`` low,
                                    the queue filled to within seven of its 64 entries once every
                                    quad has completed, or three while a quad of eight updates in
                                    one Line split cycle waits for entries; ``latency_cycles``
``sfb_top_tb`` workload             eight partitions at one quad per cycle; round-robin gap check;
                                    then quads of new lines in every cycle under eviction
                                    back-pressure with ``l2_ready`` high, among them quads of eight
                                    updates in two Line split cycles without a bank conflict; each
                                    quad within its latency of specification section 4.1 with the
                                    edges after its acceptance at which quads ahead hold Line split
                                    or Steer, or right behind the quad ahead (alone as
                                    ``evict_pressure``); ``latency_cycles``
apb, hazard, edges                  register map and errors, fields of disabled maps, reprogramming
                                    order, review case R2, map edges with ``DROP_COUNT``, four-line
                                    lane column; nine flushes among one-line quads paced three to
                                    five cycles apart, where each partition must meet at least three
                                    with a quad ahead of Line split and none in Line split or Merge
                                    (alone as ``paced_flush``)
stall, random                       ``l2_ready`` held low; mixed traffic
core_reset, apb_reset, both_reset   each reset alone and together at 40 ns, swept over the
                                    handshakes, with a first-cycle access after each;
                                    ``DROP_COUNT`` after a core reset in each cycle around a flush
                                    end (alone as ``drop_snapshot``); an APB reset while five
                                    quads wait behind one that holds Line split (alone as
                                    ``region_hold``); an APB reset while ``l2_ready`` holds a
                                    flush, with ``CONTROL.flush`` and a map enable written before
                                    the reset's own flush starts (alone as ``combined_flush``);
                                    after an APB reset of an empty core, ten quads of a disabled
                                    map whose line count depends on the kept region size, judged
                                    by ``DROP_COUNT`` (alone as ``drops_after_copy``), and a quad
                                    of 4,225 lines taken as the reset's flush ends with six
                                    one-line quads behind it, which must complete right after it
                                    (alone as ``region_after_copy``)
credit_race, full_column, l2_hold   the eviction column (section 1.1);
                                    ``single_bus_lines_per_cycle``, ``arbiter_lines_per_cycle``
==================================  ===============================================================

The flush run begins with five quads of two updates to bank 0, both within
the quad's reservation, while held evictions leave 4 to 7 further entries
free. ``flush_req`` is first sampled at the fifth edge after acceptance (the
second edge in one of the five), so no quad can be accepted behind the quad,
and its latency must be exactly 10 cycles (specification, sections 4.1 and
4.5). The ``evict_pressure`` run times quads with a bank conflict of three
and four updates in the same way outside a flush, with the queue under
pressure.

Revision B is tested by the bench patch in ``eco/``, which adds count cases
to the hazards run. Each case fills an empty set, sets its counts by hits,
and reads them back through four misses, each followed by five hits on its
new line, so that the victims leave in order of count. The run passes on
revision A without ``+revision_b`` and on revision B with it. The following
table gives the cases and the counts that each revision must show.

==================================  ===================================  ===================================
Case                                Counts, revision A                   Counts, revision B
==================================  ===================================  ===================================
saturated hit                       7 7 7 6, way 3 the first victim      4 3 3 3, way 1 the first victim
hit at 7 beside 0, 3 and 7          7 1 4 7                              4 0 1 3
2, 3 and 2 spaced saturated hits    7 7 7 7                              3 4 4 3, 3 4 4 4 and 3 4 4 3
two saturated hits on one way       7 7 7 7                              3 5 3 3
stale line in way 3                 7 6 6 7, the stale line kept         4 2 2 1, the stale line evicted
flush after aging, then refill      every way evicted, then 1 1 3 1      every way evicted, then 1 1 3 1
==================================  ===================================  ===================================

Until the power-up reset has settled, every register of the netlist holds
its power-up value, so the top bench reads no output then, and its L2 takes
no write. Gate simulation from random power-up values showed the
need: before that rule the top bench counted a completion token and two L2
writes from the first cycles as errors.

1.1 Eviction column
-------------------

The sign-off command allows a bench to read only the design's ports, so the
probes stand in a file of their own (``tb/sfb_top_tb_probes.sv``), which the
sign-off bench run leaves out and the project's own check ``column_probes``
(``make own-checks OWN_CHECKS=probes``) compiles with every run of the top
bench. There the bench binds a probe into every relay and receive buffer. It reads
``credits``, ``credit_land``, ``fwd_valid`` and ``idle`` of
``gen_relay[k].u_evict_relay`` and ``land_valid``, ``count``,
``credit_return`` and ``grant_left`` of ``gen_receiver[k].u_evict_receiver``,
and fails when a probe stands anywhere else. Each probe samples at the falling
edge of ``core_clk``. The sign-off bench, gate and mutant runs bind no
probe, so they judge the column at the ports alone. In every run with the
probes, each edge
of each bus is checked against these rules, the first three at every edge,
in reset too, and the rest from the 11th edge after ``core_rst_n`` rises:

* ``credits``, ``count`` and ``grant_left`` never exceed 4.
* ``idle`` is high when ``credits`` is 4 and ``fwd_valid`` is low, and only
  then.
* ``credits``, ``fwd_valid``, ``land_valid``, ``count``, ``credit_return``,
  ``credit_land`` and ``grant_left`` add up to 4.
* ``credits`` falls by one for a line taken at the edge (``fwd_valid`` after
  it) and rises by one for ``credit_land`` before it.
* ``credit_land`` after the edge equals ``credit_return`` before it, and
  ``land_valid`` after the edge equals ``fwd_valid`` before it.
* ``count`` rises for ``land_valid`` before the edge and falls for a take by
  the arbiter. A return counts as a take only when ``grant_left`` was 0 and
  the buffer held a line before the edge. Every other return is a grant.
* ``grant_left`` falls by one at each edge until it is 0.
* The arbiter takes at most one line per edge, from the first receive buffer
  after the one served last that held a line before the edge.

After each core reset that a run sees in full, every receive buffer must have
made exactly four grants, and ``grant_left`` must be 0, by the 11th edge after
``core_rst_n`` rises. The last grant reaches the relay's count at the eighth
edge, because the reset synchronizer takes two edges.

A flush during which no quad was accepted must leave every bus idle at
``STATUS.flush_done``, which includes ``land_valid``, ``credit_land`` and
``grant_left`` at 0. Each bus must then have carried, and its receive buffer
given up, as many lines as the reference model evicts from its partition
since the last such flush or core reset. A line lost or sent twice therefore
shows even where the L2 image, an OR of all writes, cannot show it.

Two checks at the ports stand in for these where no probe binds, as in the
gate and mutant runs, which simulate a flattened netlist. When the lines of
such an epoch go to distinct L2 words, none can merge in the combining
buffer, so the L2 must take exactly one write per line. When all eight
partitions flush full banks at once, every receive buffer holds a line at
each turn, so the L2 writes must follow the partitions in rotation, with at
most 16 breaks where buses start or run dry.

The round trip is five cycles and each relay holds four credits, so one bus
alone sends four lines in every five cycles, and two buses or more keep the
arbiter at one line per cycle. A run of the single-bus case counts the
cycles in which each of the last five carried a line on all four credits.

The following table gives the column cases. Each fails when its state is
not reached, checks the L2 image against the reference model at
``STATUS.flush_done`` and at its end, and gave the figures shown with seed 1.

================  ============================================  ===============================================
Run               Case and state it must reach                  Seed 1
================  ============================================  ===============================================
``credit_race``   Each partition alone flushes 512 lines. For   512 lines in 639 cycles on every bus
                  at least 64 cycles in a row, four lines are   (``single_bus_lines_per_cycle`` 0.8013), 637
                  sent and taken in every five cycles, and a    cycles at four per round trip, and 508 takes
                  line is taken at an edge with                 at the edge of a landed credit
                  ``credit_land`` high.
``credit_race``   All eight flush 4,096 lines. Every relay      1.0 line per cycle into the combining buffer
                  runs out of credits and takes a line in the   over 4,096 cycles, at least 508 such takes per
                  cycle in which a credit lands at 0.           relay, no L2 write out of rotation
``full_column``   With ``l2_ready`` low, every relay at 0       full 60 cycles after ``l2_ready`` fell, 32
                  credits and every receive buffer full, after  lines buffered at the request, 4,160 lines as
                  a line went onto each hop at 0 credits. The   the model
                  flush request then waits 300 cycles without
                  ``flush_done``, and ``l2_ready`` is then
                  ready 30% of cycles.
``full_column``   Core reset with the column full and           1 line on a hop, 1 landing and 28 buffered, no
                  ``l2_ready`` high, so that lines are on the   L2 write of a lost line, 4,160 lines as the
                  hops or landing and in the receive buffers    model after
                  when it takes effect. Every relay then holds
                  4 credits, no lost line reaches the L2, and
                  every relay runs out of its four credits
                  again.
``l2_hold``       Workload traffic on every partition with      300 cycles: column full after 7 cycles,
                  ``l2_ready`` low for 5 cycles 12 times, 40    ``req_ready`` low on all partitions after 29.
                  cycles 3 times and 300 cycles once.           40 cycles: column full after 7, ``req_ready``
                  ``req_ready`` may fall only on a partition    low on all after 28 and 32 in two of the three.
                  whose relay has run out of credits, must      6,674 lines as the model
                  fall on all in the 300 cycles, and must
                  return after each hold.
================  ============================================  ===============================================

The column holds 4 lines per bus in all, so a full receive buffer and a line
on its hop or in its landing register never coincide. The full state is
therefore reached in turn: the last credit sends a line onto the hop, and that
line fills the buffer two edges later.

The registers reset at the third edge after ``core_rst_n`` falls, one edge
after the synchronizer has passed it on, so an L2 write accepted at that edge
is still allowed. The reset case watches for lost lines from the next edge.

1.2 Descriptor copy
-------------------

With the same file, the top bench also binds a probe into
``u_descriptor_copy``. It reads both
ends of the copy handshake, the map selection, the APB registers and the core
copy, and fails when it stands anywhere else. A netlist build has no such
module either, so the gate and mutant runs judge the copy at the ports alone.
At every core edge that does not clear the copy, the following rules of
specification section 5.4 are checked:

* ``copy_all`` and ``copy_map`` stay unchanged while a request waits for its
  acknowledge.
* The request toggles only after the previous one has been acknowledged.
* At a toggle of the acknowledge, each map that the request names equals its
  APB registers as seen before the edge, except that a full copy made while
  ``cfg_valid`` is high keeps the map's region size. A map whose APB
  registers change across that edge is not judged.
* A map that the copy does not name keeps its core copy.

The apb run writes the base and size of seven disabled maps and then copies
map 5, so the last rule meets fields that differ from the core copy. Every
run fails when no copy was checked.

1.3 Partition reset behind and ahead of the strip
-------------------------------------------------

Each partition synchronizes the raw ``core_rst_n`` after it has crossed the
column, so a partition may enter and leave reset up to two edges before or
after the north strip (specification, sections 6.2 and 10). The bench's case
``reset_skew`` holds each partition's reset pin behind the top's by zero,
one or two cycles, drawn from the seed for each edge, with at least one
partition at zero and one at two on each edge. It does this in three
rounds. Each round runs workload traffic on all eight partitions until the
column is full (29 to 31 lines in it at every reset in the runs read), holds
``l2_ready`` low for 40 to 80 cycles, and then gives the 40 ns core reset.
After the reset the maps move to new address windows and traffic runs
again. Each round ends with a flush, and the run with the bench's final
image check.

Besides the bench's own checks, whose reset bounds move by each partition's
own lag, the case fails when:

* a partition's ``req_ready`` or ``cpl_valid`` stands high, or it accepts a
  quad, from the fourth edge of its own reset;
* a partition's ``req_ready`` rises before 36 edges after its own reset
  ends (synchronizer, tag clear and the register);
* a partition's reset pin does not follow its lagged copy at every edge, or
  fewer than eight partitions carry the lag module;
* any L2 write to an old window arrives after the reset has acted.

The lag module (``tb/sfb_top_tb_reset_lag.sv``) is bound into the
partitions and forces their reset pin. Sign-off's bench may neither reach
inside the design nor run more than twelve runs, so the own check
``column_probes`` builds the bench with it and runs ``reset_skew`` with
seeds 1 to 3 (doc/own_checks.rst). With one partition's pin held high
(``tests/cases/own_checks/reset_lag_missed.sed``) all three runs failed.
The case also passed on the synthesized and the final top netlists, from
random and all-ones starts, in a scratch build with sign-off's netlist
files; no make target repeats those runs.

In ``reset_skew`` the strip's ``cfg_valid`` falls with the strip's reset,
so every partition stops taking quads by the fourth edge after the pin
falls, whatever its lag, and the two-edge bound is not reached. Both cases
withdraw their offers once every partition is in reset, so neither offers a
quad in the first cycle after the reset. ``core_reset`` does.

Flat timing at SS has partitions 0 to 2 take the pin's fall one edge before
the strip (runs/flat_timing_reset.rst). The case ``reset_lead`` puts
partitions ahead of the strip. It runs the rounds of ``reset_skew`` with the
partition lags drawn in the same way, and also holds the strip's own
synchronizer input behind the pin by one or two cycles, drawn from the seed
for each edge. The last edge of a run takes whichever lag has not been
drawn before, so every run sees both. On each edge the partitions then lead
the strip by up to two edges or follow it by one.

The bench's checks of the strip count from the strip's own input, which is
the pin in every other case. These are the checks of ``l2_valid`` in reset,
of an L2 write held until ``l2_ready`` and of L2 writes to old windows, and
the column's credit rules, grants and state at the reset. The partitions'
checks still count from each partition's own pin. The strip lag module
(``tb/sfb_top_tb_strip_lag.sv``) is bound into the top and forces the input
of ``u_core_reset_sync``. Besides the checks of ``reset_skew``, the case
fails when the module is not bound once at the top, when the input differs
from its lagged copy at an edge, when it lags the pin by other than the
drawn number of edges on either edge, or when the top's own ``core_rst_n``
departs from the pin. The module reaches the synchronizer by its RTL name,
so the case runs on the RTL only.

``column_probes`` runs ``reset_lead`` with seeds 1 to 3 after the
``reset_skew`` runs. The following table gives the results of run
flush_through_probes, with the flush round described below; the figures of
run reset_lead_probes, before that round, follow in brackets.

====  ======================  =============  =============  ======
Seed  Strip lags by round,    Quads taken    L2 writes to   Result
      fall/rise               after the pin  old windows
====  ======================  =============  =============  ======
1     2/1, 2/1, 1/2           64 (98)        0              pass
2     2/2, 2/2, 1/1           66 (95)        0              pass
3     2/1, 2/1, 2/1           55 (80)        0              pass
====  ======================  =============  =============  ======

The strip lags differ between the two runs because the flush round draws
from the same seed. In the flush round no partition takes a quad after the
pin, since the flush already holds ``req_ready`` low. The strip's
``cfg_valid`` now falls later, so in every run of reset_lead_probes a
partition with a fall lag of two took a quad at the fifth edge after the
pin fell, the last edge that its own bound allows; that was not read again
in flush_through_probes. The column held 29 to 31 lines at every reset in
both runs.

In the second round of each case the bench requests a flush 2 to 20 cycles
before the lagged reset, while the column is still backed up, so that the
reset arrives while the partitions walk their caches. The flush must then
end as aborted, never as done, whichever of strip and partitions enters
reset first; the rest of the round runs as before. In run
flush_through_probes all six runs passed and each showed the flush aborted;
in the ``reset_lead`` runs six, three and five partitions entered reset
before the strip in that round. With the APB side edited to end a cancelled
flush as done (``tests/cases/own_checks/abort_shown_done.sed``) all six
failed at that round (run flush_through_bad_input: ``a flush requested
before the reset ended with STATUS 00000002, done seen 1``), as did the
``core_reset`` run among the twelve.

With the force replaced by a release
(``tests/cases/own_checks/strip_lag_missed.sed``) all three runs failed
(``the strip's synchronizer input lagged the pin by 0 edges on the fall and
0 on the rise, expected 2 and 1``). In scratch builds, the module without
its ``bind`` failed all three (``strip lag module bound 0 times``), and the
module forcing the top's own ``core_rst_n`` instead failed all three
(``the top's own core_rst_n differed from the pin at 3 edges``). With the
strip's checks left on the pin, seeds 1 and 2 failed at 3 and 4 of the
strip's own last L2 writes (``L2 write to 0003000204, a line that the core
reset must have lost``), and seed 3 passed, because its strip wrote no old
line in the extra cycles. The other checks that move have enough slack at
the pin for a lag of two, and did not fail there.

2 Mutants
=========

``signoff`` draws 30 mutants over all modules and 20 in control logic. On
the current RTL the partition's benches catch 30 of 30 and 19 of 20 (run
``fn_partition3``), and the top's 29 of 30 and 18 of 20 (run ``fn_top3``).
The partition's survivor is 92 of the control draw, described below with
the second draw, where it also survives. The arbiter's round-robin mutant
is caught by the rotation check of ``credit_race``. The following table
gives the top's three survivors, numbered as drawn on the current RTL,
where the same three faults survive as on the RTL with the column's reset
registers (commit ``8dfdaa6``) under the numbers 19, 99 and 105. The
mutant runs simulate a flattened netlist, in which the copy probe of
section 1.2 does not bind, so the checks named here fail only in the runs
with the probes and the count above stays.

=========  ===================================  ==================================  ==============================
Level      Survivor                             Reason no port shows it             Check in the RTL runs
=========  ===================================  ==================================  ==============================
Top        19, ``sfb_descriptor_copy.sv``:      the copy can differ from the APB    ``apb``: map 2 changed without
           map 2 loaded on every copy           registers only in base or size of   a copy naming it
                                                a disabled map, whose lines are
                                                dropped and counted alike
Top        100, ``sfb_apb_registers.sv``:       the core reads it only while the    ``apb_reset``, ``both_reset``:
           copy map follows the APB address     launching ``MAP_CTRL`` access       selection changed while
                                                holds ``paddr`` stable, and a full  requested, by the read of map
                                                copy ignores it                     7 during the full copy after
                                                                                    an APB reset
Top        106, ``sfb_apb_registers.sv``:       no reachable state launches on a    none
           launch ignores a busy channel        busy channel
=========  ===================================  ==================================  ==============================

Survivors 19 and 99 (now 100) were also judged at the ports, on the RTL of
commit ``8dfdaa6`` (probe run
``mutant_port_hash_probe``, on the mutant netlist of sign-off run
``sfb_top_eco3p``, rebuilt as its mutant runs are). A copy of the bench
hashed every top output (``req_ready``, ``cpl_*``, ``l2_*``, ``apb_*``) at
every edge. All twelve runs were made without a mutant, with 19 and with 99.
The hashes of the three builds were the same in every run, while the
mutants acted: map 2's copy gate opened 70 times under 19 against 57 in
``apb``, and under 99 the copy selection followed the address at all 2,183
APB edges against 14. Mutant 0 in the same build failed ``edges``, so the
mutant selection worked. A port-level test that shows 19 needs a write to an
enabled map, which section 5.4 refuses. One that shows 99 needs ``paddr`` to
change in an access phase, which APB3 forbids. Both therefore stand as
survivors of the sign-off count, and only the copy probe sees them.

Mutant 106 (105 on that RTL) changes no reachable state, so no check can catch it. A
``MAP_CTRL`` copy starts only after the full copy has been acknowledged, and
the access that started the previous copy stays in its access phase until the
acknowledge has returned. A reset of either domain returns both ends of the
handshake to 0 before the other domain can send or acknowledge again, because
each reset lasts at least the length given in specification section 6.1. The
handshake-order rule of section 1.2 would show the mutant if it ever launched.

A second draw of the partition's mutants (``signoff run --only mutants
--seed 2``, run partition_mutants_seed2) left four survivors of 50: 13, 15
and 26 of the 30 over all modules and 92 of the 20 in control logic, so
27 of 30 and 19 of 20 were caught, above the bars of 85% and 70% but short
of the first draw's 50 of 50. Two got better tests, and the same draw then
caught 29 of 30 (run partition_mutants_seed2c):

* 13 (``sfb_flush.sv``: the walk's state leaves ``WALK`` for ``IDLE`` in
  every cycle that does not end it) slows the walk and lengthens a flush
  of an empty partition from 136 to 145 edges. The bench's ``flush`` case
  now ends with such a flush, with ``evict_ready`` high, and ``flush_done``
  must come within 136 edges of ``flush_req``: the walk's 128 and 8 edges
  of request register, drain, the four stages behind Steer and the done
  register (specification, section 4.6).
* 26 (``sfb_line_split.sv``: bit 1 of lane 1's ``cursor_y_plus_2`` stuck
  at 0) moves the third line of a footprint one line wide that walks down
  from its own registers, which takes at least five lines of height. The
  random quads have at most six lines, in one row when more than six, and
  the large footprints of ``edges`` are wide. ``edges`` now also sends 16
  quads with footprints one line wide and five to eight lines tall in every
  lane, from eight top rows.

The other two change nothing that the interface defines:

* 15 (``sfb_completion.sv``: bit 2 of the second token stage's reset value
  inverted) shows only as ``cpl_tag`` = 4 two edges after a core reset,
  while ``cpl_valid`` is low. The interface document (section 1) gives
  ``cpl_tag`` a meaning only with its ``cpl_valid`` pulse, so a bench that
  judged it there would test more than the specification.
* 92 (``sfb_bank.sv``: bank 3's ``write_valid`` not reset) lets that
  register take ``decision_valid`` at the first edge of a reset instead of
  0. The next edge clears it, since ``decision_valid`` is reset, and a core
  reset lasts at least 43 edges (specification, section 6.1). The one
  extra line-macro write lands on a slot whose tag the clear after the
  reset invalidates, and a line allocated there later is written whole.
  This was reasoned from the RTL; no run shows the write.

With both tests, the partition's benches still catch all 50 mutants of the
first draw (run partition_function_empty_flush: lock, design, bench,
coverage and mutants pass).

A second draw of the top's mutants (``signoff run --only mutants --seed
2``, run top_mutants_seed2, on the bench of commit ``83466b8``) caught 25
of 30 over all modules, below the bar of 85%, and 20 of 20 in control
logic. That draw does not pass. Four of the five survivors lie inside a
partition, where the top's benches drive small footprints and judge the
partitions by the L2 image:

* 0: bit 6 of partition 2's line-split ``cursor_x_plus_2`` stuck at 0, the
  x twin of the partition's survivor 26 above, which needs a footprint at
  least four lines wide walking from its own registers;
* 1: a bit of partition 0's ``end_v_high`` stuck at 0 in lane 3's coarse
  row bound (``sfb_footprint_c.sv``);
* 6: bit 1 of the raised use count stuck at 0 in partition 2's bank 1,
  which changes only the choice of victim, so that the image after a flush
  is the same;
* 11: partition 6's flush in-flight count cleared in every cycle out of
  reset, where the bank and queue checks of the settle step still hold
  the flush until the walk's last operations have left.

The fifth, 5, holds map 2's copied enable at 1 in the descriptor copy,
like survivor 19 of the first draw. The reasons given here were read from
the RTL, not shown by a run.

The top bench's ``random`` case now ends with a phase of long taps: up to
eight taps four regions apart along any axis, in traffic around line 60 in
x, then a flush and the image check. A first version of the phase, around
line 10, did not catch 0 (run top_mutants_seed2b: the same five survivors),
since no line's x reached 64 there. Around line 60 the same draw caught 0,
26 of 30 over all modules, which passes the bar (run top_mutants_seed2c).
Survivors 1, 5, 6 and 11 have no new test. The first draw passed on the
bench with the first version of the phase (run top_function_long_taps:
lock, design, bench, coverage and mutants, the same three survivors 19, 99
and 105); the move of the phase to line 60 was run only in ``random``
(seed 1, passing) and in top_mutants_seed2c.
