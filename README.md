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

![Partition sfb_partition of the mended RTL after its timing and clock ECO (run partition_clock_eco_8, not signed off): placed cells and register-file macros, banks in one row along the south edge](runs/sfb_partition_layout.png)

![Partition sfb_partition of the mended RTL after global routing, run partition_route_6, banks in one row along the south edge](runs/sfb_partition_mended_grt.png)

## Status

The design is **not signed off** and **not released** at its current
commit. Its figures for the mended design come from the runs named with
them, all on the RTL of commit `656650f`, which is the current RTL: the
partition's layout runs and trials with the flow of commits `656650f` to
`248e434`, the partition's function run `fn_partition3` at `59d39df` and
the top's `fn_top3` at `f9e594b` (runs/README.rst,
runs/mended_design.rst).

Eight defects were found after the last sign-off, by simulation at the
top's ports and by reading the constraints and flow, and each is mended at
its cause with a test that failed before the mend (commits `532bf87` to
`f9e594b`, runs/mended_design.rst, sections 1 and 3):

- the region size of quads already accepted no longer changes at an APB
  reset, nor at the full copy of the descriptors that follows it;
- an accepted quad without a bank conflict and with lanes of at most four
  lines never waits for eviction entries: a quad reserves eight when it is
  accepted and returns four when it takes one Line split cycle, the queue
  holds 64 entries, and a Steer cycle that fits its reservation issues at
  once;
- `flush_req`, `cfg_valid`, `cfg_region_log2` and `flush_done` cross the
  column between bare registers at the strip and in each relay, and the
  top's constraints have no multicycle path;
- the drop-count snapshot keeps its value through a core reset, and a
  flush that serves both an APB reset and a user request holds the
  descriptor handshake;
- the top's clock pin lies inside the outline and every hand-off abstract
  is clipped to it;
- both shift SDCs hold the scan enable at the scan flops, so every chain
  link is timed in shift mode.

The partition's RTL changed, so both levels are to be laid out again from
their sources, and none of the four configurations is signed off on the
mended RTL. Where the partition stands (runs/mended_design.rst, sections 4
to 11):

- `make signoff` from a clean checkout of commit `d6f2ea6` stopped at the
  partition's held route (`7_0_spliced.def`) with no level signed off.
  The flow's stages now record the misses of their closing checks, with
  their figures, and go on, so that `make signoff` takes every level to
  the sign-off command and fails at its end on any recorded miss and any
  level short of SIGNOFF PASS; run alone, a stage still stops on its miss
  (runs/mended_design.rst, section 10). The failure's log was not at
  hand. Run here, the same stage stopped on a clock net that the edit's
  clock split had left with a driver and no load, on which the splice of
  the rounds' routing stops, as it does at `d6f2ea6`; the split now moves
  the driver itself where every load misses. `make signoff` has not been run
  to its end on this commit. The partition's build from an empty folder
  takes about three hours to its ECO's edit; from the kept build folder of
  `partition_route_9`, its held route took 2 h 27 min and the stages after
  it reached the clock ECO, which crashed in its hold edits (mended at
  commit `248e434`; run alone on the same database, the stage ends and
  records its miss, below). The supply patch, views and sign-off of the
  mended partition have not run. The held route that ran is that of commit
  `eb5ac86`; the committed one counts the checker's markers as below, so
  `make signoff` routes the ECO again.
- The flow (banks in one row along the south edge, placement density
  0.56) routes the partition with no marker in about two hours of
  detailed routing; extracted, it has -46.3 ps of setup at SS, -4.3 ps of
  hold at FF and 57 slew misses (`partition_route_6`, `partition_route_7`,
  `partition_route_9`).
- The timing ECO routes only the nets that it edits, with every other net
  held as special wiring, in rounds that end when the router's own checker
  finds no rule broken on the spliced routing other than among nets that
  no round routed or among the last round's nets alone, which its router
  judged; after a checker pass, the next round routes only the nets that
  the checker names, and after a round with markers, only the nets that
  they name. The rounds also end when a round leaves more markers than
  the one before, and after ten. On `partition_route_9` (run `partition_eco_10`), the edit,
  with the clock split, edits 1,946 nets; the held route's first round
  left 59 markers, its second, routing 69 nets, 6 markers on 4 nets, and
  its third, routing those 4, none; the router's checker then found 381
  corner-spacing violations, every one on a net that the rounds had
  routed (107 on `partition_eco_9` with 716 edited nets). Routing the
  573 nets that those markers name, held in by the rest, does not
  converge: in the same rounds again (`partition_eco_12`), round 4 left
  162 router markers on 105 nets, most in the eviction queue around its
  entry clock nets, and round 5, routing those 105, left 1,055. The
  rounds now end when a round leaves more markers than the one before,
  and the checker's best candidate stands, with the miss recorded
  (runs/mended_design.rst, section 11).
- On that routing, the timing ECO's finish (`7_eco`, `partition_eco_12`)
  reads -12.9 ps of setup at SS (TNS -15.7 ps) and -5.9 ps of hold at FF
  (TNS -91.5 ps), 15 slew misses, and 93 clock pins over 60 ps at SS
  (worst 90.6 ps, a register of the request buffer's spare clock), and
  records its miss: the misses exceed what the clock ECO's swaps mend.
  The clock ECO after it (probe `partition_clock_eco_12`) leaves -1.6 ps
  of setup at SS on two clock gates' enables, -5.9 ps of hold at FF, the
  port registers' clocks 55.2 ps apart at SS against its limit of 36 ps,
  and the 93 clock pins over 60 ps, and records them as its miss.
- Sign-off fails on the routed partition before any ECO, in its clock
  group (`sfb_partition_route7_clocks`): port registers 47.9 ps from the
  mean clock arrival at SS against 47.15 ps (11 of 786), and 102.6 ps of
  clock slew at TT against 60 ps on 17 eviction-queue pins. The ECO's
  edit gives port registers more than 40 ps before the mean a clock buffer
  (commit `9d54edb`) and splits the leaf nets whose clock pins exceed 60 ps
  at SS (commit `299bea0`); neither has been timed on extracted wires.
- The last full sign-off run of a mended partition, `sfb_partition_eco8b`
  (an earlier ECO with the held route but no checker rounds), passed setup
  (+2.7 ps), hold (+4.7 ps), LVS, IR drop, power, grid and function, and
  failed on 73 corner-to-corner spacing violations on M2 and M3 (17 in the
  GDS deck), both clock misses above and the scan enable's port buffer,
  which the edit now adds (runs/excerpts/sfb_partition_eco8b.txt).

The top has run on the mended RTL only as scratch runs on the partition's
placement views, through its clock tree (run `top_preview_4`, -187.8 ps
of setup at SS). Revision B's partition ECO and both tops have not been
built on the mended RTL.

With the deeper queue the partition synthesizes to 52,958 cells, and the
floorplan's 52% utilization gives an outline of 197.10 x 98.55 um
(19,424 um2), inside the locked die area of 19,230 to 19,618 um2 that
sign-off applies to both revisions.

The last signed-off layouts are those of the RTL of commit `67b9045`:
SIGNOFF PASS with `--record` at all four configurations (runs
`sfb_partition_clock1`, `sfb_partition_revb_clock1`, `sfb_top_clock1`,
`sfb_top_revb_clock1`; runs/signoff.csv) and `signoff run --release` at all
four. They no longer describe the design, and the table below keeps their
figures only beside the new ones. The flow's ECO stages, scripts and
patches that made them (the partition's timing ECO, clock ECO and supply
patch, revision B's scripted ECO, the top's four ECO rounds) stay in the
flow, outside CI, and last ran at commits `53ae5fb` (partition and top),
`17049f2` and `89ee82c` (revision B).

## Targets and results

The following table gives each target with the figure of the mended design
(runs named in the last column, at the commits named above) and the figure of the
last signed-off layouts (RTL of commit `67b9045`). A dash marks a figure
not measured on the mended design.

| Target | Limit | Mended design | Signed-off layouts of `67b9045` | Source of the mended figure |
|---|---|---|---|---|
| Quads per cycle | at least 1.0 | 1.0 partition, 1.0 top | 1.0, 1.0 | sign-off bench, runs `fn_partition3`, `fn_top3` |
| Latency without bank conflicts | at most 10 edges | 10 partition, 10 top, with eviction back-pressure and quads of eight updates in both | 10, 9 (without back-pressure) | bench `latency_cycles`, runs `fn_partition3`, `fn_top3` |
| Coverage, lines and branches | at least 90% | 99.27% and 98.66% partition, 99.24% and 98.95% top | 99.2% and 98.6%, 99.2% and 98.9% | runs `fn_partition3`, `fn_top3` |
| Mutants, all and control | 85% and 70% | 30 of 30 and 19 of 20 partition, 29 of 30 and 18 of 20 top | 30 and 20, 29 and 18 | runs `fn_partition3`, `fn_top3` |
| Setup at SS, partition | 0 ps | -1.6 ps after the clock ECO on the fourth build (-12.9 ps after the timing ECO, -46.3 ps routed and extracted); on an earlier build, +5.6 ps after the clock ECO | +7.0 ps | `partition_clock_eco_12`, `partition_eco_12`, `partition_route_9`, `partition_clock_eco_8` |
| Hold at FF, partition | 0 ps | -5.9 ps after the timing and clock ECOs on the fourth build (-4.3 ps routed and extracted); on an earlier build, +4.7 ps after the clock ECO | +2.8 ps | `partition_clock_eco_12`, `partition_eco_12`, `partition_route_9`, `partition_clock_eco_8` |
| Global routing overflow, partition | none | none (banks in one row, density 0.56); the stacked banks of `partition_route_5` did not converge | none | `partition_route_6`, `partition_route_5` |
| Detailed routing, partition | no marker | none by the router after routing (`partition_route_6`, `partition_route_7`, `partition_route_9`); after the ECO's held route, 73 corner-to-corner spacing violations on M2 and M3 in sign-off's routing check (`sfb_partition_eco8b`), 107 by the router's checker (`partition_eco_9`), and 381 by the router's checker after three rounds of 1,946 edited nets (`partition_eco_10`), which stand after two more rounds on the 573 nets that they name left 162 and 1,055 router markers (`partition_eco_12`) | none | `partition_route_9`, `sfb_partition_eco8b`, `partition_eco_9`, `partition_eco_10`, `partition_eco_12` |
| Partition outline | die area 19,230 to 19,618 um2 (locked), 2:1 | 197.10 x 98.55 um, 19,424 um2, 2.00 | 186.84 x 93.42 um | `partition_route_6` floorplan |
| Partition utilization | 52 +- 1% | 51.94% at the outline before placement; 59% of the core by the flow's count after the timing ECO | 57.39% of the core | `partition_route_6` floorplan, `partition_eco_12` |
| Setup at SS, top | 0 ps | - (-187.8 ps after the tree on the placement views) | +6.2 ps | `top_preview_4` |
| Hold, top | 0 ps | - | +4.7 ps at FF | - |
| Flat timing, both levels, SS and FF, both modes | 0 ps | - | setup +6.2 ps, hold +2.8 ps | - |
| Port registers' clock, from their mean across both levels | at most 47.2 ps | - | 40.6 ps at SS | - |
| Clock-pin slew at TT, partition | at most 60 ps | 102.6 ps on 17 of 12,542 pins, routed partition before the ECO | met (sign-off's clock group passed) | `sfb_partition_route7_clocks` |
| Static IR drop | at most 1.5% each level | - | 0.67% partition, 1.25% top | - |
| DRC, LVS | none | - | pass at both levels | - |
| Revision B ECO cells | at most 300 | - | 100 added, 5 resized | - |
| Top cells | 26,000 | 26,291 synthesized | 25,655 synthesized | scratch synthesis at `2a710ca` |
| Partition cells | 50,000 | 52,958 synthesized | 48,223 synthesized | `partition_route_6` |

Both cell counts are about twice the plan's first estimate. The
specification (section 12) gives the causes and takes the synthesized sizes
as the planned ones.

## Closed

- The eight defects above, each with its test: the bench cases
  `evict_pressure` at both levels (with quads of eight updates in two Line
  split cycles), `region_hold`, `drops_after_copy`, `region_after_copy`,
  `drop_snapshot` and `combined_flush` at the top, and the own checks
  `column_registers.py`, `shift_links.tcl` and the pin and abstract checks
  of `layout_targets.tcl` (runs/mended_design.rst, sections 1 and 3). The
  two new own checks are also landing steps.
- Sign-off's function groups (lock, design, bench, coverage, mutants) pass
  at both levels on the mended RTL (runs `fn_partition3`, `fn_top3`).
- The specification, the interface document and the protocol models state
  the APB reset's effects, the descriptor copy after it, the eviction
  credits and the queue's depth as the design has them (doc/spec.rst,
  sections 4.1, 4.5, 5.4, 6.3 and 12).
- The top's relays hold the gates between their hop registers and the
  partition's pins (runs/mended_design.rst, section 2).
- The landing checks (`make check`, CI) run the function checks and the
  flow through placement side by side, and the test of the flow's miss
  recording and of the held route's rounds on small inputs with a
  stand-in router (flow/tests/flow_misses_test.sh, 40 cases, each bad
  input failing).
- Both benches count the hold edges of quads ahead in one class
  (tb/sfb_hold_edges_pkg.sv); both revisions' benches printed the same
  lines as before, and a completion path one register longer failed the
  partition's latency check. Revision B's top bench is now built from the
  patched bench copy, so that its reference model applies revision B's
  count rule (design and bench pass, 16 of 16 cases).

## Open

- The layout and sign-off of both levels and both revisions on the mended
  RTL, `make signoff` to its end, `make views` and release 1.0 (above).
  Open on the partition, with their figures (`partition_eco_12` unless
  named): the held route's markers (381 corner-spacing violations by the
  router's checker after three rounds; two more rounds did not converge);
  setup -1.6 ps at SS and hold -5.9 ps at FF after the clock ECO (probe
  `partition_clock_eco_12`); 93 clock pins over 60 ps at SS after
  the timing ECO's route (worst 90.6 ps), where the edit's split had
  estimated 40 on the old wires; the clock slew at TT, 102.6 ps against
  60 ps on 17 eviction-queue pins on the routed partition before the ECO
  (`sfb_partition_route7_clocks`; cause in runs/mended_design.rst,
  section 9), not read after it; the port registers' clock at SS
  (47.9 ps from the mean against 47.15 ps on the routed partition); the
  scan enable's port buffer. Revision B's ECO and both tops have not been
  built on the mended RTL.
- The clock split raises the edit's hold misses after its setup repair
  from 7.9 ps (`partition_eco_9`) to 62.2 ps and its hold buffers from 43
  to 484 (`partition_eco_10`); the paths have not been read.
- The held route's check leaves out the router checker's markers within
  0.05 um of its own tile lines (800 of 907 on `partition_eco_9`, all
  between nets that the full route left clean); a true marker there is
  found only by sign-off's routing check.
- The ECO's held route splices routing into the edited DEF, and the
  stages after it read a database built from that DEF; the layout view
  and the GDS come from it, and the checks that sign-off makes on it are
  the only check of that round trip.
- The clock spread of the mended partition, 323.8 to 528.8 ps at SS
  extracted against 338.5 to 400.6 ps after the tree, the latest
  registers in the eviction queue's entries, has not been read path by
  path.
- At the top, on the placement views (`top_preview_4`), relay 7's long hop
  has 182 ps of clock spread against it and a chain of seven placement
  buffers; not acted on.
- The partition's utilization against 52 +- 1%
  (`signoff/pending`: 57.39% of the core on the last signed-off partition,
  runs/partition_area.rst; not yet measured on the mended RTL).
- Mutant survivors: partition 92 (the flush's idle term, run
  `fn_partition3`); top 19, 100 and 106 (run `fn_top3`), which change no top output or no reachable state (doc/verification.rst, section 2). A second draw of
  each level (`--seed 2`) last ran on the RTL of `67b9045`
  (doc/verification.rst, section 2).
- From the last signed-off layouts, still to be measured again: the port
  registers' clock passed with 6.6 ps to spare at SS; the partition views'
  early delays were optimistic by up to 6.2 ps at SS (doc/integration.rst,
  section 1); the shift repair left 18 hold cells on the strip's reset
  path.
- The case `reset_lead` runs on the RTL only, since its lag module forces
  the strip's synchronizer by its RTL name.
- The message model abstracts the hop's landing registers as one step of
  the hop and has no reset timing; it was not run again on the mended
  design.
- The top's flow does not repeat exactly: a scratch run's detailed
  placement mirrored 10 cells differently on the same inputs
  (runs/make_signoff_clean.rst).

## RTL freeze

The RTL was frozen at commit `a1d8bba`. Later RTL changes each have a
reason from a report, a review or a failing test: the receiver's enable from
registers (`f3b29b0`), the relay column (`fe9e579`), the relay taking no
line in reset (`2ad910f`, review finding R21), the credits granted by the
receive buffer (`c04fd83`), the bare registers at both ends of each hop
(`ebe3624`), the column's reset registers (`8dfdaa6`), and the eight mends
above (`532bf87`, `22720c8`, `8e98c2d`, `e0e9d34`, `99c726d`, `2a32a74`,
`656650f`). Revision B changes the partition only by the patch in eco/.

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
| `make signoff` | both levels of both revisions from their sources, the sign-off command at each with `--record` and the own checks, outside CI; the flow's stages record the misses of their closing checks and go on, so that every level reaches the sign-off command, and the target fails on any level short of SIGNOFF PASS and on any recorded miss, which it lists at its end |
| `make flow-misses` | the misses that the flow's stages recorded (build/LEVEL/misses/STAGE.txt); fails on any |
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
