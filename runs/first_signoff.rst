First routed run and sign-off
=============================

The first run to GDS (commit f1f25d2, 8 threads) took 59 minutes from
synthesis to the streamed GDS, 36 of them in detailed routing, and the
sign-off run that followed another 70 minutes, most of it in DRC. Global
routing had no overflow, detailed routing ended with no violation after
four iterations, and antenna repair left no violation after one more round
of 20 diodes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18451.
   [INFO DRT-0199]   Number of violations = 2558.
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF FAIL icic (not signed off): 26 passed; failed: slack, clocks, electrical

Function, equivalence, crossings, placement, the grid, routing, antennas,
power, IR drop, DRC and LVS passed. Three timing groups failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -6.3802 ns (at least 0), u_mbist.pilot_stage[1].capture[29]_reg/Q to u_mbist.misr_input[29]_reg/D; 562 of 19719 endpoints miss
   fail slew/func/slow_1p08V_125C: 1978 pins over; worst _35553_/B 4.962 ns (at most 2.507)
   fail capacitance/func/typ_1p20V_25C: 532 pins over; worst input11497/X 611.6 fF (at most 300), u_pilot_store.u_pilot_ram_b1_k0.u_macro/A_DOUT[22] 309 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 278.82 ps (at most 150), u_mbist.pilot_stage[6].capture[1]_reg/CLK; 34 of 7940 pins over

The flow timed the same self-test path at +1.08 ns on the global-routing
estimate. The wire estimates were taken from the technology LEF, which
gives about 0.09 fF/um on Metal2 to Metal5, while the extraction of the
routed database gave 914.97 pF over 5.29 m of wire, 0.173 fF/um. Every
estimate in the flow was therefore optimistic by about half of the wire
capacitance. The self-test controller's capture registers and their fold
into the signature register span the whole die, so their paths and nets
missed by the most.

The typical corner was not loaded in the flow, so the macros' input slew
limit of 0.476 ns and output load limit of 64 fF at that corner were never
seen by the repair.

Fixes for the next run:

- The flow estimates every wire with 0.173 fF/um and 1.9 ohm/um (vias
  included), taken from this extraction and scaled by 1.12 and 0.88 at the
  slow and fast corners as sign-off scales the extraction. With these
  values the flow times the failing path at -5.12 ns on the same database.
- The typical corner is loaded in every flow session.
- Slew and capacitance are repaired with a margin of 20% after the clock
  trees and again on the global-routing estimate.
- Every repair runs with the mode straps free.

The clock slew misses at the typical corner come from leaf buffers that
legalization moved out of the full south channel, up to 230 um from their
sinks. No fix was made for them in this round.

==============================  ==================  ============
Item                            first run           limit
==============================  ==================  ============
setup WNS, func, slow           -6.380 ns           0
setup TNS, func, slow           -551.8 ns           0
hold WNS, fast                  +0.028 ns           0
clock skew                      0.432 ns
port skew                       0.124 ns
clock slew at typical           278.8 ps            150 ps
IR drop                         0.24%               3%
power (workload)                86.1 mW
DRC, LVS, router violations     0, pass, 0          0
wire length                     5.29 m
==============================  ==================  ============
