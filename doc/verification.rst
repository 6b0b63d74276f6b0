.. ============================================================================
.. verification.rst
.. Benches, coverage and mutant results
.. ============================================================================

==========================
Grosgrain-SFB verification
==========================

1 Benches
=========

Each level has a self-checking bench written from the specification against
the transaction model in ``model/sfb_model_pkg.sv``. The following table
gives the runs, which ``signoff`` builds with Verilator and runs once each.

==================================  ===============================================================
Bench and run                       Content
==================================  ===============================================================
``sfb_partition_tb`` workload       a quad every cycle, updates in distinct banks, isolated misses
                                    at the top's drain rate; ``quads_per_cycle``, ``latency_cycles``
conflicts, hazards, edges           bank conflicts; review cases R3, R4, R16, R17; grid and map edges
flush, reset, l2stall               flush in traffic and twice; core reset at 40 ns in traffic;
                                    ``evict_ready`` held low (``stall_latency_cycles``)
random (seeds 1 to 3)               mixed traffic against the exact eviction stream per bank
``sfb_top_tb`` workload             eight partitions at one quad per cycle; round-robin gap check
apb, hazard, edges                  register map and errors, reprogramming order, review case R2,
                                    map edges with ``DROP_COUNT``, four-line lane column
stall, random                       ``l2_ready`` held low; mixed traffic
core_reset, apb_reset, both_reset   each reset alone and together at 40 ns, swept over the
                                    handshakes, with a first-cycle access after each
==================================  ===============================================================

Until the power-up reset has settled, every register of the netlist holds
its power-up value, so the top bench reads no output then, and its L2 takes
no write. Gate simulation from random power-up values showed the
need: before that rule the top bench counted a completion token and two L2
writes from the first cycles as errors.

2 Mutants
=========

``signoff`` draws 30 mutants over all modules and 20 in control logic. The
following table gives the survivors that no test catches, and why none can.

=========  ======================================  ====================================================
Level      Survivor                                Reason no port shows it
=========  ======================================  ====================================================
Partition  92, ``sfb_flush.sv``: first cycle of a  ``flush_req`` is still high in that cycle, so
           flush request kept as idle              ``req_ready`` is low either way. Inside Steer a
                                                   later chunk of a conflicting quad can leave one
                                                   cycle later, whose latency the specification
                                                   does not fix
Top        19, ``sfb_descriptor_copy.sv``: map 2   the copy can differ from the APB registers only in
           loaded on every copy                    base or size of a disabled map, whose lines are
                                                   dropped and counted alike
Top        97, ``sfb_apb_registers.sv``: copy map  the core reads it only while the launching
           follows the APB address                 ``MAP_CTRL`` access holds ``paddr`` stable
Top        103, ``sfb_apb_registers.sv``: launch   a launch already needs the full copy to be
           ignores a busy channel                  acknowledged, and each write waits for its own
                                                   acknowledge, so the channel is idle at a launch
=========  ======================================  ====================================================
