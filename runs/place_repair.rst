Timing-driven placement and setup repair
========================================

Until this run the flow placed the cells without timing and repaired only
slew, capacitance and fanout, so the placed slack mixed the design's own
paths with long unsized nets. Global placement is now timing-driven, and
``repair_timing -setup`` follows detailed placement at 8.196 ns, the period
of the ECO. Setup is judged at the slow corner with the OCV derates and the
uncertainty of the constraints, scan flops and clock gates in, with ideal
clocks. Hold is left for after the clock tree.

The repair first ran in the placement session, right after timing-driven
global placement. There it counted 8,320 violating endpoints, where a fresh
session on the same database counts 282, and in ten minutes it had not
finished its first iteration:

.. code-block:: text

   [INFO RSZ-0099] Repairing 8320 out of 8320 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.079 |     -258.9 |     -131.3 |   8320 |

The repair therefore runs in a session of its own (``flow/repair.tcl``),
on the legalized database that placement writes as ``4_2_resized.odb``. It
is held to 200 passes and skips the last-gasp moves, and took about 2 min
30 s on 8 threads.

.. code-block:: text

   repair: setup before repair at 8.196 ns: WNS -3.040 ns, TNS -102.99 ns (slow)
   [INFO RSZ-0040] Inserted 228 buffers.
   [INFO RSZ-0051] Resized 66 instances: 66 up, 0 up match, 0 down, 0 VT
   repair: setup after repair at 8.196 ns: WNS -2.757 ns, TNS -51.60 ns (slow)

Results
-------

The RTL changed during this work. The first row is the old flow on the RTL
of that hour (38,866 cells from synthesis), the others are the new flow on
the current RTL (37,892 cells from synthesis, 7,894 flops).

==========================  =========  ==========  ==========  ==========  ===========
Flow                        Period     WNS (ns)    TNS (ns)    Hold (ns)   Cells
==========================  =========  ==========  ==========  ==========  ===========
no timing, no repair        8.196 ns   -5.001      -1085.87    -0.195      not counted
timing-driven, before       8.196 ns   -3.040      -102.99     not run     51,584
timing-driven, repaired     8.196 ns   -2.757      -51.60      -0.248      51,799
timing-driven, repaired     8.51 ns    -2.443      -42.03      -0.248      51,799
==========================  =========  ==========  ==========  ==========  ===========

Cells are standard cells after placement, tie cells included. Utilization
was 53.8% at the first placement and 55% after repair.

Expected limits
---------------

``flow/timing.tcl`` writes the paths that the plan expects to bind to
``build/flow/reports/limits_PERIOD.txt``, each group found by its unit's
instance names. At 8.196 ns:

.. code-block:: text

   limits: SRAM read to capture register        worst   0.008 ns at u_pilot_store.capture[196]_reg/D, 0 of 1724 endpoints below zero
   limits: pilot bank multiplexers              worst   3.932 ns at pilot_lower_real[2]_reg/D, 0 of 2104 endpoints below zero
   limits: coefficient bank multiplexers        worst   2.884 ns at u_smooth.difference_real[10]_reg/D, 0 of 1107 endpoints below zero
   limits: normalizer multiply and reciprocal   worst   0.001 ns at u_normalize.scale_left[16]_reg/D, 0 of 1744 endpoints below zero
   limits: canceller neighbor sum               worst  -2.757 ns at u_cancel.sum_first_im[32]_reg/D, 34 of 4326 endpoints below zero

The canceller's neighbor sum sets the worst slack and is the only group
below zero (34 endpoints), from ``u_cancel.tap_pair_im[21]_reg`` to
``u_cancel.sum_first_im[32]_reg`` in one cycle. It needs another pipeline
stage in the RTL; repair cannot recover 2.8 ns. The normalizer and the SRAM
read paths meet with almost nothing to spare. The SRAM read arrives at
7.582 ns on an ideal clock, so the early clock branch of the macros is what
gives it margin. At 8.51 ns the same groups read 0.322, 4.246, 3.198, 0.315
and -2.443 ns.

Not checked
-----------

Hold is from placement estimates with ideal clocks (-0.248 ns at a macro
data input), and it is repaired after the clock tree. The figures rest on
the technology LEF's wire estimates, not on extraction.
