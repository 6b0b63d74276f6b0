.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their fixes
.. ============================================================================

=============================
Grosgrain-SFB design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. The following table gives each finding that could be shown with a
failing case, the fix taken into the specification, and the bench run or flow
run that covers it. Bench runs are named as in the partition bench
(``sfb_partition_tb``) and the top bench (``sfb_top_tb``).

====  ==========================================  ========  ==============================================  ===============================================
No.   Failing case                                Severity  Fix or reason for none                          Test or run
====  ==========================================  ========  ==============================================  ===============================================
R1    Quads of four updates in four banks with    serious   Eviction queue sized from the reservation       ``test=workload`` at both levels, printing
      one isolated miss stall Steer on an                   window and one arbiter round; credits reserved  ``quads_per_cycle`` and ``latency_cycles``
      8-entry queue: latency 11, throughput 0.5             at acceptance (R15)
R2    A line arriving while its combining-buffer  serious   The entry stops matching when chosen for        Murphi message model; ``sfb_top_tb``
      entry is chosen for write-out or waits on             write-out and its data travels with the         ``test=hazard`` (same line from two partitions 
      ``l2_ready`` loses its bits                           address stages; a later line takes a new entry  at write-out and under ``l2_ready`` low)
R3    Two lanes in different regions at           serious   Line split expands every update to a 64-bit     ``sfb_partition_tb`` ``test=hazards``
      different levels mark a mip in a region               line mask before Merge ORs them                 (border straddle at a mip transition)
      that no lane used
R4    The line write in the same edge as the      serious   Line read at D + 1, line write at D + 2         Murphi pipeline model; ``test=hazards``;
      update's own victim read                                                                              macro models return X on read and write of one
                                                                                                            address in one edge
R5    Random tag contents after power-up are      serious   Tag clear walk after every core reset;          ``test=reset``, ``core_reset``; four-state
      evicted to random L2 addresses                        ``req_ready`` low until the walk and the        reset simulation; gate simulation from random
                                                            descriptor copy are done                        starts
R6    Descriptor writes during core reset,        serious   Reset-state synchronizers each way; both ends   ``sfb_top_tb`` ``test=core_reset``,
      APB reset leaving the toggle pair out of              of every handshake reset on either reset;       ``apb_reset``, ``both_reset`` (minimum
      step, core reset during a flush showing               writes complete at once in core reset; flush    length, swept over the handshakes,
                                                                                                            first-cycle access)
      done                                                  cancelled and shown aborted
R7    Grid wrap at u = 0.2, line past the map at  serious   Clamp to the grid without wrap; upper level     ``test=edges`` at both levels, with
      u = 1023.9, LOD 15.5 asking for level 16              only below 15; L2 stage drops and counts lines  ``DROP_COUNT`` read over APB
                                                            outside the map
R8    A base rewritten during traffic, or copied  serious   Copy taken when ``MAP_CTRL`` is written, with   ``sfb_top_tb`` ``test=apb``
      half old and half new                                 ``apb_pready`` low until the copy; writes to
                                                            an enabled map refused
R9    Top budgets count from the top's own        serious   Partition budgets 440 ps (``req_*``) and        Flat timing of the routed hierarchy at SS and FF
      registers but end at partition registers              480 ps (``cpl_*``)
R10   Macro Liberty energy omitted from the       serious   Power and grid derived from about 105 mW a      Sign-off power and IR at both levels
      power budget                                          partition
R11   A smaller trial outline is too low for      serious   Minimum core height 69.4 um; below it the       CI floorplan check
      two stacked banks                                     banks go in one row
R12   Partition 7's eviction bus misses a         serious   600 ps partition budget on ``evict_*``,         Top placement timing; flat timing
      350 ps column budget                                  leaving 500 ps for the column
R13   A long ``l2_ready`` stall holds accepted    moderate  None. An L2 stall is outside the latency        ``test=l2stall``, printing
      quads in Steer beyond 10 cycles                       requirement; the specification states it        ``stall_latency_cycles``
R14   Disabling a map before its flush drops      serious   Reprogramming order stated: flush while         ``sfb_top_tb`` ``test=apb`` (reprogramming
      all its cached lines                                  enabled, then disable                           order)
R15   Evictions faster than the top's drain       serious   Four credits reserved per accepted quad;        ``test=workload`` with evicting misses; bench
      delay accepted quads to about 40 cycles               ``req_ready`` falls instead (spec 4.5)          checks latency of every conflict-free quad
R16   The two-line clamp loses regions of an      serious   No clamp; Line split takes further cycles,      ``sfb_partition_tb`` ``test=hazards``
      ordinary bilinear sample (four lines at               two lines per lane per cycle                    (four-line bilinear case)
      u = v = 2.0 regions, 4-texel regions)
R17   One region mask for both levels marks a     serious   Separate region range per level; line mask      ``sfb_partition_tb`` ``test=hazards``
      mip in a region only the other level                  built from each level's own regions             (LOD 1.5 case)
      touched
R18   After an APB reset alone, old lines are     serious   The core flushes with every map disabled and    ``sfb_top_tb`` ``test=apb_reset`` (APB
      written into newly programmed maps                    acknowledges no descriptor until it is over     reset in traffic, then reprogram)
R19   The partition cannot tell when the first    serious   ``cfg_valid`` input; ``req_ready`` low until    ``test=reset``, ``core_reset``
      descriptor copy is done                               it is high
R20   A flush-control mutant that ignores every   low       Kept as a second guard of the flush wait, which Murphi counterexample C5 (``FLUSH_WAIT_SKIPPED``)
      relay's ``idle`` passes every flush, since            no RTL test can fail; only the message model
      the drain snapshot comes one edge later               covers it
      than section 5.5 needs
R21   The relay took lines while in reset, since  low       ``credits`` is 0 in reset; the receive buffer   ``sfb_top_tb`` ``test=full_column`` (core reset
      its credits reset to 4 (a partition that              grants the four after it (section 5.1)          with lines in the column)
      left reset first could hand it a line)
R22   The message model reported flush            minor     Completion at the end of drain; a flush         ``make model`` (``messages`` and C2, C5)
      completion only after every ``flush_done``            written during release waits for idle
      fell, where the RTL reports it as drain
      ends, so it never checked a flush written
      during release
====  ==========================================  ========  ==============================================  ===============================================

R20 to R22 come from a review of the eviction relays (section 5.1 of the
design specification) that worked the credit count against the round trip,
a flush with lines in every stage, a core reset with lines in flight and
``l2_ready`` held low past the round trip, by cycle traces and by a directed
simulation of the real relay, receive buffer, arbiter, combining buffer, L2
port and flush control against the partition's own eviction queue (five
seeds, 300 random flushes each, resets skewed by one edge either way). It
found no fault in the credit count, the flush wait or the reset order. The
credits are exactly enough: an extra register on the long hop would drop a
bus to 0.8 lines per cycle.

2 Status
========

The following table gives the state of each covering test on the current
RTL and layout.

=====================================  ===========================================================
Findings                               State
=====================================  ===========================================================
R1 to R8, R13 to R19                   bench runs pass at both levels (``signoff --only bench``)
R2, R4                                 Murphi models pass, and their seeded counterexamples fail
R10                                    partition power 99.8 mW at TT on the workload (88.1 mW in
                                       macros); the partition's static drop passes (0.66%)
R11                                    ``make check-floorplan`` passes on the placed partition
R9                                     not run on the relay column: its top has not reached a
                                       finished routed database
R12                                    open: the relay column closed the buses' own paths; the
                                       long hop into receive buffer 7's landing registers misses
                                       -110.0 ps at global routing (runs/sfb_top_column_reset.rst)
R20 to R22                             top bench runs pass (``signoff --only bench``), and the
                                       Murphi message model passed before the landing registers
=====================================  ===========================================================
