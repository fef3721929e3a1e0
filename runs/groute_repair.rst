Global routing, timing and antennas
===================================

The first global routing of the clock-tree database had no overflow on any
layer, with 31% of the derated capacity in use. Timing on the routing
estimate was about 0.45 ns worse than on the placement estimate at the
same stage, and the antenna repair that followed was undone by a second,
full global routing after it.

.. code-block:: text

   Total          2317023        723425           31.22%             0 /  0 /  0
   groute: setup WNS -0.467 ns TNS -2.96 ns (slow), hold WNS -0.023 ns (slow) -0.053 ns (fast) at 8.196 ns
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 256 net violations.

The repair iterations had reached zero, but the script then legalized the
diodes and routed every net again from scratch, which chose other routes
and left 256 nets over the antenna ratio.

The stage now repairs setup and then hold on the global-routing estimate,
inside an incremental routing, legalizes the new cells and routes only the
changed nets. The antenna repair comes last and keeps its own routes.

==============================  ==================  ==================
Item at 8.196 ns                Before              After
==============================  ==================  ==================
setup WNS (slow)                -0.466 ns           -0.070 ns
setup TNS (slow)                -3.11 ns            -0.07 ns
hold WNS (fast)                 -0.067 ns           +0.039 ns
antenna nets                    256                 0
overflow                        0                   0
==============================  ==================  ==================

The figures are from the clock-tree database of the previous netlist (the
one with split port buses and the first chain order). At 8.51 ns the setup
slack is 0.314 ns higher.
