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
and check. The following table gives revision A's figures, on the
supply-patched final database ``8_supply`` with the parasitics of its ECO
stage.

======  ==================  ===============  =============
Bank    Start               SS setup (ps)    FF hold (ps)
======  ==================  ===============  =============
0       decision registers  +193.0           +40.9
0       tag macros          +40.2            +202.9
1       decision registers  +144.9           +22.8
1       tag macros          +39.5            +179.2
2       decision registers  +182.1           +49.2
2       tag macros          +64.0            +206.2
3       decision registers  +142.8           +45.6
3       tag macros          +41.3            +196.4
======  ==================  ===============  =============

The worst setup path of revision A runs from bank 1's high tag macro
(``rdata_out[21]``) through the bypass, the compare, the least-count choice
and the hit select to ``decision_entries[84]``: 239.8 ps of macro read and
340.4 ps of logic and wire.
