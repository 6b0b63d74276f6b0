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
SIGNOFF PASS for `sfb_partition` and `sfb_partition_revb`, with their
figures recorded in runs/signoff.csv. The top (`sfb_top`, `sfb_top_revb`)
is **not signed off**. The relay column's top is routed on the final
partition views in a strip 50 um deep (run `sfb_top_strip50_route`, commit
`3ad63d6`), and sign-off on it without the DRC deck (run `sfb_top_relays`)
passes LVS, gate simulation, equivalence, crossings and power, and fails
SS setup by 226.9 ps on the credit return into relay 7, FF hold by 8.5 ps,
shift hold by 36.4 ps, IR drop (2.96%), slew on 68 pins and one routing
short (runs/sfb_top_column_reset.rst). Clocks, sdc, constrained,
exceptions and levels pass too; goals had no figures, since the bench was
left out of that run (CI's bench runs give 1.0 quads a cycle and 9 edges),
and the DRC deck had not ended when this revision was written. `sfb_top_revb` was not run on this
layout. The design as a whole is therefore **not signed off**, and release
1.0 has not been made. What stands open is listed below and in
`signoff/pending`.

## Targets and results

The following table gives each target against its latest measured figure.
Partition figures come from the full sign-off run `sfb_partition` on the
supply-patched final database (recorded in commit `3c76360`), revision B's
from run `sfb_partition_revb` (recorded in commit `537c2f3`). Top figures
marked `sfb_top` come from its last full sign-off run on commit `36ce399`,
before the relay column; `sfb_top_relays` is the sign-off run (without the
DRC deck) of the relay column's routed top, run `sfb_top_strip50_route` on
commit `3ad63d6` (runs/sfb_top_column_reset.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Quads per cycle | at least 1.0 | 1.0 partition (A and B), 1.0 top | bench `test=workload` |
| Latency without bank conflicts | at most 10 edges | 10 partition (A and B), 9 top | bench, every run |
| Setup at SS, partition | 0 ps | +6.4 ps (A), +2.3 ps (B) | `sfb_partition`, `sfb_partition_revb` |
| Hold at FF, partition | 0 ps | +2.2 ps (A), +2.3 ps (B) | `sfb_partition`, `sfb_partition_revb` |
| Replacement loop, SS setup and FF hold | 0 ps | +39.5 ps and +22.8 ps (A), +2.3 ps and +22.7 ps (B) | `make loop-report`, doc/loop_closure.rst |
| Revision B ECO cells | at most 300 | 100 added, 56 spares reused, 14 resized, 0 moved or removed | `sfb_partition_revb` frozen |
| Revision B equivalence | proved | all registers, all four banks | `sfb_partition_revb` equiv |
| Static IR drop, partition share | at most 1.5% | 0.66% | `sfb_partition` |
| DRC, LVS, partition | none | none, pass (A and B) | `sfb_partition`, `sfb_partition_revb` |
| Partition outline | 186.84 x 93.42 um within 1%, 2:1 | 17,455 um2, 2.00 | `sfb_partition` goals |
| Partition utilization | 52 +- 1% | 60.08% routed; 57.8% at global routing with scan by leaf and delay cells | own check, `partition_route_3` |
| Setup at SS, top | 0 ps | -226.9 ps, 152 endpoints (credit return into relay 7); -51.0 ps at TT | `sfb_top_relays` |
| Hold, top | 0 ps | -8.5 ps FF (l2_ready), -36.4 ps shift (core_rst_n) | `sfb_top_relays` |
| Static IR drop, top share | at most 1.5% | 2.49% VDD, 2.96% VSS at the relays in the channels | `sfb_top_relays` |
| DRC, LVS, top | none beyond a stock block's | LVS passes; DRC without a verdict (M4.W.3 and M6 classes absent in 245 of 366 windows); 1 router short on M6 | `sfb_top_relays` |
| Top cells | 26,000 | 25,663 synthesized | synthesis of commit `8dfdaa6` |
| Partition cells | 50,000 | 48,223 synthesized, 57,380 placed | `sfb_partition` |
| Coverage, lines and branches | at least 90% | 99.2% and 98.6% partition, 99.2% and 98.9% top | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 and 20 partition, 29 and 18 top | sign-off |
| Power at TT, workload | about 105 mW a partition planned | 99.8 mW a partition (88.1 mW in macros), 99.8 mW in B | `sfb_partition`, `sfb_partition_revb` |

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
- Partition, revision A: SIGNOFF PASS with `--record` on its final database
  (the timing ECO stage plus a supply patch that pads the register files'
  M4 vias, which broke M4.W.3 in the merged top). The ECO stage now moves a
  clock gate's enable driver beside the gate when that path misses.
- Partition, revision B: the RTL change, bench and model patches in eco/,
  the scripted ECO on revision A's final database (100 cells, 56 spares,
  nothing moved, LVT swaps on 14 count paths), and SIGNOFF PASS with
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
- Top, this revision: the relays' reset crossed the column behind the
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

## Open

- Top setup: -226.9 ps at SS (152 endpoints) in `sfb_top_relays`, on the
  credit return from receive buffer 7 into relay 7. The flow balanced relay
  7's clock 16 ps before the receive buffer on its estimated wires; on the
  extracted wires sign-off clocks it 191 ps before the receive buffer's
  `credit_return` register. The relays' tree needs balancing on the routed,
  extracted clock nets. The flow's own view at global routing (-110.0 ps)
  was on the forward hop into the landing registers and on `l2_ready`; a
  trial that moves each landing register to its lane's end and keeps hold
  buffers off nets shared by missing setup paths read -82.4 ps (TNS -333.7
  ps) against -101.1 ps (TNS -657.0 ps) after the same repair, and its
  changes are in the flow from commit `615c84b`, which `make` has not run.
- Top hold: -8.5 ps at FF on `l2_ready` into the L2 port's address
  register, and -36.4 ps in shift on `core_rst_n` into the core reset
  synchronizer, which the flow's shift repair leaves out.
- Top IR drop 2.49% (VDD) and 2.96% (VSS) against 1.5%, worst at the relays
  in their channels, which only the M5 and M6 straps between partitions
  feed. Slew over 320 ps on 68 pins (scan outputs and hop repeaters), and one
  M6 short the router left at partition 0's west edge.
- Top DRC has no verdict on the relay column's layout: the deck was still
  running when this revision was written. In the 245 of its 366 windows that
  had finished, none of the three classes of run `sfb_top` (M4.W.3, M6.S.1,
  M6.AUX.3) appeared; the classes found are those of the passing
  partition's run and V6.M7.AUX.2, GATE.S.1 and GCUT.AUX.1, whose standing
  against a stock block the deck's verdict decides. `sfb_top_revb` has not
  been run on this layout.
- The top's timing ECO stage (`make eco-top`) ran on the first routed top's
  database through setup and hold repair (-403.5 to -381.8 ps, hold from
  -7.9 to +10.0 ps at FF, 1,426 hold buffers) and stopped in detailed
  routing on DRT-1231 at an untouched pin; the stage now routes such nets
  again, which has not run. It does not yet balance the clock.
- Own checks on the top (flat timing, port clocks, scan shift of the top's
  chains, layout targets) have not run on the relay column. Flat timing on
  the first routed top misses -410.0 ps at SS and port clocks read 117.9 ps
  at SS and 53.5 ps at FF against 47.2.
- Partition utilization 60.08% against 52 +- 1%; the three changes judged
  gave 57.8% at global routing, and that run's detailed routing was stopped
  when the machine ran out of memory.
- Mutant survivors without a port-level test: top 19, 99 and 105; 19 and 99
  are caught by the copy probe in `column_probes`, and 105 is unreachable
  with resets of the specified length (doc/verification.rst).
- The message model abstracts the hop's landing registers as one step of
  the hop and has no reset timing; it was last run before the landing and
  reset registers were added.
- `make signoff` has not run whole from a clean checkout, `make views` has
  not been run (the partition's views of both revisions were built by their
  own targets), and `signoff run --release` has not been run. The partition
  keeps its clock pin half outside its north edge in the signed-off
  database; the flow now places it inside, which a new partition run takes.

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
