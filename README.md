# Grosgrain-SFB

Grosgrain-SFB is the mip-region-used sampler-feedback writer for one shader
array of a console GPU, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
Eight hardened texture-processor partitions (`sfb_partition`) each take one
quad per cycle, turn its four lanes into 2 x 2-region line updates and merge
them into four banks of register-file storage (12 macros per partition). The
top (`sfb_top`) arbitrates their evictions, combines them in a
write-combining buffer and writes the L2 as 64-bit atomic-OR writes. APB
registers hold eight map descriptors, flush and status.

![Routed partition, metals M2 to M6](runs/sfb_partition_layout.png)

The design is **not signed off**. No `signoff` run has ended in SIGNOFF PASS
at either level. The items that stand open are listed below and in
`signoff/pending`.

## Targets and results

The following table gives each target against its latest measured figure.
Unless a row says otherwise, the figures come from the full sign-off run of
the routed partition (`signoff run signoff/sfb_partition.toml`, run
`sfb_partition_full`) on commit `d9425ce`, and from `signoff --only
lock,design,bench` of the top on the same RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Quads per cycle | at least 1.0 | 1.0 partition, 1.0 top | bench `test=workload` |
| Latency without bank conflicts | at most 10 edges | 10 partition (2 x 2-line lane), 9 top | bench, every run |
| Setup at SS, partition | 0 ps | -6.2 ps (2 endpoints, `cfg_region_log2[7]` and `[31]`) | partition sign-off |
| Hold at FF, partition | 0 ps | +0.08 ps | partition sign-off |
| Setup at SS, top | 0 ps | -247.9 ps after the clock tree on the routed partition's views, not routed | runs/sfb_top_cts_trunk.rst |
| Static IR drop, partition share | at most 1.5% | 3.45% VDD, 3.31% VSS | partition sign-off |
| Router markers, DRC, LVS, partition | none | 0, 0, pass | partition sign-off |
| Partition outline | 2:1, 52% | 186.84 x 93.42 um; 52.08% at placement, 60.5% routed (hold buffers) | `make check-floorplan`, sign-off |
| SLVT share | at most 28% | 0% | `make own-checks` |
| Partition cells | about 25,000 | 48,223 synthesized, 57,363 placed | sign-off |
| Top cells | about 13,000 | 21,543 synthesized with 8 combining entries | synthesis |
| Coverage, lines and branches | at least 90% | 99.2% and 98.6% partition, 99.2% and 98.9% top | `signoff --only coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 and 19 partition, 29 and 18 top | `signoff --only mutants` |
| Partition power at TT, workload | about 105 mW planned | 99.8 mW (88.1 mW in macros) | partition sign-off |

Both cell counts are about twice the plan. The specification (section 12)
gives the causes: a 40-entry eviction queue against 20 in the plan, 64-bit
line masks registered at two stages, and the descriptor copies and receive
buffers at the top.

## Closed

- Specification, interface, design review table (R1 to R19), Murphi models
  of the eviction and flush messages and of the bank pipeline.
- RTL of both levels, full size, with a transaction model and a
  self-checking bench at each level written from the specification. Both
  benches pass every run, coverage and mutants pass at both levels.
- Partition synthesized, floorplanned, scan-stitched (four chains), placed,
  clock tree built, routed with no overflow and no router markers, GDS and
  views (LEF, Liberty at SS, TT and FF). Its full sign-off passes 26 checks,
  including gate simulation, equivalence, crossings, clocks, DRC and LVS.
- Top synthesized, floorplanned as one column of eight partitions with
  10 um channels, placed, scan-stitched and given its clock trunk, on the
  routed partition's views.

## Open

- Partition setup at SS, -6.2 ps on `cfg_region_log2[7]`: hold buffers on
  that input and on `cfg_region_log2[31]` (-2.4 ps) cost their setup
  margin. The scripted ECO stage `make eco-partition`
  (flow/scripts/partition_eco.tcl) removes two named hold buffers from each
  chain, which estimates put at +56 and +61 ps of setup with about 22 ps of
  FF hold left. Its detailed route did not finish in this session, so the fix
  is not measured (runs/partition_eco_1.rst).
- Partition static IR drop of 3.45% against its 1.5% share. Every worst
  point is a 32x46 tag macro fed through the M4-M5 connections of the macro
  grid, which needs more straps and vias over the tag macros. That changes
  the grid, so the partition is placed and routed again.
- Partition utilization: the outline holds 52% at placement, but 6,431 hold
  buffers (mostly on scan paths and register-file inputs) bring the routed
  figure to 60.5%.
- The top is not routed. Detailed routing stops on DRT-0073: two partition
  pins on the north edge sit under the end of a top M5 strap. Global routing
  overflows in the channels (197,678, mostly M3), because the eviction buses
  run in the channels instead of over the partitions on M7. Its full
  sign-off, flat timing of the hierarchy and the top's scan shift
  simulation have therefore not run.
- Top setup misses by 247.9 ps on the eviction buses of partitions 5 to 7:
  about 515 ps across the column plus 320 ps through the receiver's write
  enable, which fans out to 178 registers. The receiver needs a register
  stage before that enable, which is an RTL change with this reason.
- Mutant survivors with no test: partition 92 (first cycle of a flush
  request inside Steer) and top 19, 97 and 103 (descriptor copy paths that
  no port can show). The reasons are in doc/verification.rst.
- Revision B (ECO) has not been started.
- Hand-off release and `signoff run --record` wait for a passing run.

## RTL freeze

The RTL is frozen at commit `a1d8bba` (the combining buffer at 8 entries, the
third footprint stage). Later RTL changes need a reason from a report, a
review or a failing test. The partition's synthesized cell area is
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
| `make final-partition` | partition through routing, fill and GDS |
| `make views-partition` | the partition's LEF and Liberty views |
| `make floorplan-top` | top through its floorplan |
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
