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
SIGNOFF PASS for `sfb_partition` on its rebuilt database (run
`partition_route_4`) and for `sfb_partition_revb`, revision B's ECO applied
again on that database (100 cells added, nothing moved, frozen and
equivalence passing), with their figures recorded in runs/signoff.csv. The
build folder that held the earlier signed-off databases was lost, so the
partition was built again from its sources with the flow of commit
`563608b` (scan chains by clock leaf, delay cells for hold, clock pin inside
the outline), which had not been routed to the end before.

The top (`sfb_top`, `sfb_top_revb`) is **not signed off**. Built on the
rebuilt partition's views with the fixes of runs/sfb_top_lanes.rst (hop
lanes held on M7, the channels' rails fed, the trunk spaced), the top was
routed (run `sfb_top_lanes_route`, commit `3062998`), and sign-off of that
routed database before its timing ECO (run `sfb_top_lanes_6final`) passes
IR drop (1.13% VDD, 1.25% VSS), gate simulation, equivalence, power and
the bench, and fails setup at SS by 69.0 ps (213 endpoints; the
credit-return miss of -226.9 ps is gone), hold by 16.0 ps at FF and 28.2 ps
at SS on partition 4's inputs, and LVS, whose cause (the GDS merge drew the
partitions' standard cells twice) is fixed in the flow and passes on a
stream of the same layout. The ECO stage balanced the clock on the
extracted wires and read -26.2 ps of setup and +1.0 ps of hold at FF
before routing its 5,302 changed nets, and was in detailed routing when
this revision was written, so the top's final database does not exist yet.
The design as a whole is therefore **not signed off**, and release 1.0 has
not been made. What stands open is listed below and in `signoff/pending`.

## Targets and results

The following table gives each target against its latest measured figure.
Partition figures come from the full sign-off runs `sfb_partition` on the
rebuilt partition's supply-patched final database (run
`partition_route_4`, recorded in commit `745fd0d`) and
`sfb_partition_revb` on revision B's ECO of it (recorded with this
revision). Top figures marked `sfb_top` come from its last full sign-off
run on commit `36ce399`, before the relay column; `sfb_top_relays` is the
sign-off run (without the DRC deck) of the first routed relay column
(commit `3ad63d6`), and `sfb_top_lanes_6final` the sign-off run of the
routed top of run `sfb_top_lanes_route` (commit `3062998`) before its
timing ECO (runs/sfb_top_lanes.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Quads per cycle | at least 1.0 | 1.0 partition (A and B), 1.0 top | bench `test=workload` |
| Latency without bank conflicts | at most 10 edges | 10 partition (A and B), 9 top | bench, every run |
| Setup at SS, partition | 0 ps | +4.4 ps (A), +6.7 ps (B) | `sfb_partition`, `sfb_partition_revb` |
| Hold at FF, partition | 0 ps | +2.8 ps (A), +2.8 ps (B) | `sfb_partition`, `sfb_partition_revb` |
| Replacement loop, SS setup and FF hold | 0 ps | +37.7 ps and +29.4 ps (A), +6.7 ps and +29.5 ps (B) | `make loop-report`, `make loop-report-revb` (runs/excerpts/) |
| Revision B ECO cells | at most 300 | 100 added, 56 spares reused, 15 resized, 0 moved or removed | `sfb_partition_revb` frozen |
| Revision B equivalence | proved | all registers, all four banks | `sfb_partition_revb` equiv |
| Static IR drop, partition share | at most 1.5% | 0.67% (VDD), 0.61% (VSS) | `sfb_partition` |
| DRC, LVS, partition | none | none, pass (A and B) | `sfb_partition`, `sfb_partition_revb` |
| Partition outline | 186.84 x 93.42 um within 1%, 2:1 | 17,455 um2, 2.00 | `sfb_partition` goals |
| Partition utilization | 52 +- 1% | 57.81% (A), 57.88% (B) of the core in sign-off's figure (60.08% on the earlier database); the own check has not run on these databases | `sfb_partition`, `sfb_partition_revb` |
| Setup at SS, top | 0 ps | -69.0 ps, 213 endpoints, routed before the ECO (credit-return miss gone; TT passes); the ECO stage read -26.2 ps before routing its changes | `sfb_top_lanes_6final`, run `sfb_top_lanes_route` |
| Hold, top | 0 ps | -16.0 ps FF, -28.2 ps SS on partition 4's inputs before the ECO; the ECO stage read +1.0 ps FF and +1.0 ps shift before routing its changes | `sfb_top_lanes_6final`, run `sfb_top_lanes_route` |
| Static IR drop, top share | at most 1.5% | 1.13% VDD, 1.25% VSS | `sfb_top_lanes_6final` |
| DRC, LVS, top | none beyond a stock block's | LVS passes; DRC without a verdict (M4.W.3 and M6 classes absent in 245 of 366 windows); 1 router short on M6 | `sfb_top_relays` |
| Top cells | 26,000 | 25,663 synthesized | synthesis of commit `8dfdaa6` |
| Partition cells | 50,000 | 48,223 synthesized | `sfb_partition` |
| Coverage, lines and branches | at least 90% | 99.2% and 98.6% partition, 99.2% and 98.9% top | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 and 20 partition, 29 and 18 top | sign-off |
| Power at TT, workload | about 105 mW a partition planned | 99.67 mW a partition (A), 99.70 mW in B (88.09 mW in macros) | `sfb_partition`, `sfb_partition_revb` |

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
  56 spares, nothing moved, LVT swaps on 15 count paths, 272 nets routed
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

## Open

- The top's final database (the ECO stage `7_eco` of run
  `sfb_top_lanes_route`) was still in detailed routing when this revision
  was written. Before the ECO, sign-off read -69.0 ps of setup at SS
  (receive buffer 1's count into the arbiter's output register, and 212
  more endpoints), -16.0 ps of hold at FF and -28.2 ps at SS on partition
  4's inputs, whose clock branch the ECO found 84.3 ps late on extracted
  wires. The ECO's own figures before rerouting were -26.2 ps setup at SS,
  +1.0 ps hold at FF and in shift, and 439 slew misses in the flow's count
  (631 before its slew repair), which sign-off's electrical check has not
  yet judged on this layout.
- The shift repair sets `core_rst_n`'s minimum input delay to the smaller
  of the SS and FF mean register arrivals, so at SS it asks for about 380 ps
  of delay that sign-off does not need, and the extra delay cells stay on
  that path. In run `sfb_top_lanes_route` the tree stage's shift repair
  added 20 buffers for 34 endpoints; how many stand on `core_rst_n`'s path
  was not counted.
- Top DRC has no verdict on a relay-column layout: the deck of run
  `sfb_top_lanes_6final` was still running, with its electrical and
  routing checks, when this revision was written. On run `sfb_top_relays`
  the deck's markers were read by window: GCUT.AUX.1 and most GATE.S.1
  stood where a window's clip cut a shape, the real GATE.S.1 came from 14
  one-site fillers (the flow now leaves no one-site gap), V6.M7.AUX.2 is a
  class that sign-off lists for a stock block, and LIG.LISD.S.7 lies inside
  the partitions, the passing partition's class. `sfb_top_revb` has not
  been run on a relay-column layout.
- Own checks on the top (flat timing, port clocks, scan shift of the top's
  chains, layout targets) have not run on the relay column. Flat timing on
  the first routed top misses -410.0 ps at SS and port clocks read 117.9 ps
  at SS and 53.5 ps at FF against 47.2.
- Partition utilization against 52 +- 1%: 57.81% (A) and 57.88% (B) of
  the core in sign-off's figures on the rebuilt partition (60.08% on the
  earlier database); the own layout check has not read these databases.
  The outline was sized before taps, repair, the tree and hold cells.
- Mutant survivors without a port-level test: top 19, 99 and 105; 19 and 99
  are caught by the copy probe in `column_probes`, and 105 is unreachable
  with resets of the specified length (doc/verification.rst).
- The message model abstracts the hop's landing registers as one step of
  the hop and has no reset timing. `make model` passes on this revision
  (every model, and each seeded fault found; runs/excerpts/model_run.txt),
  but that abstraction stands.
- `make signoff` has not run whole from a clean checkout, `make views` has
  not been run, and `signoff run --release` has not been run.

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
| `make final-partition` | partition through routing, fill, its timing ECO, supply patch and GDS |
| `make views-partition` | the partition's LEF and Liberty views |
| `make final-top PARTITION_VIEWS=final` | top through routing, fill and GDS on the partition's views |
| `make eco-top PARTITION_VIEWS=final` | the top's timing ECO on its routed database, its final database and GDS |
| `make eco-partition-revb` | revision B's ECO on revision A's final partition, and its GDS |
| `make views-partition-revb` | revision B's partition views |
| `make loop-report` | the replacement loop's worst paths in the final partition |
| `make signoff` | both levels of both revisions from their sources, the sign-off command at each and the own checks, outside CI |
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
