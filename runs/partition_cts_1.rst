.. ============================================================================
.. partition_cts_1.rst
.. First partition clock tree and repair, one session
.. ============================================================================

==================================
Partition clock tree, first run
==================================

The tree was built from ``3_place.odb`` and repaired in the same session.
The SDC was read before the tree and again after it, and the scan enable
was freed for hold repair. The tree builder, the reconnection of the macro
clock pins and the setup repair ran as planned. Hold repair did not.

The session's own lines:

.. code-block:: text

   cts: after the tree: setup WNS -250.6 ps TNS -6883.6 ps, hold WNS -70.0 ps TNS -48935.1 ps
   cts: scan enable free, before hold repair: setup WNS -832.2 ps TNS -2382509.4 ps, hold WNS -152.7 ps
   [INFO RSZ-0046] Found 5132 endpoints with hold violations.
       final |       0 |       2 |            0 |    +7.0% | -120.918 | -295.853 | g_bank[0].u_bank.clear_set[4]$_SDFFE_PN0N_/SE
   cts: after repair: setup WNS -48.4 ps TNS -75.5 ps, hold WNS -10.8 ps TNS -22.8 ps

Diagnosis
=========

Two faults, each seen in the paths:

* The second ``read_sdc`` did not replace the input delays of the first.
  OpenSTA keeps an input delay per reference pin, so every port kept its
  delay from the ideal clock (launch at 0 ps) beside the new one from the
  mean arrival (launch at about 190 ps at FF). Hold at the input registers
  was judged from the old one.
* With ``scan_en`` free, its 1.3 ns buffer chain from placement was timed
  in functional mode (setup -832 ps), and hold repair worked on the SE pins
  of the flops, which shift holds constant. It spent 7% of the area there.

Fix
===

The tree is built and saved as ``4_1_cts.odb`` in one session, and the
repair reads the SDC once, after the parasitics, in a session of its own
(``partition_cts_repair.tcl``). Hold is repaired twice: in functional mode,
then with the scan enable held at the scan flops' SE pins alone, so that
the shift paths into SI are timed and the enable itself is not.

The following table gives the figures of this run and of the next one
(``partition_cts_2``), which had the fix.

=========================  ============  ============
Figure                     This run      Next run
=========================  ============  ============
Setup WNS after repair     -48.4 ps      +6.4 ps
Hold WNS after repair, FF  -10.8 ps      +3.9 ps
Hold endpoints on SE pins  repaired      none
=========================  ============  ============
