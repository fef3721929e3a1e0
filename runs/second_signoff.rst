Second routed run with corrected wire estimates
===============================================

The second run carried the fixes of the first sign-off run: wire estimates
of 0.173 fF/um from the extraction, the typical corner in every session,
repair with the mode straps free, and slew and capacitance repair with 20%
margin after the clock trees and on the global-routing estimate. The first
try stopped in the global-routing stage:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (370, 89) usage=65535 limit=2800

The repair ran inside an incremental global routing, and the router's edge
usage overflowed during setup repair. The stage now repairs on the routing
estimate outside an incremental routing and routes every net again after
it. The run was resumed there, with the earlier stages kept.

.. code-block:: text

   repair: all modes after legalization: setup WNS -0.829 ns TNS -67.90 ns (slow), hold WNS 0.150 ns (slow) 0.047 ns (fast)
   groute: after global routing at 8.196 ns: setup WNS -2.023 ns TNS -227.86 ns (slow), hold WNS 0.025 ns (slow) -0.136 ns (fast)
   groute: after repair at 8.196 ns: setup WNS -1.082 ns TNS -35.50 ns (slow), hold WNS 0.165 ns (slow) -0.074 ns (fast)
   fail setup/func/slow_1p08V_125C: -0.79241 ns (at least 0), u_mbist.compare_delay_reg/Q to u_mbist.misr_input[7]_reg/D; 1 of 19719 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.019003 ns (at least 0), u_delay.word[162]_reg/Q to u_delay.word[66]_reg/SCD; 6 of 19713 endpoints miss

The flow's figures are at 8.196 ns and sign-off's at 8.51 ns, so the
routing estimate was about 0.5 ns pessimistic against the extraction. The
sign-off command finished with SIGNOFF FAIL (26 passed; slack, clocks and
electrical failed). Of the own checks, the scan shift and four-state simulations and
their fault runs passed and the clock report ran, while the layout check
failed on a first-placement utilization of 54.06%.

=======================================  ==================  ==================
Item (sign-off, 8.51 ns)                 first run           second run
=======================================  ==================  ==================
setup WNS, slow                          -6.380 ns           -0.792 ns
setup endpoints missed                   562                 1
hold WNS, fast                           +0.028 ns           -0.019 ns
slew / capacitance pins over, slow       1,978 / 635         15 / 5
clock-pin slew at typical                278.8 ps, 34 pins   331.3 ps, 51 pins
routing, antennas, IR drop, gatesim      pass                pass
DRC, LVS                                 pass                pass
=======================================  ==================  ==================

The remaining misses are few enough for a repair on the routed database:
one self-test signature path, six scan shift paths that need a delay cell,
and 20 pins over their limits. The clock-pin slew grew, and its cause (leaf
buffers far from their sinks in the crowded channels and around the delay
line) is not fixed.
