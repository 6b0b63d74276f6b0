.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Each row is one run of the flow, with the figures of the last stage that it
reached. WNS and TNS are setup at SS, hold is the worst hold slack at FF,
both in functional mode, in ps. Overflow is the global router's, DRC the
detailed router's count, and area the standard-cell area in um2. Runs of the
top on the partition's placement abstract are estimates, since that view has
no routed partition behind it.

=========================  ============  ========  ===========  ========  ========  =====  =======
Run                        Stage         WNS       TNS          Hold      Overflow  DRC    Area
=========================  ============  ========  ===========  ========  ========  =====  =======
=========================  ============  ========  ===========  ========  ========  =====  =======
