.. ============================================================================
.. partition_cts_2.rst
.. Partition clock tree with the macros on leaf nets
.. ============================================================================

======================================
Partition clock tree, macros on leaves
======================================

The tree was built with ``set_wire_rc -clock -layer M5`` and the kit's
clock-pin slew of 60 ps as its bound, with the 24 clock pins of the 12
register files held out of it. Each macro's two clock pins were then joined
to the leaf net whose buffer stood nearest. Repair read the SDC once, in a
session of its own. Setup and hold closed with placement parasitics, but
the port registers did not.

.. code-block:: text

   [INFO RSZ-0032] Inserted 6957 hold buffers.
   cts: after repair: setup WNS 6.4 ps TNS 0.0 ps, hold WNS 3.9 ps TNS 0.0 ps
   4_cts SS: clock mean 344.2 ps, all registers 315.9 to 406.3 ps, port registers -28.0 to +61.6 ps from the mean
   4_cts FF: clock mean 186.5 ps, all registers 166.7 to 219.2 ps, port registers -15.5 to +29.3 ps from the mean

Diagnosis
=========

The latest port register, ``g_bank[0].u_bank.clear_set[3]``, hung on
``clknet_leaf_2_core_clk_regs``, which also fed the two clock pins of bank
0's lower tag macro. A register-file clock pin is 25 fF, so the two of them
load a BUFx8 leaf like a hundred flops:

.. code-block:: text

   22   60.1  131.1   82.7 1311.9 ^ clkbuf_leaf_2_core_clk_regs/Y (BUFx8_ASAP7_75t_R)

The leaf's slew was 131 ps at SS against the 60 ps limit, and its flops
came 62 ps after the mean, over the 5% (47 ps) that sign-off allows for
registers on port paths.

Fix
===

Each macro gets a BUFx12f of its own beside its clock pins
(``clkbuf_macro_N``), fed from the net that feeds the nearest leaf buffer.
The macro then sits one buffer below that net, as the leaf's flops do, and
no leaf carries a macro.

The following table gives the figures before and after (``partition_cts_3``).

===================================  ================  ===============
Figure                               Macros on leaves  Own buffers
===================================  ================  ===============
Setup WNS, SS                        +6.4 ps           +10.4 ps
Hold WNS, FF                         +3.9 ps           +6.9 ps
Port registers from the mean, SS     -28.0 / +61.6     -27.9 / +41.5
Port registers from the mean, FF     -15.5 / +29.3     -15.6 / +26.6
Hold buffers                         6,957             6,174
===================================  ================  ===============
