# Grosgrain-SFB

Grosgrain-SFB is the mip-region-used sampler-feedback writer for one shader
array of a console GPU, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
Eight hardened texture-processor partitions (`sfb_partition`) each take one
quad per cycle, turn its four lanes into 2 x 2-region line updates and merge
them into four banks of register-file storage (12 macros per partition). The
top (`sfb_top`) arbitrates their evictions, combines them in a
write-combining buffer and writes the L2 as 64-bit atomic-OR writes. APB
registers hold eight map descriptors, flush and status.

![Partition sfb_partition, placed cells and register-file macros](runs/sfb_partition_layout.png)

The partition (`sfb_partition`) is **signed off**: its full `signoff` run
ends in SIGNOFF PASS. The top (`sfb_top`) is routed and its full `signoff`
run has completed, but it ends in SIGNOFF FAIL, so the design as a whole
is **not signed off**. The items that stand open are listed below and in
`signoff/pending`.

## Targets and results

The following table gives each target against its latest measured figure.
Partition figures come from its full sign-off run `sfb_partition` on
commit `96ec1df`, whose figures are recorded in runs/signoff.csv. Top figures
come from its full sign-off run `sfb_top` on commit `36ce399`, before the
bench and configuration fixes of `42ccc94` (the routed top's picture is
runs/sfb_top_layout.png).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Quads per cycle | at least 1.0 | 1.0 partition, 1.0 top | bench `test=workload` |
| Latency without bank conflicts | at most 10 edges | 10 partition (2 x 2-line lane), 9 top | bench, every run |
| Setup at SS, partition | 0 ps | +6.4 ps | `sfb_partition` |
| Hold at FF, partition | 0 ps | +2.2 ps | `sfb_partition` |
| Setup at SS, top | 0 ps | -403.5 ps (248 endpoints, eviction buses) | `sfb_top` |
| Hold, top | 0 ps | -7.9 ps FF, -18.3 ps SS (request inputs), -22.6 ps in shift | `sfb_top` |
| Static IR drop, partition share | at most 1.5% | 0.66% | `sfb_partition` |
| Static IR drop, top share | at most 1.5% | 2.31% VDD, 3.13% VSS | `sfb_top` |
| DRC, LVS, partition | none | none, pass | `sfb_partition` |
| DRC, LVS, top | none beyond a stock block's | M4.W.3 6,714, M6.S.1 184, M6.AUX.3 72; 1 short | `sfb_top` |
| Router markers | none | 0 partition, 0 top | flow |
| Partition outline | 2:1, 52% | 186.84 x 93.42 um; 52.08% at placement, 60.08% routed (hold buffers) | `make check-floorplan`, `make own-checks` |
| Top column and channels | one column, at most 10 um | 8 partitions in order, channels 9.972 um | `make own-checks` |
| SLVT share | at most 28% | 0% partition, top and die | `make own-checks` |
| Flat timing of the hierarchy | 0 ps | setup -381.6 ps at SS (eviction buses), hold +2.2 ps at FF, -16.8 ps in shift; 2,494 drivers without parasitics | `make own-checks` |
| Scan shift, every chain | all shift | 4 of 4 partition, 34 of 34 top | `make own-checks` |
| Partition cells | about 25,000 | 48,223 synthesized, 57,385 placed | `sfb_partition` |
| Top cells | about 13,000 | 21,646 synthesized with 8 combining entries | synthesis |
| Coverage, lines and branches | at least 90% | 99.2% and 98.6% partition, 99.2% and 98.9% top | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 and 19 partition, 29 and 18 top | sign-off |
| Power at TT, workload | about 105 mW a partition planned | 99.8 mW a partition (88.1 mW in macros), 806.6 mW die | sign-off |

Both cell counts are about twice the plan. The specification (section 12)
gives the causes: a 40-entry eviction queue against 20 in the plan, 64-bit
line masks registered at two stages, and the descriptor copies and receive
buffers at the top.

## Closed

- Specification, interface, design review table (R1 to R19), Murphi models
  of the eviction and flush messages and of the bank pipeline.
- RTL of both levels, full size, with a transaction model and a
  self-checking bench at each level written from the specification. Both
  benches pass every run, coverage and mutants pass at both levels and run
  in CI.
- Partition: synthesized, floorplanned, scan-stitched (four chains), placed,
  clock tree, routed, fill, GDS, views, and a scripted timing ECO on the
  routed database, which is the final one. Its full sign-off passes all 28
  checks that apply (runs/partition_route_2.rst, runs/partition_eco_2.rst).
- Top: synthesized, floorplanned as one column of eight partitions with
  10 um channels, placed with a lane and repeaters in every channel for each
  eviction bus bit, clock trunk to the partitions, routed with no overflow
  and no router markers, GDS with the partitions merged, abstract and SPEF.
  Its full sign-off has run once (runs/sfb_top_route_final.rst).
- `make signoff` builds both levels and runs the command at each level and
  the project's own checks, and `make views` gathers the hand-off views.
  Their steps have each been run, but `make signoff` has not yet run whole
  from a clean checkout, and `make views` has not been run.

## Open

- Top setup at SS, -403.5 ps on the eviction buses of the far partitions:
  partition 7's registers are clocked about 215 ps after the receivers',
  and seven lane stages take about 70 ps each, so valid and ready cannot
  both cross the column in one cycle. The fix is a top register beside each
  partition at the near end of each bus and a deeper receive buffer, an RTL
  change with this reason, then a new place and route of the top.
- Top hold: -7.9 ps at FF and -18.3 ps at SS on request inputs into the
  partitions, and -22.6 ps in shift mode (the top's flow repairs hold in
  functional mode only).
- Top static IR drop 2.31% (VDD) and 3.13% (VSS) at partition 7, against
  the top's 1.5% share: more M7 straps or M6-M7 cuts over the partitions.
- Top LVS: one short between VDD, VSS and two receivers' `evict_data` nets,
  not yet located. Top DRC: M4.W.3 (6,714, likely the clock tree's
  double-width rule on M4 jogs), M6.S.1 (184) and M6.AUX.3 (72).
- Partition utilization: the outline holds 52% at placement, but about 6,400
  hold buffers bring the routed figure to 60.08%. The partition's clock pin stands
  half outside its north edge.
- Own checks (`make own-checks`, 21 passed, 6 failed): flat timing fails
  on the eviction buses and shift hold, and leaves 2,494 drivers without
  parasitics where the two levels' SPEFs meet; clock arrival at the port
  registers spreads 93.2 ps from the mean at SS (limit 47.2 ps); and the
  partition's utilization. The reset X check and the scan shift of every
  chain of both levels pass.
- The ECO stage's closing check (no setup or hold miss after extraction)
  has passed but has not yet been seen to fail on a bad input.
- Mutant survivors with no test: partition 92 and top 19, 97 and 103
  (reasons in doc/verification.rst).
- Revision B (ECO) has not been started. `signoff run --record` of the top
  and the hand-off release wait for a passing top.

## RTL freeze

The RTL is frozen at commit `a1d8bba` (the combining buffer at 8 entries, the
third footprint stage). Later RTL changes need a reason from a report, a
review or a failing test. One has been made since: commit `f3b29b0` enables
the receiver's free entry from its registered ready instead of the bus's
valid, because the top's worst path after the clock tree ran through that
enable to 178 registers (runs/sfb_top_cts_trunk.rst). The partition's synthesized cell area is
8,381 um2 (48,223 cells) besides 1,941 um2 of macros, and the floorplan
script sizes the outline from it at 52% utilization with scan flops counted:
186.84 x 93.42 um. That outline is held as a goal by `make check-floorplan`.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout, as installed on the `chip` machine.
`rumur` (Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make check` | the landing checks, as CI runs them (this is the test command) |
| `make place-partition` | partition through detailed placement |
| `make final-partition` | partition through routing, fill, GDS and its timing ECO |
| `make views-partition` | the partition's LEF and Liberty views |
| `make final-top PARTITION_VIEWS=final` | top through routing, fill and GDS on the partition's views |
| `make signoff` | both levels from their sources, the sign-off command and the own checks, outside CI |
| `make views` | the hand-off views of both levels |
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
| runs/README.rst | the table of implementation runs and their records |
