.. ============================================================================
.. loop_closure.rst
.. Timing closure of the replacement loop
.. ============================================================================

=====================================
Grosgrain-SFB replacement loop timing
=====================================

1 Structure
===========

Each bank decides one update per cycle. The decision register holds the
decided set's four entries (tag, valid and use count of each way) and the
chosen way. The next decision reads the set either from the two tag macros
(``u_tag_low`` for ways 0 and 1, ``u_tag_high`` for ways 2 and 3) or, when
one of the two updates ahead wrote the same set, from the decision register
or the register behind it. The same-set bypass is an AND-OR of three
registered one-hot selects, so the macro data meets a single gate level.
The four tag compares, the least-count choice and the next entries follow,
and the hit selects between the hit and miss outcomes last, because it is
the latest signal (design specification, section 4.3).

The loop therefore has two kinds of start, the decision registers through
the bypass and the tag macros' read data, and one end, the decision
register. No restructuring of the loop was made for closure, so no
equivalence proof of a restructured loop was needed.

2 Macros and clock
==================

Each bank's two tag macros stand beside its line macro in the bank's stack
(design specification, section 9.1), and each macro's two clock pins hang on a BUFx12f of their own, fed from the net that feeds
the nearest leaf buffer of the register tree, so a macro sits one buffer
below that net as the flops of the leaf do (``flow/scripts/partition_cts.tcl``).
In revision A's final database the macro of bank 1's worst path is clocked
at 381.9 ps at SS and its decision register at 307.9 ps. The macro's later
clock adds 74 ps to the loop's start, and its read takes 239.8 ps of the
period.

3 Worst paths
=============

The worst paths come from ``flow/scripts/loop_report.tcl`` (``make
loop-report``), which times the final database with its extracted
parasitics in functional mode, one path for each bank, start kind, corner
and check. The following table gives revision A's figures, on the rebuilt
partition's supply-patched final database ``8_supply`` (run
``partition_route_4`` with its third timing ECO, run ``partition_eco_3``,
and its clock ECO, run ``partition_clock_eco_1``) with the parasitics of
the clock ECO stage. The timing ECO touched no loop path. The clock ECO
gave LVT cells to leaves that clock some of the loop's registers (bank 2's
set registers among them, on a leaf with completion-tag registers), which
moved bank 0's register start from +133.6 to +117.4 ps, bank 2's from
+177.8 to +188.1 ps and bank 3's from +137.8 to +128.7 ps at SS, and the
macro starts by at most 9.9 ps.

======  ==================  ===============  =============
Bank    Start               SS setup (ps)    FF hold (ps)
======  ==================  ===============  =============
0       decision registers  +117.4           +44.0
0       tag macros          +64.5            +202.9
1       decision registers  +153.4           +29.6
1       tag macros          +48.2            +197.4
2       decision registers  +188.1           +40.2
2       tag macros          +80.3            +199.7
3       decision registers  +128.7           +41.6
3       tag macros          +37.8            +202.4
======  ==================  ===============  =============

The worst setup path of revision A ends at bank 3's
``decision_entries[34]`` from its tag macros (+37.8 ps). On the earlier
database (+39.5 ps, bank 1) the worst path ran from the high tag macro
(``rdata_out[21]``) through the bypass, the compare, the least-count
choice and the hit select to ``decision_entries[84]``: 239.8 ps of macro
read and 340.4 ps of logic and wire; the rebuilt database's path was not
broken down so.

4 Revision B
============

Revision B's ECO (``flow/scripts/partition_revb_eco.tcl``) leaves the loop's
structure and its registers as they are and changes only the last gates
before the twelve count bits of each bank's decision register. From each
way's own hit and the bypassed counts it forms the halve condition, and each
count bit takes revision A's next value, or the halved count, or 4 for the
hit way, in one gate before its D pin, so the late hit meets a single level.
The 100 added cells stand beside the decide logic, 56 spares there were
used, and no cell moved. Cells on the count paths whose setup the
extraction shows short are swapped to LVT after extraction: fourteen
before the clock ECO, five on the clock ECO's database. The
following table gives revision B's loop paths on its final database
``8_revb``, the ECO applied to the rebuilt revision A after its third
timing ECO and its clock ECO (run ``partition_revb_eco_4``), with its own
extracted parasitics (``make loop-report-revb``).

======  ==================  ===============  =============
Bank    Start               SS setup (ps)    FF hold (ps)
======  ==================  ===============  =============
0       decision registers  +116.3           +44.0
0       tag macros          +39.2            +203.1
1       decision registers  +142.6           +29.4
1       tag macros          +26.3            +197.4
2       decision registers  +138.9           +40.1
2       tag macros          +45.9            +199.8
3       decision registers  +90.9            +41.9
3       tag macros          +5.6             +202.4
======  ==================  ===============  =============

Every loop path meets setup at SS and hold at FF in both revisions.
Revision B's worst, +5.6 ps from bank 3's tag macros to
``decision_entries[36]`` (a count bit), takes 32.2 ps of the loop's margin
in that bank (+37.8 ps in revision A); before the clock ECO it read
+5.5 ps, and on the ECO's first application +6.7 ps, then the partition's
worst setup path in sign-off (run ``sfb_partition_revb``). Sign-off of revision B
(run ``sfb_partition_revb``) proves the ECO netlist equal to the
resynthesized patched RTL, register by register.
