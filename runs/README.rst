.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Each row is one run of the flow, with the figures of the last stage that it
reached. WNS and TNS are setup at SS, hold is the worst hold slack at FF,
both in functional mode, in ps. Overflow is the global router's, DRC the
detailed router's count, and area the standard-cell area in um2. Runs of the
top on the partition's placement abstract are estimates, since that view has
no routed partition behind it. Their hold figures include the partitions'
inputs, where the placement view has had no hold repair of its own. The
partition's placement row has ideal clocks. Its first ECO run was stopped in
the second pass of detailed routing, with 259 markers left at 70%. The two
top rows named lanes and m7 were trials on the first routed partition's
views with the receiver's earlier RTL (runs/sfb_top_route_m7.rst), and their
detailed routing was stopped. The partition's sign-off row is its final
database with the supply patch (``8_supply``), whose logic and wiring are
those of ``partition_eco_2``. The three top rows named relay are the runs of
runs/sfb_top_relay_route.rst, judged with the flow's parasitics; their hold
figure is the worst after the tree's repair. The rows top_relay_landing,
top_column_reset, top_strip50, sfb_top_strip50_route and top_landing_hold
are the runs of runs/sfb_top_column_reset.rst; top_strip50 and
top_landing_hold ran at 7 threads in scratch builds, sfb_top_relays is the
sign-off run of sfb_top_strip50_route's layout without its DRC deck (its
DRC column is the router's markers), top_strip50's hold
figure was not taken, and top_landing_hold's TNS is that of the repair
before the second global route. The machine's build folder was lost during
run top_lanes, which has no routed result, and the partition was then built
again in full (partition_route_4, runs/partition_route_4.rst); the top rows
after it are on that partition's views (runs/sfb_top_lanes.rst).
sfb_top_lanes_route gives the flow's figures after global routing and the
detailed router's markers; sfb_top_lanes_6final is the sign-off run of its
routed database before the timing ECO. The ECO rows (runs/sfb_top_eco.rst)
give the stage's own figures (sfb_top_eco_1 before routing, timed on the
old wires of the nets that it changed; sfb_top_eco_2 after its extraction)
and the detailed router's markers; sfb_top_eco1 is the sign-off run of
sfb_top_eco_1's database without its DRC deck, and sfb_top_eco2 the full
sign-off run of the first round's database. sfb_top_eco_3 is the ECO's
second round (stage 8_eco, SLVT swaps in place), given after its
extraction, and sfb_top_eco3 the full sign-off run of that database, the
top's final one; sfb_top_revb_eco3 is the sign-off run (without its DRC
deck) of that layout with revision B's partition. sfb_top_eco_4, the third
round, was stopped in its second detailed-routing pass (its DRC column is
the count there). sfb_top_revb_frozen is a sign-off run of the frozen
check alone (``--only frozen``) on revision B's top database of its own,
read from ``8_eco``'s DEF, which passed 7 of 7. flat_reference_probe ran
the flat timing check on ``8_eco`` as committed and with the port
reference taken as sign-off takes it (its figures are the committed
check's in func mode; runs/excerpts/flat_reference_probe.txt), and
partition_view_derate_probe timed one partition input's hold with and
without the derates (runs/excerpts/partition_view_derate_probe.txt).
sfb_top_eco_5 is the third round's second trial and sfb_top_swap_1 the
swap stage ``9_1_swap`` on it, the top's final database, both given after
their extraction; sfb_top_swap1 is the full sign-off run of ``9_1_swap``
with ``--record``, which passed, and sfb_top_revb_swap1 that of revision
B's top on it, which passed too. sfb_top_release is the top's run with
``--release`` on the recorded database (runs/excerpts/sfb_top_release.txt),
which passed, as did sfb_top_revb_release, revision B's top's. The two release rows are the sign-off runs with
``--release`` of the recorded partition databases (sfb_partition_release
and sfb_partition_revb_release, runs/excerpts/), which both pass.
top_on_views_probe timed the third round's top (``9_1_swap``, as
sfb_top_release extracted it) on the partition views with the derates and
the top's clock transition folded in (commit ``f1b137d``,
runs/excerpts/top_on_views_probe.txt); its hold figure is the worst at FF
in functional mode, with 1,424 endpoints missing. sfb_top_eco_6 is the
fourth ECO round on those views (stage ``10_eco``, runs/sfb_top_eco.rst
section 7): its first trial was stopped before detailed routing, and its
figures are those before routing; the second trial's are after its
extraction. sfb_top_eco6 and sfb_top_revb_eco6 are the full sign-off runs
of ``10_eco`` with ``--record`` at both revisions, which fail only their
slack check, on hold at the partitions' ``req_valid`` and, in shift mode,
partition 0's ``core_rst_n`` (runs/excerpts/sfb_top_eco6.txt); their hold
figure is the worst at FF in functional mode.
sfb_top_pending_check ran the slack check alone (``--only slack``) on
``10_eco`` with those misses listed in signoff/pending, which it reads as
open. own_checks_10_eco is the run of the project's own checks on
``10_eco`` (runs/excerpts/own_checks_final.txt); its figures are flat
timing's in functional mode, setup at SS and hold at FF.
partition_eco_3 is the partition's timing ECO stage run again on
``6_final`` with hold delay on ``req_valid``'s short paths and
``core_rst_n``'s path (runs/partition_eco_3.rst); its figures are the
stage's own after extraction. sfb_top_slack_eco3 ran the top's slack check
alone on the unchanged ``10_eco`` with the new partition views, which
passed but for the pending row that it made stale. sfb_partition_eco3 is
the partition's full sign-off with ``--record`` on the new final database
(runs/excerpts/sfb_partition_signoff.txt); a first run of it into a folder
of its own was stopped after its slack check had passed, since the top's
``levels`` check reads the partition's run in its default folder, and a
first top run started beside it was stopped for the same reason.
partition_revb_eco_3 is revision B's ECO stage run again, unchanged, on
that database (runs/partition_revb_eco.rst, last section), with
sfb_top_revb_slack_eco3 the slack check of revision B's top on its views
and sfb_partition_revb_eco3 its full sign-off with ``--record``
(runs/excerpts/sfb_partition_revb_signoff.txt).
sfb_top_eco3p is the full sign-off of the unchanged top ``10_eco`` with
``--record`` on the partition views of that database, which passed
(runs/excerpts/sfb_top_eco3p.txt, runs/excerpts/sfb_top_signoff.txt), as
did revision B's top, sfb_top_revb_eco3p, on revision B's views
(runs/excerpts/sfb_top_revb_signoff.txt). own_checks_eco3 is the run of
the project's own checks on these databases, 26 passing and 3 failing
(runs/excerpts/own_checks_final.txt); its figures are flat timing's in
functional mode, setup at SS and hold at FF. sfb_top_release_eco3 and
sfb_partition_release_eco3 are the runs with ``--release`` on the
recorded final databases, which passed (runs/excerpts/sfb_top_release.txt,
runs/excerpts/sfb_partition_release.txt), as did
sfb_partition_revb_release_eco3 (runs/excerpts/sfb_partition_revb_release.txt).
sfb_top_revb_release_eco3, revision B's top with ``--release``, passed too
(runs/excerpts/sfb_top_revb_release.txt). flat_reset_probe is the flat
timing check run alone in ``func`` with the raw reset read by both levels'
bounds, whose worst setup (-21.9 ps at ``req_valid[3]``) then came from the
port budgets' reference; flat_reference_fix is the same four sessions
with the top's own reference as well, and own_checks_eco3r the whole own
check run with both changes, 28 passing and 2 failing
(runs/flat_timing_reset.rst, runs/excerpts/own_checks_final.txt).
flat_reset_edges is the ``func`` sessions at SS and FF again with the
report of the edge that takes the reset at each synchronizer.
own_checks_final2 is the whole own check run again at commit ``7d004ea``
with those scripts, on run sfb_top_eco3q's netlist: the same 28 passing
and 2 failing (runs/excerpts/own_checks_final.txt).
sfb_top_eco3q and sfb_top_revb_eco3q are the full sign-off runs of both
tops with ``--record`` again at commit ``7a09c75``, on the same databases,
with the bench that holds the ``reset_skew`` case and revision B's twelve
runs; both passed with the figures of the eco3p runs
(runs/excerpts/sfb_top_signoff.txt, runs/excerpts/sfb_top_revb_signoff.txt).
sfb_top_release_eco3q and sfb_top_revb_release_eco3q are both tops with
``--release`` at commit ``7d004ea``, which passed
(runs/excerpts/sfb_top_release.txt, runs/excerpts/sfb_top_revb_release.txt).
lead_top_function is sign-off's bench, coverage and mutants of ``sfb_top``
(``--only lock,design,bench,coverage,mutants``) on the bench with the case
``reset_lead`` (commit ``752d33f``), which passed with the same three
survivors, and lead_top_revb_bench revision B's bench on it, which passed.
reset_lead_probes is ``column_probes.sh`` alone on that bench (12 probe
runs, 3 ``reset_skew`` and 3 ``reset_lead``, all passing), and
reset_lead_bad_input the same with the strip lag released, in which all
three ``reset_lead`` runs failed. flush_through_probes is
``column_probes.sh`` alone on the bench whose second lag round requests a
flush before the reset (all 18 runs passing, the flush aborted in each of
the six reset runs), and flush_through_bad_input the same on a design
description with ``tests/cases/own_checks/abort_shown_done.sed`` applied to
the APB registers, in which all six reset runs and ``core_reset`` failed.
partition_mutants_seed2 is sign-off's mutant check of ``sfb_partition``
alone with a second draw (``--only mutants --seed 2``), which left
survivors 13, 15, 26 and 92 (27 of 30 and 19 of 20 caught).
partition_function_tall is lock, design, bench, coverage and mutants of
the first draw on the bench with the narrow, tall footprints in ``edges``
and the empty flush timed against 144 edges, which passed (50 of 50);
partition_mutants_seed2b is the second draw on that bench (13 and 26
caught, 13 by 145 edges against 144). The bound was then set to the 136
edges that the specification now gives, and the bound's check made to fail
on a late ``flush_done`` as well as on a missing one:
partition_function_empty_flush (lock to mutants, all passing, 50 of 50),
partition_mutants_seed2c (the second draw, 29 of 30 and 19 of 20; survivors
15 and 92, doc/verification.rst section 2) and
partition_revb_empty_flush (revision B's patched bench, lock to
mutants, all passing, 50 of 50). top_mutants_seed2 is sign-off's mutant
check of ``sfb_top`` alone with the second draw (``--only mutants --seed
2``, commit ``83466b8``), which failed: 25 of 30 over all modules, 20 of 20
in control (doc/verification.rst, section 2). top_function_long_taps is
lock, design, bench, coverage and mutants of ``sfb_top`` on the bench with
a phase of long taps at the end of ``random`` (all passing; survivors 19,
99 and 105), top_mutants_seed2b the second draw on it (failing, the same
five survivors), and top_mutants_seed2c the second draw once the phase was
moved to line 60 in x (passing, 26 of 30; survivors 1, 5, 6 and 11).
make_signoff_clean_1 is ``make signoff``
in a fresh clone of commit ``28649e2`` with an empty build folder,
continued at commit ``13ef035`` from the top's stages on and at
``4329595`` from the top's tree stage on; its row gives the
partition's clock ECO stage, whose files matched the signed-off ones, and
it was stopped in the top's detailed routing (runs/make_signoff_clean.rst).
top_preview_1 ran the top's stages of the same commits ahead of it in a
scratch folder: its tree stage stopped at the resizer's buffer cap at
first, its second trial with the larger cap is the row top_preview_1
(cap), and its third, with the partitions kept early in the balance
(commit ``4329595``), the row top_preview_1 (balance); both are given
after the tree stage's repair with the flow's parasitics, and the second
trial's routing was stopped.
revb_bench_check is a partial sign-off run (lock, design, bench) of
revision B's top with its twelve bench runs. mutant_port_hash_probe
compared every top output of the twelve bench runs with and without the
top's survivors 19 and 99, and found them equal (doc/verification.rst,
section 2).
The clock ECO's runs are recorded in runs/partition_clock_eco.rst.
partition_clock_leaves listed every clock cell of ``7_eco`` with its sinks'
arrival. top_pin_margins read the top's worst setup and hold through every
partition pin but the wide request inputs at FF, on sign-off run
sfb_top_eco3q's layout with the views before the clock ECO (its hold
column is the least, at ``req_valid``).
partition_clock_eco_1 is the clock ECO stage ``7_1_clock`` at commit
``53ae5fb``, and partition_clock_bad_input the same stage with no swap in
a scratch folder, which failed its check (65.2 ps against 36.0);
partition_clock_eco_2 ran it again with the script of commit ``17049f2``
and wrote the same netlist, DEF and extraction. port_clocks_projection
moved each partition register of own_checks_final2's table by its change
in the stage (40.6 ps from the mean at SS, 35.3 ps at FF).
top_on_views_clock timed sfb_top_eco3q's layout on the new views at FF and
SS in ``func`` and at FF in ``shift``, with no miss. sfb_partition_clock1
and sfb_top_clock1 are the full sign-off runs with ``--record`` at commit
``53ae5fb`` on the new partition database and views; the top's layout is
unchanged. The kernel ended revision B's ECO in its first run
(partition_revb_eco_4 (first)) when the machine ran out of memory, and
own_checks_clock_timing, an early flat-timing run beside it, was stopped
then to free memory; partition_revb_eco_4 is
revision B's ECO run again, unchanged, on the new database, with 5 count
cells to LVT where 14 were before, and sfb_partition_revb_clock1 its full
sign-off with ``--record`` at commit ``17049f2``. own_checks_clock1 is the
whole own check run on these databases with the scripts of commit
``17049f2``: 29 passing and 1 failing, the partition's utilization
(runs/excerpts/own_checks_final.txt); port_clocks read 40.6 ps from the
mean at SS and 35.3 ps at FF. views_clock wrote the Liberty views of both
revisions' partition (from ``7_1_clock`` and ``8_revb``) and of both tops
(from ``10_eco`` on those views), one corner a session, with the LEF
abstracts from the partition's SS session. sfb_top_revb_clock1 is revision
B's top signed off with ``--record`` at commit ``89ee82c`` on revision B's
new views, which passed with the figures of the eco3 runs
(runs/excerpts/sfb_top_revb_signoff.txt). sfb_partition_release_clock1
(commit ``d28934b``), sfb_top_release_clock1 (commit ``89ee82c``) and
sfb_partition_revb_release_clock1 and sfb_top_revb_release_clock1 (both
commit ``6f219d7``) are the runs with ``--release`` on these databases,
which passed (runs/excerpts/sfb_partition_release.txt,
runs/excerpts/sfb_top_release.txt,
runs/excerpts/sfb_partition_revb_release.txt,
runs/excerpts/sfb_top_revb_release.txt).

The runs on the mended RTL are recorded in runs/mended_design.rst.
partition_route_5a placed the partition with the one-cycle credit return
taken straight from Line split and was stopped in global routing;
partition_route_5 is the run with the registered return (commit
``656650f``), stopped after 2 h 13 min of global routing that did not
converge. The six partition_trial rows ran from floorplan to the tree
stage at three or four threads with one or two settings changed each (the
front's share of the width, the placement density, the clock clusters,
the banks in one row), and their overflow
is a probe's global route of the tree stage's database with no congestion
iteration, against 4,976 for partition_route_5 by the same probe.
partition_trial_density56's global routing was also run in full and
stopped after 99 extra iterations. partition_route_6 is the one-row trial
at density 0.56 routed in full, whose global routing ended with no
overflow and whose detailed routing ended with none; its row gives the
stage ``6_final`` after extraction. partition_eco_4 is its timing ECO,
stopped by the stage's closing check with 849 detailed-routing markers
left; partition_eco_5 and partition_eco_6 were stopped in their first
pass of detailed routing, their DRC column the markers at 30% of it, as
partition_eco_pin_access (the ECO with the routing stage's pin access, a
working-tree change); partition_reroute_probe routed the unedited block
again and its column is the markers at 70% of the first pass
(runs/mended_design.rst, section 5).
partition_eco_7 routed the whole edited block again (commit
``8e2f551``); partition_eco_guides, a working-tree trial stopped in its
second pass, kept the routed guides and gave the edited nets guides over
their pins; partition_eco_held routed only the edited nets with every
other net held as special wiring, in two rounds, and its figures are those
of its spliced database before fill; partition_eco_8 is the ECO stage that
routes so (commit ``d6b173c``), and partition_clock_eco_8 its clock ECO
with the clock gate's own LVT cell (commit ``3134bcb``), whose WNS and hold
are the stage's closing figures at SS and FF. sfb_partition_eco8b is the
sign-off run on that partition (SIGNOFF FAIL; its DRC column is the
router check's corner-spacing count, runs/excerpts/sfb_partition_eco8b.txt).
top_preview_2 (commit ``0fb0bb4``, with the relays' new cells over the
partition pins; runs/mended_design.rst, section 2) and top_preview_3 ran
the top's stages through the tree on placement views of the partition,
the second on partition_route_5a's; top_preview_4 ran them on the
current partition's placement views (section 6). fn_partition3 and fn_top3 are sign-off's function groups
(lock, design, bench, coverage, mutants) at both levels on the mended RTL.
partition_route_8 is the partition's third build from its sources
(runs/mended_design.rst, section 9): its timing figures are those of
global routing, and its DRC column is the detailed router's count after
the third pass, in which the run was stopped. partition_route_9 is its
fourth build, and partition_eco_10 the timing ECO's edit and held route
on it, stopped in its fourth round; its DRC column is the router checker's
markers after the third (runs/mended_design.rst, section 10).
partition_eco_11 and partition_eco_12 are the same held route run on
from that build (runs/mended_design.rst, section 11): the first was
stopped in round 5's last pass, and its DRC column is the router's count
there; the second ended its rounds after round 5 and ran the ECO's
finish, whose figures it gives, with the checker's markers of the
candidate that stood. partition_clock_eco_12 is the clock ECO's script
run alone on that database, at commit ``248e434``.

==================================  ============  ========  ===========  ========  ========  =====  =======
Run                                 Stage         WNS       TNS          Hold      Overflow  DRC    Area
==================================  ============  ========  ===========  ========  ========  =====  =======
top_place_column                    place         -456.1    n/a          n/a       -         -      about 3,300
top_place_strip                     place         -283.9    -1,462.0     +21.7     -         -      about 3,700
top_cts_chain                       cts           -416.1    -188,917.5   -129.9    -         -      -
top_cts_balanced                    cts           -323.6    -210,204.7   -64.5     -         -      4,429
top_route_halo054                   global route  -867.5    n/a          n/a       205,820   -      4,429
top_cts_halo108                     cts           -203.1    -160,064.9   -61.2     -         -      -
top_route_halo108                   global route  -1034.0   n/a          n/a       197,678   -      -
top_cts_final_views                 cts           -247.9    -208,350.6   -4.1      -         -      -
partition_place                     place         30.2      0.0          -4.3      -         -      -
partition_cts_1                     cts           -48.4     -75.5        -10.8     -         -      -
partition_cts_2                     cts           6.4       0.0          3.9       -         -      8,551
partition_route_1                   GDS           -6.2      -8.6         0.1       0         0      8,437
partition_eco_1                     droute        -         -            -         -         259    -
partition_route_2                   GDS           -4.2      -4.2         2.2       0         0      8,364
partition_eco_2                     GDS           6.4       0.0          2.2       0         0      8,364
top_route_lanes                     global route  -1252.5   n/a          -12.3     166,328   -      -
top_route_m7                        global route  -442.2    n/a          -13.4     0         -      -
sfb_top (sign-off)                  GDS           -403.5    -8,635.0     -7.9      0         0      4,801
partition_cts_3                     cts           -1.5      -1.5         9.0       -         -      -
partition_route_3                   global route  -35.4     -36.6        10.1      0         -      7,975
sfb_partition (sign-off)            GDS           6.4       0.0          2.2       0         0      8,364
partition_revb_eco                  GDS           2.3       0.0          2.3       0         0      -
top_relay_merged                    place         -534.0    -91,889.5    n/a       -         -      -
top_relay_partitions                cts           -189.5    -35,311.3    n/a       -         -      -
top_relay_entries                   global route  -338.5    -33,412.8    -11.1     11        -      -
top_relay_landing                   cts           -186.5    -31,629.7    -4.6      -         -      -
top_column_reset                    global route  -203.4    -61,327.8    -9.7      124       -      -
top_strip50                         global route  -101.1    -657.0       n/a       0         -      -
sfb_top_strip50_route               global route  -110.0    n/a          +6.9      0         -      -
top_landing_hold                    global route  -105.0    -333.7       +2.1      0         -      -
sfb_top_relays (sign-off)           GDS           -226.9    -2,828.0     -8.5      0         1      -
top_lanes                           cts           -78.2     -996.0       n/a       -         -      -
partition_route_4                   GDS           3.0       0.0          2.8       0         0      -
sfb_top_lanes_route                 GDS           -62.3     n/a          -6.8      0         3      -
sfb_top_lanes_6final                GDS           -69.0     -2,998.0     -16.0     0         3      -
sfb_top_eco_1                       ECO droute    -26.2     n/a          +1.0      -         4      -
sfb_top_eco1 (sign-off)             GDS           -1466.0   -90,350.0    -138.0    -         4      -
sfb_top_eco_2                       ECO droute    -24.1     n/a          -5.1      -         3      -
sfb_top_eco2 (sign-off)             GDS           -24.1     -1,655.0     -6.2      -         3      -
sfb_top_eco_3                       ECO droute    6.2       n/a          4.4       -         3      -
sfb_top_eco3 (sign-off)             GDS           6.2       0.0          4.4       -         3      -
sfb_top_eco_4                       ECO droute    n/a       n/a          n/a       -         514    -
sfb_top_revb_frozen                 frozen        -         -            -         -         -      -
flat_reference_probe                own check     -204.9    n/a          -3.6      -         -      -
partition_view_derate_probe         probe         -         -            -         -         -      -
sfb_top_eco_5                       ECO droute    6.4       n/a          5.4       -         0      -
sfb_top_swap_1                      swap          6.4       n/a          5.4       -         0      -
sfb_top_swap1 (sign-off)            GDS           6.4       0.0          5.4       -         0      -
sfb_top_revb_swap1                  GDS           6.4       0.0          5.4       -         0      -
sfb_top_release                     GDS           6.4       0.0          5.4       -         0      -
sfb_top_revb_release                GDS           6.4       0.0          5.4       -         0      -
sfb_top_revb_eco3                   GDS           6.2       0.0          4.4       -         3      -
sfb_partition_release               GDS           4.4       0.0          2.8       -         0      -
sfb_partition_revb_release          GDS           6.7       0.0          2.8       -         0      -
top_on_views_probe                  probe         6.4       n/a          -16.8     -         -      -
sfb_top_eco_6 (trial 1)             ECO stopped   -125.3    n/a          0.1       -         -      -
sfb_top_eco_6                       ECO droute    6.2       n/a          -17.0     -         0      -
sfb_top_eco6 (sign-off)             GDS           6.2       0.0          -15.7     -         0      -
sfb_top_revb_eco6                   GDS           6.2       0.0          -16.0     -         0      -
sfb_top_pending_check               slack only    6.2       n/a          -15.7     -         -      -
own_checks_10_eco                   own check     -205.0    n/a          -1.7      -         -      -
partition_eco_3                     ECO droute    2.0       0.0          2.8       -         0      -
sfb_top_slack_eco3                  slack only    6.2       n/a          +4.7      -         -      -
sfb_partition_eco3 (first)          stopped       3.6       0.0          2.8       -         -      -
sfb_top_eco3p (first)               stopped       -         -            -         -         -      -
sfb_partition_eco3                  GDS           3.6       0.0          2.8       -         0      -
partition_revb_eco_3                ECO droute    2.0       0.0          2.8       -         0      -
sfb_top_revb_slack_eco3             slack only    6.2       n/a          +4.7      -         -      -
sfb_partition_revb_eco3             GDS           3.6       0.0          2.8       -         0      -
sfb_top_eco3p (sign-off)            GDS           6.2       0.0          4.7       -         0      -
sfb_top_revb_eco3p                  GDS           6.2       0.0          4.7       -         0      -
own_checks_eco3                     own check     -255.1    n/a          +2.8      -         -      -
sfb_top_release_eco3                GDS           6.2       0.0          4.7       -         0      -
sfb_partition_release_eco3          GDS           3.6       0.0          2.8       -         0      -
sfb_partition_revb_release_eco3     GDS           3.6       0.0          2.8       -         0      -
sfb_top_revb_release_eco3           GDS           6.2       0.0          4.7       -         0      -
flat_reset_probe                    own check     -21.9     n/a          +2.8      -         -      -
flat_reference_fix                  own check     6.2       n/a          +2.8      -         -      -
own_checks_eco3r                    own check     6.2       n/a          +2.8      -         -      -
flat_reset_edges                    own check     6.2       n/a          +2.8      -         -      -
own_checks_final2                   own check     6.2       n/a          +2.8      -         -      -
sfb_top_eco3q (sign-off)            GDS           6.2       0.0          4.7       -         0      -
sfb_top_revb_eco3q                  GDS           6.2       0.0          4.7       -         0      -
sfb_top_release_eco3q               GDS           6.2       0.0          4.7       -         0      -
sfb_top_revb_release_eco3q          GDS           6.2       0.0          4.7       -         0      -
revb_bench_check                    bench         -         -            -         -         -      -
mutant_port_hash_probe              probe         -         -            -         -         -      -
partition_clock_leaves              probe         -         -            -         -         -      -
top_pin_margins                     probe         -         -            +9.7      -         -      -
partition_clock_eco_1               clock ECO     2.0       0.0          2.8       -         -      -
partition_clock_bad_input           clock ECO     2.0       0.0          2.8       -         -      -
port_clocks_projection              probe         -         -            -         -         -      -
top_on_views_clock                  probe         -         -            -         -         -      -
sfb_partition_clock1                GDS           7.0       0.0          2.8       -         0      -
own_checks_clock_timing             stopped       -         -            -         -         -      -
partition_revb_eco_4 (first)        stopped       -         -            -         -         -      -
sfb_top_clock1 (sign-off)           GDS           6.2       0.0          4.7       -         0      -
partition_clock_eco_2               clock ECO     2.0       0.0          2.8       -         -      -
partition_revb_eco_4                ECO droute    5.6       0.0          2.8       -         0      -
sfb_partition_revb_clock1           GDS           5.6       0.0          2.8       -         0      -
own_checks_clock1                   own check     6.2       n/a          +2.8      -         -      -
views_clock                         views         -         -            -         -         -      -
sfb_top_revb_clock1                 GDS           6.2       0.0          4.7       -         0      -
sfb_partition_release_clock1        GDS           7.0       0.0          2.8       -         0      -
sfb_top_release_clock1              GDS           6.2       0.0          4.7       -         0      -
sfb_partition_revb_release_clock1   GDS           5.6       0.0          2.8       -         0      -
sfb_top_revb_release_clock1         GDS           6.2       0.0          4.7       -         0      -
lead_top_function                   bench         -         -            -         -         -      -
lead_top_revb_bench                 bench         -         -            -         -         -      -
reset_lead_probes                   own check     -         -            -         -         -      -
reset_lead_bad_input                own check     -         -            -         -         -      -
flush_through_probes                own check     -         -            -         -         -      -
flush_through_bad_input             own check     -         -            -         -         -      -
partition_mutants_seed2             mutants       -         -            -         -         -      -
partition_function_tall             bench         -         -            -         -         -      -
partition_mutants_seed2b            mutants       -         -            -         -         -      -
partition_mutants_seed2c            mutants       -         -            -         -         -      -
partition_function_empty_flush      bench         -         -            -         -         -      -
partition_revb_empty_flush          bench         -         -            -         -         -      -
top_mutants_seed2                   mutants       -         -            -         -         -      -
top_function_long_taps              bench         -         -            -         -         -      -
top_mutants_seed2b                  mutants       -         -            -         -         -      -
top_mutants_seed2c                  mutants       -         -            -         -         -      -
make_signoff_clean_1                clock ECO     2.0       0.0          2.8       -         -      -
top_preview_1 (cap)                 cts           -102.5    -1,736.8     -16.0     -         -      -
top_preview_1 (balance)             cts           -102.5    -1,736.8     -16.0     -         -      -
top_preview_2                       cts           -185.3    -         -         -         -      -
top_preview_3                       cts           -154.7    -17,985.7    -66.5     -         -      -
partition_route_5a                  cts           -73.8     -250.4       5.3       stopped   -      -
partition_route_5                   cts           -50.2     -132.5       7.2       stopped   -      -
partition_trial_front30             cts           -20.0     -47.2        6.3       6,705     -      -
partition_trial_density56           cts           -58.1     -339.5       7.7       3,494     -      -
partition_trial_cluster30           cts           -61.0     -139.2       6.7       4,968     -      -
partition_trial_density50           cts           -92.4     -379.8       5.6       3,182     -      -
partition_trial_row                 cts           -67.1     -150.9       7.6       3,336     -      -
partition_trial_row_density56       cts           -33.4     -82.3        7.5       2,759     -      -
partition_route_6                   6_final       -46.3     -114.2       -4.3      0         0      -
partition_eco_4                     7_eco         -35.5     -89.2        5.0       -         849    -
partition_eco_5                     droute        -         -            -         -         444    -
partition_eco_6                     droute        -         -            -         -         9,942  -
partition_eco_pin_access            droute        -         -            -         -         439    -
partition_reroute_probe             droute        -         -            -         -         240    -
partition_eco_7                     7_eco         -50.4     -619.4       -68.1     0         0      -
partition_eco_guides                droute        -         -            -         -         2,214  -
partition_eco_held                  7_eco         -4.6      -8.2         7.7       -         0      -
partition_eco_8                     7_eco         -4.6      -8.2         7.9       -         0      -
partition_clock_eco_8               7_1_clock     5.6       0.0          4.7       -         -      -
sfb_partition_eco8b (sign-off)      GDS           2.7       -            4.7       -         73     -
partition_route_7                   6_final       -46.3     -114.2       -4.3      0         0      -
sfb_partition_route7_clocks         clocks        -         -            -         -         -      -
partition_eco_9                     droute        -         -            -         -         107    -
partition_route_8                   droute        -41.9     -86.4        -8.5      0         4,610  -
top_preview_4                       cts           -187.8    -21,136.4    -51.4     -         -      -
partition_route_9                   6_final       -46.3     -114.2       -4.3      0         0      -
partition_eco_10                    droute        -         -            -         -         381    -
partition_eco_11                    droute        -         -            -         -         1,143  -
partition_eco_12                    7_eco         -12.9     -15.7        -5.9      -         381    -
partition_clock_eco_12              7_1_clock     -1.6      -2.7         -5.9      -         -      -
==================================  ============  ========  ===========  ========  ========  =====  =======

The following table gives the records of the runs that decided something.

==============================  ===================================================
Record                          Subject
==============================  ===================================================
sfb_top_place_strip.rst         top placement, receivers held in the north strip
sfb_top_cts_trunk.rst           top clock trunk to the partitions' clock pins
sfb_top_route_access.rst        top routing, channel congestion and pin access
sfb_top_route_m7.rst            top routing, M7 over the partitions and pin access
sfb_top_route_final.rst         first routed top and its full sign-off run
partition_cts_1.rst             partition clock tree, first run
partition_cts_2.rst             partition clock tree, macros on buffers of their own
partition_route_1.rst           first routed partition
partition_route_2.rst           second routed partition, macro straps and trim
partition_eco_1.rst             first timing ECO on the routed partition
partition_eco_2.rst             second timing ECO of the partition
partition_eco_3.rst             third timing ECO, hold delay for the top at req_valid and core_rst_n
partition_cts_3.rst             clock-tree trial, scan chains by leaf, delay cells
partition_route_3.rst           third partition run, stopped in detailed routing
partition_m4_vias.rst           supply patch on the register files' M4 vias
partition_revb_eco.rst          revision B by functional ECO on the final partition
flat_timing_stitch.rst          flat timing with the boundary nets stitched
sfb_top_grid.rst                top grid without M6 over the partitions, IR drop
sfb_top_cts_latency.rst         top tree balanced to the partitions' latency
sfb_top_relay_place.rst         relays in their channels, hop repeaters
sfb_top_column_reset.rst        the relays' reset, the strip's paths, strip depth
sfb_top_relay_route.rst         top with relays, placement to global routing
partition_route_4.rst           fourth partition run, rebuilt and routed to the end
sfb_top_lanes.rst               top with lanes on M7, channel rails, ECO balance
sfb_top_eco.rst                 the top's timing ECO runs on the lanes
flat_timing_reset.rst           flat timing: the reset's two bounds, the reference
partition_area.rst              the partition's area by class and stage
port_clocks.rst                 the port registers' clock spread at SS
partition_clock_eco.rst         the partition's clock ECO and its probes
make_signoff_clean.rst          make signoff from a clean checkout, first run
mended_design.rst               the mended design, its checks and its new layout
==============================  ===================================================

Layout pictures
===============

The pictures are drawn north up by KLayout from the DEF, read with the
kit's LEF files, and give one box for each placed cell. Fill, decap and tap
cells are left out. Two are written by ``make partition-picture`` and
``make top-picture``, which read an existing database and never start a flow
stage.

``sfb_partition_mended_grt.png`` shows the mended partition after global
routing (stage ``5_1_grt`` of run ``partition_route_6``), with its four
banks in one row along the south edge. It was drawn by the same script,
flow/scripts/layout_picture.py, with the arguments of ``make
partition-picture``, from a DEF that ``write_def`` wrote of that stage's
database, since the make rule reads only the final database.

``sfb_partition_layout.png`` shows the partition's final database, the
third timing ECO's stage ``7_eco`` (run ``partition_eco_3``, commit
``d9214ee``) on the routed partition of run ``partition_route_4``, to which
the supply patch ``8_supply`` adds only supply metal; drawn again by
``make partition-picture`` from the clock ECO's stage ``7_1_clock`` at
commit ``d28934b``, which changes only cell flavors, it came out the same.
Logic cells are blue, and flip-flops and clock gates teal.
The 12 register files stand in four banks of three, with the 128x64 macros in
orange and the 32x46 macros in pink. The M5 and M6 power straps are faint
grey lines, and the signal pins are green marks at the edges.

``sfb_top_layout.png`` shows the top's final database, the fourth ECO
round's stage ``10_eco`` of run ``sfb_top_eco_6`` (commit ``f1b137d``) on
the routed top of run ``sfb_top_lanes_route``; drawn again from it by
``make top-picture`` at commit ``fe501be``, it came out the same. The eight partitions are labelled boxes in one
column, with partition 0 at the north end. The top's own cells fill the
strip along the north edge, and the relays and bus repeaters sit in the
channels between partitions. The M7 routing, which carries the eviction
buses over the partitions on their lanes, is drawn faint, and the pins are
green marks on the west, east and north edges.
