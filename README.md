# Grosgrain-SFB

Grosgrain-SFB is the mip-region-used sampler-feedback writer for one shader
array of a console GPU, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
Eight hardened texture-processor partitions (`sfb_partition`) each take one
quad per cycle, turn its four lanes into 2 x 2-region line updates and merge
them into four banks of register-file storage (12 macros per partition). The
top (`sfb_top`) carries each partition's evictions up the column through a
relay in the partition's channel, arbitrates them, combines them in a
write-combining buffer and writes the L2 as 64-bit atomic-OR writes. APB
registers hold eight map descriptors, flush and status. Revision B adds the
aging rule of the use counts by a functional ECO on revision A's routed
partition.

![Partition sfb_partition, placed cells and register-file macros](runs/sfb_partition_layout.png)

The partition is **signed off in both revisions**: `signoff run` ends in
SIGNOFF PASS with `--record` for `sfb_partition` on its final database (run
`sfb_partition_clock1`, commit `53ae5fb`) and for `sfb_partition_revb`,
revision B's ECO applied again on it (run `sfb_partition_revb_clock1`,
commit `17049f2`: 100 cells added, nothing moved, frozen and equivalence
passing). The final database is the rebuilt partition (run
`partition_route_4`, flow of commit `563608b`) after its third timing ECO
(run `partition_eco_3`, commit `d9214ee`, runs/partition_eco_3.rst), which
put LVT hold buffers on `req_valid`'s short paths and on `core_rst_n`'s
path into the reset synchronizer, so that the top meets hold at those
pins, and after its clock ECO (stage `7_1_clock`, run
`partition_clock_eco_1`, commit `53ae5fb`, runs/partition_clock_eco.rst),
which gave 25 clock cells and 17 hold cells the LVT cell of the same
footprint, so that its port registers stand within 34.9 ps of the earliest
at SS (65.2 ps before) and the own check `port_clocks` passes.

The top (`sfb_top`) is **signed off in both revisions** on its final
database `10_eco`, the fourth ECO round (run `sfb_top_eco_6`,
runs/sfb_top_eco.rst section 7), timed on the partition views written
from the clock ECO's database: SIGNOFF PASS with `--record` in runs
`sfb_top_clock1` (commit `53ae5fb`) and `sfb_top_revb_clock1` (commit
`89ee82c`; revision B's top is revision A's layout on revision B's
partition, with its frozen check passing). The top's layout did not change
for the clock ECO, and its figures are those of the earlier runs on the
third partition ECO's views (`sfb_top_eco3p`, `sfb_top_eco3q` and their
revision B twins). The
fourth round had left hold misses at the partitions' `req_valid` (-20.7 ps
at SS, -15.7 ps at FF) and, in shift mode, partition 0's `core_rst_n`
(-19.9 ps at FF), where the top had no room for the delay; the partition
now carries it, and the unchanged top met hold there by +9.7 ps at FF
and +33.3 ps at SS (`req_valid`) and +13.9 ps in shift (`core_rst_n`);
on the clock ECO's views `req_valid` reads +21.0 ps at FF and +64.3 ps at
SS (probe `top_on_views_clock`).

The design as a whole is **not signed off** and **not released**: one of
the project's own checks fails (the partition's utilization, 57.39% against
52 +- 1%, in `signoff/pending` with its figure and cause; run
`own_checks_clock1`, 29 of 30 passing), and `make signoff` has not run
whole from a clean checkout. `signoff run --release` passes on these
databases at all four configurations (runs `sfb_partition_release_clock1`
at commit `d28934b`, `sfb_top_release_clock1` at `89ee82c`,
`sfb_partition_revb_release_clock1` at `6f219d7` and
`sfb_top_revb_release_clock1` at `6f219d7`), as it did on the databases
before the clock ECO. What stands open is listed below and in
`signoff/pending`.

## Targets and results

The following table gives each target against its latest measured figure.
Partition figures come from the full sign-off runs `sfb_partition_clock1`
on the final database (the clock ECO's stage `7_1_clock` on the third
timing ECO's, with its supply patch; run at commit `53ae5fb`, recorded in
commit `17049f2`) and `sfb_partition_revb_clock1` on revision B's ECO of it
(run at commit `17049f2`, recorded in commit `d28934b`). Top figures come
from the full sign-off runs `sfb_top_clock1` of the top's final database
`10_eco` on the partition views of that database (run at commit
`53ae5fb`, recorded in commit `8a94ee1`) and `sfb_top_revb_clock1` of
revision B's top on revision B's views (run at commit `89ee82c`; its
figures and excerpt are committed together); the
top's layout is that of the earlier runs `sfb_top_eco3p` and
`sfb_top_eco3q`, which gave the same slack. Own check figures come from
run `own_checks_clock1` (scripts of commit `17049f2`) on these databases
and netlists. `10_eco` is the fourth ECO round
(run `sfb_top_eco_6`, commit `f1b137d`) on the third round's swap stage
`9_1_swap` (run `sfb_top_swap_1`), on the third round's `9_eco` (run
`sfb_top_eco_5`, commit `b00edc0`), on the second round's `8_eco` (run
`sfb_top_eco_3`, commit `de89fe0`), on the first round's `7_eco` (run
`sfb_top_eco_2`), on the routed top of run `sfb_top_lanes_route` (commit
`3062998`), signed before its ECO as `sfb_top_lanes_6final`. Figures in
brackets are from the earlier runs named with them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Quads per cycle | at least 1.0 | 1.0 partition (A and B), 1.0 top | bench `test=workload` |
| Latency without bank conflicts | at most 10 edges | 10 partition (A and B), 9 top | bench, every run |
| Setup at SS, partition | 0 ps | +7.0 ps (A, the eviction queue's write column into an entry), +5.6 ps (B, bank 3's tag macro into a count bit); +3.6 ps before the clock ECO | `sfb_partition_clock1`, `sfb_partition_revb_clock1` (`sfb_partition_eco3`) |
| Hold at FF, partition | 0 ps | +2.8 ps (A), +2.8 ps (B) | `sfb_partition_clock1`, `sfb_partition_revb_clock1` |
| Replacement loop, SS setup and FF hold | 0 ps | +37.8 ps and +29.6 ps (A), +5.6 ps and +29.4 ps (B) | `make loop-report`, `make loop-report-revb` stages on the final databases (doc/loop_closure.rst) |
| Revision B ECO cells | at most 300 | 100 added, 56 spares reused, 5 resized, 0 moved or removed (15 resized before the clock ECO) | `sfb_partition_revb_clock1` frozen, own check `eco_cells` |
| Revision B equivalence | proved | all registers, all four banks | `sfb_partition_revb_clock1` equiv |
| Static IR drop, partition share | at most 1.5% | 0.67% (VDD), 0.61% (VSS) | `sfb_partition_clock1` |
| DRC, LVS, partition | none | none, pass (A and B) | `sfb_partition_clock1`, `sfb_partition_revb_clock1` |
| Partition outline | 186.84 x 93.42 um within 1%, 2:1 | 17,455 um2, 2.00 | `sfb_partition_clock1` goals |
| Partition utilization | 52 +- 1% | 57.39% of the core in the own check; 57.82% (A), 57.88% (B) in sign-off's figure | own check `layout` on `8_supply` (run `own_checks_clock1`), `sfb_partition_clock1`, `sfb_partition_revb_clock1` |
| Setup at SS, top | 0 ps | +6.2 ps (the arbiter's output line into the combining buffer's entry gate, both revisions); +6.4 ps after the third ECO round, -24.1 ps after the first, -69.0 ps before the ECO | `sfb_top_clock1`, `sfb_top_revb_clock1` (`sfb_top_swap1`, `sfb_top_eco2`, `sfb_top_lanes_6final`) |
| Hold, top | 0 ps | +4.7 ps FF (`req_lod[198]` into partition 6), +10.0 ps TT, +18.1 ps SS in both modes (B: +4.7, +10.1, +18.3 ps in `sfb_top_revb_clock1`); at `req_valid` +21.0 ps FF and +64.3 ps SS on the clock ECO's views (+9.7 and +33.3 ps before it), at `core_rst_n` in shift +13.9 ps FF before it. Before the third partition ECO the same top missed -15.7 ps FF and -20.7 ps SS at `req_valid` and -19.9 ps in shift | `sfb_top_clock1`, `sfb_top_revb_clock1`, probe `top_on_views_clock` (`sfb_top_eco3p`, `sfb_top_eco6`) |
| Flat timing, both levels, SS and FF, both modes | 0 ps | setup +6.2 ps at SS (func), hold +2.8 ps at FF; the raw reset's parts +33.0 ps (top) and +340.3 ps (partition) at SS; -255.1 ps before the check read the reset by both levels' bounds and the top's own reference | own checks `own_checks_clock1` (`own_checks_eco3`) |
| Port registers' clock, from their mean across both levels | at most 47.2 ps | 40.6 ps at SS, 35.3 ps at FF; 67.3 ps at SS and 46.2 ps at FF before the partition's clock ECO | own checks `own_checks_clock1` (`own_checks_eco3r`) |
| Static IR drop, top share | at most 1.5% | 1.13% VDD, 1.25% VSS | `sfb_top_clock1` |
| Slew, top | Liberty's 320 ps | 0 pins over, worst 318.0 ps at SS; 24 pins over after the second ECO round, 629 after the first | `sfb_top_eco3p` (`sfb_top_eco3`, `sfb_top_eco2`); `sfb_top_clock1` passes its slew check |
| DRC, LVS, top | none beyond a stock block's | DRC passes on 366 sampled windows of 1,827 (markers only in the 15 rules that stock blocks break, not judged); LVS passes; no router marker (3 before the third ECO round) | `sfb_top_eco3p`, `sfb_top_revb_eco3p`; DRC and LVS pass again in `sfb_top_clock1` |
| Top cells | 26,000 | 25,655 synthesized; 24,229 in the final layout, buffers and ties aside | `sfb_top_eco3p` |
| Partition cells | 50,000 | 48,223 synthesized | `sfb_partition_clock1` |
| Coverage, lines and branches | at least 90% | 99.2% and 98.6% partition, 99.2% and 98.9% top | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 and 20 partition, 29 and 18 top; a second draw of the partition (seed 2) 29 and 19 after two new tests (27 and 19 before) | sign-off; `partition_function_empty_flush`, `partition_mutants_seed2c` (`partition_mutants_seed2`) |
| Power at TT, workload | about 105 mW a partition planned | 99.68 mW a partition (A), 99.71 mW in B | `sfb_partition_clock1`, `sfb_partition_revb_clock1` |

Both cell counts are about twice the plan's first estimate. The
specification (section 12) gives the causes and takes the synthesized sizes
as the planned ones.

## Closed

- The eviction column was rebuilt for timing: a relay with credits beside
  each partition, a receive buffer with a landing register at the strip,
  bare registers at both ends of each 600 um hop, and two cycles with
  written reasons for `flush_*` and `cfg_*` across the column. It was
  reviewed against the requirements (findings R20 to R22 in
  doc/design_review.rst), the message model carries it, and the top bench
  has a directed case for each hazard (credit race, flush with a full
  column, core reset with lines in flight, `l2_ready` held past the round
  trip), with per-edge checks of every relay and receive buffer in the own
  check `column_probes`.
- Partition, revision A: SIGNOFF PASS with `--record` on the rebuilt
  final database (run `partition_route_4`, runs/partition_route_4.rst): scan
  chains restitched by clock leaf, hold repair with the kit's two smallest
  delay cells, the clock pin inside the north edge, the timing ECO stage
  (which now swaps the drivers of slew misses on extracted wires to LVT
  and keeps the routed wires when nothing moved) and the supply patch that
  pads the register files' M4 vias. The ECO stage also moves a clock
  gate's enable driver beside the gate when that path misses.
- ECO stages (partition, revision B, top): legalization gives back the
  orientation of every cell it mirrors in place (13,185 cells of the
  rebuilt partition, whose routed wires then missed their pins), and
  detailed routing routes again the nets of pins that lose access
  (DRT-1231).
- Partition, revision B: the RTL change, bench and model patches in eco/,
  the scripted ECO on the rebuilt revision A's final database (100 cells,
  56 spares, nothing moved, LVT swaps on 5 count cells on the clock
  ECO's database (15 before), 272 nets routed
  again), and SIGNOFF PASS with
  `--record`, frozen and equiv included. The bank-pipeline model runs with
  the revision B rule.
- Top flow: the grid no longer draws M6 over the partitions (the LVS short
  and both M6 DRC classes), 15 cuts per strap crossing and supply pins at
  the chip's M8 crossings; relays fixed in their channels; hop repeaters in
  LVT; the tree balances the partitions' routed latency; hold repair in both
  modes.
- Flat timing reads every boundary net as one stitched network; the check
  fails on a deliberately unannotated net. The ECO stage's closing check
  failed on the unedited database. The own cell-count check of the revision
  B ECO fails above its limit.
- Mutants: partition 30 of 30 (survivor 92 caught by a flush that reaches a
  conflicting quad). Layout pictures now show cells, macros, partitions,
  channels and the strip. The loop closure is described in
  doc/loop_closure.rst.
- Top, relay reset and strip depth: the relays' reset crossed the column behind the
  strip's reset buffer tree and the relay's logic in one cycle (-186.5 ps);
  a register of its own at the strip now drives the column and each relay
  takes it into a bare register, with the receive buffers' reset delayed to
  match (commit `8dfdaa6`). The `flush_done` exception named the partition's
  output pin as a start point and was dropped by the timer; it now goes
  through the pin. The strip is 50 um deep instead of 35 um: after the tree
  the top's setup misses fell from 975 endpoints (TNS -43.1 ns) to 49 (TNS
  -1.9 ns), and the first global routing pass from 124 overflowed gcells to
  none. The route stage routes the repaired placement again in full, which
  ended the GRT-0232 stop. Top bench, coverage, mutants, column probes and
  the reset X check pass on this RTL.
- Top, routed with relays (`sfb_top_relays`): LVS passes, so the grid change
  that keeps M6 off the partitions removed the short of run `sfb_top`; gate
  simulation of the final netlist (24 of 24), equivalence, crossings, power,
  grid, macros and size pass.
- The multicycle paths across the column (`flush_done`, `flush_req`,
  `cfg_valid`, `cfg_region_log2`) have an assertion in every top bench run:
  the multicycle probe of the own check `column_probes` stops a run when one
  changes in two cycles running, and it failed on a flush control whose
  `flush_req` toggles (tests/cases/own_checks/).

- Top flow, from the causes read in run `sfb_top_relays`
  (runs/sfb_top_lanes.rst): the side margins keep M3 and M5 to a tenth so
  that the hop nets stay on their M7 lanes (179 of 2,583 had left them),
  the credit-return registers stand at their lanes' starts, the clock trunk
  routes at triple spacing, the macro grid's halo lets the M5 straps feed
  the channels' first rows, the shift repair covers `core_rst_n`, no
  detailed placement leaves a one-site gap, and the ECO stage balances the
  clock on extracted wires and repairs slew. On the rebuilt partition's
  views the top reached global routing with no overflow and -62.3 ps at SS
  after repair (run `sfb_top_lanes_route`).

- Top timing ECO (run `sfb_top_eco_2`, runs/sfb_top_eco.rst): setup at SS
  from -69.0 to -24.1 ps, hold at SS met and at FF from -16.0 to -6.2 ps
  (one endpoint), LVS and the grid passing on the final database. The stage
  edits only what its misses need, moves a buffer that legalization left
  far off its path back between driver and load (70 ps on `req_valid[7]`),
  stands its clock pads beside their drivers, and its legalization gives
  back only an orientation that is legal in the row (a new pad given back
  R0 in a flipped row had shorted VDD to VSS). The top's streams and
  picture read only the LEFs that they name, since the build folder holds
  the abstracts of the top itself.
- Top timing ECO, second round (run `sfb_top_eco_3`, stage `8_eco`,
  runs/sfb_top_eco.rst): every slack of the top is met in sign-off (run
  `sfb_top_eco3`: setup +6.2 ps at SS, hold +4.4 ps at FF) and the slew
  misses fell from 629 to 24, with DRC, LVS, IR and the clocks still
  passing. Most of it needs no new wire: an SLVT cell has its RVT and LVT
  twins' outline and pins, so 252 drivers of slew misses and cells of setup
  misses were swapped in place; 37 scan registers went one strength up, 29
  repeater wires got a buffer halfway, and legalization holds every
  unchanged cell (757 nets routed again, not 2,224). The top's SLVT share
  stays far under the specification's 28%.
- All four configurations passed `signoff run --release` on the databases
  before the derated views (runs `sfb_partition_release`,
  `sfb_partition_revb_release`, `sfb_top_release`, `sfb_top_revb_release`);
  on the final databases see the status above.
- The top's stream allows the register files' empty cells under the
  partition copy's prefix, so it no longer exits with an error (which had
  made `make` delete the top's GDS).
- Own checks: the scan trace takes scan flops of every threshold flavour
  (an LVT swap of the partition's ECO had broken chain 2's trace), flat
  timing reads the column's multicycles through the partition pins (they
  had read -341.1 ps), and `make own-checks` passes its list of checks
  whole. Revision B's loop report (`make loop-report-revb`): every loop
  path meets, worst +6.7 ps at SS and +29.5 ps of hold at FF.

- Top, third ECO round: SIGNOFF PASS with `--record` on the partition views
  of that time, which left out the derates (run `sfb_top_swap1` on
  `9_1_swap`, commit `9a32c3d`; runs/excerpts/sfb_top_record.txt; no longer
  holds on the derated views, above). The third ECO round
  (run `sfb_top_eco_5`, runs/sfb_top_eco.rst) found the two router markers'
  causes: the shift-mode hold chain of partition 0's `req_valid` stood at
  the partition's origin, 21 um from its pin, and its net came back along
  the partition's edge on M7; both it and `net18648` dropped onto M6 at the
  partitions' side edges. The chain now stands beside its pin, M6 strips
  beside those edges guide the router while it runs, and detailed routing
  ended with no marker. The round's swaps and the swap stage `9_1_swap`
  left no slew miss.
- Revision B's top is a database of its own (revision A's final DEF on
  revision B's partition abstract, `flow/scripts/top_revb_db.tcl`), so
  sign-off's frozen check judges it against revision A's and passes; the
  `tool:` row that said the check could not be judged is gone, since the
  refusal had come from handing it one database twice.
- The top's Liberty views (SS, TT, FF) of both revisions are written from
  `10_eco`, one corner a session on the derated partition view of that
  corner, and the hand-off folders `build/handoff` and `build/handoff_revb`
  hold GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from the
  final databases (copied stage by stage as `make views` copies them;
  `make views` itself was not run). The top's views time the partitions'
  pins by those partition views, so they carry the hold misses above.
- The flat timing check's hold misses at the partitions' request inputs
  were traced (probe runs `flat_reference_probe` and
  `partition_view_derate_probe`): they lie inside the partitions, where
  the views read less hold than the derated partition has.

- The partition's Liberty views carry the constraints' derates and the
  clock transition that the top delivers (commit `f1b137d`,
  flow/scripts/partition_views.tcl): each input's setup and hold values move
  by the difference of its worst slack without and with the derates, and
  each view is written at the late clock transition at the partitions'
  pins (85, 55 and 40 ps at SS, TT and FF). The FF view asks 133.3 ps of
  hold at `req_valid`, as the derated partition at that edge needs (133.2
  ps, probe run `partition_view_derate_probe`); it asked 109.9 ps before.
  The core reset keeps its hold check for shift mode. The fourth top ECO
  round repaired hold against these views at 1,422 of the 1,534 endpoints
  that it found, and routed with no marker (runs/sfb_top_eco.rst, section
  7).

- Top hold at the partitions' `req_valid` and `core_rst_n`, closed inside
  the partition. Its setup and hold needs at `req_valid` come from
  different paths: setup from the head clock gate's enable (+3.6 ps at SS),
  hold from short paths into the ready register, the request count and the
  credits, which have 94 ps or more of setup at SS. The partition's timing
  ECO stage now moves each pin's minimum input delay early by the gain the
  top needs, repairs the hold so shown with LVT buffers (16 added, 5 reset
  buffers swapped to LVT, 36 nets routed again), and ends with a check of
  the extracted gains against the top's misses, which failed once on the
  previous database (runs/partition_eco_3.rst). The views ask 25.4 ps (FF)
  and 54.0 ps (SS) less hold at `req_valid` and 34.7 ps less at
  `core_rst_n`; the unchanged top meets them at both revisions, and
  revision B's ECO was applied again on the new database with the same
  100 cells.

- Flat timing across the hierarchy passes in both modes at SS and FF
  (run `own_checks_eco3r`, commit `6cced64`, runs/flat_timing_reset.rst).
  The check had held `core_rst_n`'s whole path into a partition's
  synchronizer to one period (-255.1 ps at SS), where each level bounds its
  own part; it now holds each part to its level's bound (+33.0 ps for the
  top's part to partition 7's pin, +342.5 ps for the partition's) and fails
  on a reset 417 ps later at the pin. Its port budgets now count from the
  top's own registers, as the specification and sign-off take them; the
  flat netlist's every-register reference had stood 24.5 ps later at SS,
  which was the cause of the `req_valid` and `l2_ready` misses below the
  reset's (-21.9 ps). Setup at SS now reads +6.2 ps, as in sign-off. The
  specification (sections 6.2 and 10) says that a partition may enter and
  leave reset up to two edges before or after the strip. The top bench's
  case `reset_skew` holds each partition's reset pin back zero to two
  cycles in mid-traffic, and the case `reset_lead` also holds the strip's
  own synchronizer input one or two cycles behind the pin, so that
  partitions lead the strip by up to two edges (commit `752d33f`; seeds 1
  to 3 pass, and all three fail with the strip's lag released). Both run in
  the own check `column_probes`, since sign-off's bench may not reach
  inside the design, and fail when a partition misses the reset. In one
  round of each case the reset now arrives during a flush, which must end
  as aborted (run `flush_through_probes`: 6 of 6 pass; all six fail when a
  cancelled flush is shown done). Sign-off's
  bench, coverage and mutants of `sfb_top` passed again on the changed
  bench (run `lead_top_function`, the same three survivors), as did
  revision B's bench (`lead_top_revb_bench`); the full sign-off records
  below ran on the bench before the change.
- Revision B's top bench runs the three column cases as well, twelve runs
  as at revision A.
- Port registers' clock across the hierarchy (own check `port_clocks`):
  40.6 ps from the mean at SS and 35.3 ps at FF against 47.2 ps (run
  `own_checks_clock1`), where it read 67.3 and 46.2 ps. Inside the
  partition the late port registers hung on the eviction queue's gated
  branch (an `ICGx1` driving a `BUFx16f` root), on two leaves in the
  north-west corner that carry `region_log2`, and on eight leaves at the
  ends of their branches. A clock ECO stage after the timing ECO
  (`7_1_clock`, flow/scripts/partition_clock_eco.tcl) gives the clock cells
  above each late port register the LVT cell of the same footprint, leaf
  first and never a cell shared by more than 400 register clock pins, and
  the paths that the earlier clock tightens LVT cells on their slowest
  stages (17 hold cells on the `region_log2` and `req_ready` paths, which
  had fallen to -10.0 ps). No cell moves and no wire changes; the
  partition's port registers stand within 34.9 ps of the earliest at SS
  (65.2 ps before), its setup reads +7.0 ps (+3.6 before) and hold +2.8 ps.
  The top's margins at the partitions' pins were read first (probe
  `top_pin_margins`: hold at FF of 65.9 ps or more through the eviction
  and completion outputs afterwards), so the top's layout stays. The
  stage's check failed on the unedited database (65.2 ps against 36.0),
  and a repeat run wrote the same netlist, DEF and extraction
  (runs/partition_clock_eco.rst). Revision B's ECO was applied again on
  the new database (the same 100 cells), and both levels of both
  revisions signed off again.
- The landing checks run the function checks and the flow through
  placement side by side: `.ci/run` from a clean clone with an empty HOME
  passed 7 of 7 in 570 s at commit `97a4774`, in 564 s at `129cecb` and
  in 635 s at `74dfc88`, in 724 s at `13ef035` beside the clean
  rebuild's tree stage, and in 839 s at `2159d6e`, 979 s at `83466b8` and
  942 s at `68f3cbc`
  beside the clean rebuild's top routing and mutant runs, against 1,307 s
  before and the 20-minute aim.

## Open

- The views' arcs from the clock to the outputs stay underated at the late
  clock edge, and the top derates them: an output's early delay so read is
  later than the derated partition's at the early edge by up to 6.2 ps at
  SS, 2.6 ps at TT and 1.2 ps at FF, which the top's hold at the partitions'
  outputs does not see (doc/integration.rst, section 1).
- Own checks on the final databases (`make own-checks OWN_CHECKS="xcheck
  probes scan timing layout eco"`, run `own_checks_clock1` with the
  scripts of commit `17049f2` on `10_eco` and the partition's `8_supply`
  after its clock ECO, with the netlists of runs `sfb_top_clock1` and
  `sfb_partition_clock1`; runs/excerpts/own_checks_final.txt): 29 pass and
  1 fails, the partition's utilization, 57.39% of the core against 52 +-
  1% (next items). In shift mode the flat check clocks only 2,247 of the
  top's 6,479 `core_clk` registers, since the kit's clock gate passes no
  rising edge in OpenSTA with its enable held, so shift paths behind clock
  gates go untimed there, and that mode's port reference is the mean of
  those registers.
- The port registers' clock passes with 6.6 ps to spare at SS (40.6 ps
  against 47.2). The top's tree still reaches the eight partitions' clock
  pins 28.3 ps apart, and 12 `region_log2` registers on `clkbuf_leaf_2`
  stand 34.9 ps after the partition's earliest port register, where the
  clock ECO aimed at 30: the next clock cell up feeds 58 leaves
  (runs/partition_clock_eco.rst).
- The shift repair sets `core_rst_n`'s minimum input delay to the smaller
  of the SS and FF mean register arrivals, so at SS it asks the top's own
  reset synchronizers for delay that sign-off does not need, and the extra
  delay cells of the earlier rounds stay on that path: 18 BUFx2 into the
  strip's core reset synchronizer, about 520 ps at SS (flat timing, run
  `own_checks_eco3r`). The partitions' reset pins are left out of it
  since the fourth round (runs/sfb_top_eco.rst, section 7).
- The case `reset_lead` runs on the RTL only, since its lag module forces
  the strip's synchronizer by its RTL name (doc/verification.rst, section
  1.3). The strip's
  path carries 18 hold cells from the shift repair, so flat timing at SS
  has partitions 0 to 2 take the pin's fall one edge before the strip
  (runs/flat_timing_reset.rst).
- Partition utilization against 52 +- 1%: 57.39% of the core in the own
  check, 57.82% (A) and 57.88% (B) in sign-off's figures on the final
  partition (60.08% on the database before the rebuild). The outline was
  sized at 52.08% from the scan netlist's cells and macros, which with the
  taps already stand at 53.42% of the core; placement's repair adds 1.9
  points, the clock tree 1.6 and the hold cells 0.8
  (runs/partition_area.rst). The three attempts cut the hold cells by 78%;
  the 4.8 points to 53% are more than the repair, port and hold cells hold
  together (2.8), so the target stays missed with this cause.
- A second draw of the partition's mutants (`--seed 2`) left 13, 15, 26
  and 92. The `flush` case now times a flush of the empty partition (136
  edges at most, specification section 4.6) and `edges` sends footprints
  one line wide and five to eight tall, which catch 13 and 26 (run
  `partition_mutants_seed2c`). 15 shows only in `cpl_tag` while
  `cpl_valid` is low, and 92 only in one line-macro write at the first
  edge of a reset, which the tag clear makes unseen; both stand
  (doc/verification.rst, section 2).
- A second draw of the top's mutants (`--seed 2`, run `top_mutants_seed2`)
  failed at first: 25 of 30 over all modules against the bar of 85%, 20 of
  20 in control. Four survivors lay inside partitions (line split,
  footprint bound, use count, flush in-flight count), which the top's
  benches drive with small footprints and judge by the L2 image, and one
  in the descriptor copy. A phase of long taps in the `random` case, around
  line 60, catches the line-split one, and the draw then passes with 26 of
  30 (run `top_mutants_seed2c`). Survivors 1, 5, 6 and 11 of that draw
  have no new test (doc/verification.rst, section 2). Sign-off's own draw
  passes (29 of 30, run `top_function_long_taps`, on the phase's first
  version).
- Mutant survivors without a port-level test: top 19, 99 and 105. 19 and
  99 change no top output at any edge of any of the twelve bench runs
  (probe run `mutant_port_hash_probe`): showing 19 takes a write to an
  enabled map, which the specification refuses, and showing 99 an address
  change in an APB access phase, which APB3 forbids. The copy probe in
  `column_probes` catches both. 105 is unreachable with resets of the
  specified length (doc/verification.rst).
- The message model abstracts the hop's landing registers as one step of
  the hop and has no reset timing. `make model` passes on this revision
  (every model, and each seeded fault found; runs/excerpts/model_run.txt),
  but that abstraction stands.
- `make signoff` has not run whole from a clean checkout, `make views` has
  not been run as one command, and release 1.0 has not been made. The
  stages of the final databases, the views and the hand-off copies were run
  one by one (runs/README.rst). A clean run (`make_signoff_clean_1`,
  runs/make_signoff_clean.rst) rebuilt the partition through its clock ECO
  and views to the same files as the signed-off ones, byte for byte apart
  from the extraction's date. A scratch run of the top's stages on the same
  inputs (`top_preview_1`) stopped at the tree stage's hold repair
  (RSZ-0060, the resizer's cap of 20% of the instances; 10,312 hold
  buffers were needed against the final views). Commit `13ef035` raised
  the cap to 40% before the clean run reached the top, and commit
  `4329595` keeps the partitions' registers up to one buffer before the
  top's in the tree's balance, never after (16.5 ps after before), which
  took the tree stage to 8,051 hold buffers and its shift hold from -37.3
  to -12.2 ps. The clean run took both commits for the top's stages. Run
  again from commit `a931d83`, it routed the top (setup -49.3 ps at global
  route against -62.3 for the signed-off top, three router markers at the
  end as there) and finished it, and it rebuilt revision B's partition ECO,
  views and top netlist beside the routing to the signed-off files, dates
  and source paths apart. Its first top ECO round ended at -91.8 ps of SS
  setup after extraction, worse than the -78.5 ps before it (the shift
  repair took the repaired -0.5 ps to -36.0 ps before routing), and the run
  was stopped in the second round (runs/make_signoff_clean.rst, sections 3
  and 4). `make signoff` now signs
  off both partitions in the background while the top is built. The
  signed-off top
  was placed and routed on earlier views and repaired against the final
  ones in its fourth ECO round, so a clean run builds a different top, and
  whether the four ECO rounds close it is not known. The top's placement
  also differed from a scratch run's on the same inputs in the detailed
  placer's mirroring (13,214 against 13,224 cells), so the top's flow does
  not repeat exactly as the partition's does.

## RTL freeze

The RTL was frozen at commit `a1d8bba`. Later RTL changes each have a
reason from a report, a review or a failing test: the receiver's enable from
registers (`f3b29b0`), the relay column (`fe9e579`), the relay taking no
line in reset (`2ad910f`, review finding R21), the credits granted by the
receive buffer (`c04fd83`, one merged register in synthesis), and the bare
registers at both ends of each hop (`ebe3624`), and the column's reset
registers (`8dfdaa6`, the relays' reset path). The partition's RTL is
unchanged since the freeze, and revision B changes it only by the patch in
eco/.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout, as installed on the `chip` machine.
`rumur` (Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make check` | the landing checks, as CI runs them (this is the test command) |
| `make place-partition` | partition through detailed placement |
| `make final-partition` | partition through routing, fill, its timing ECO, clock ECO, supply patch and GDS |
| `make views-partition` | the partition's LEF and Liberty views |
| `make final-top PARTITION_VIEWS=final` | top through routing, fill and GDS on the partition's views |
| `make eco-top PARTITION_VIEWS=final` | the top's timing ECO on its routed database, its final database and GDS |
| `make eco-partition-revb` | revision B's ECO on revision A's final partition, and its GDS |
| `make views-partition-revb` | revision B's partition views |
| `make loop-report` | the replacement loop's worst paths in the final partition |
| `make signoff` | both levels of both revisions from their sources, the sign-off command at each with `--record` and the own checks, outside CI |
| `make release` | `signoff run --release` at each level on what `make signoff` built, from a checkout without changes |
| `make views` | the hand-off views of both levels and both revisions |
| `make own-checks` | the project's own sign-off scripts (doc/own_checks.rst) |
| `make model` | the Murphi protocol models, outside CI |

Build outputs go to `build/`, which is never committed.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification, with floorplan, clocking, budgets and power |
| doc/interface.rst | ports, registers and the outcome where requests meet |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/protocol_models.rst | the Murphi models and what they found |
| doc/verification.rst | bench runs and mutant survivors |
| doc/own_checks.rst | the project's own sign-off scripts |
| doc/integration.rst | notes for chip integration |
| doc/loop_closure.rst | timing of the replacement loop |
| runs/README.rst | the table of implementation runs and their records |
