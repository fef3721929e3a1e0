Canceller neighbor sum in carry-save form
=========================================

After timing-driven placement and setup repair the canceller's neighbor sum
was the only group below zero at 8.196 ns, 34 of 4,326 endpoints, with
every other expected limit met:

.. code-block:: text

   limits: canceller neighbor sum               worst  -2.757 ns at u_cancel.sum_first_im[32]_reg/D
   limits: normalizer multiply and reciprocal   worst   0.001 ns
   limits: SRAM read to capture register        worst   0.008 ns

The worst path ran from a tap-pair register through the constant multiplies
by q_m and the adder of half the window into one register, about 12.6 ns of
XOR and carry cells. The stage now adds the weighted pairs as signed-digit
rows in a carry-save tree, and the carry propagates in the next stage. The
complex products z = c6 Y are written as Baugh-Wooley rows, so that no
operand is extended to the full product width. The output is unchanged bit
for bit: the testbench passes all twelve runs and the workload still takes
27,652 cycles per symbol.

.. code-block:: text

   repair: setup before repair at 8.196 ns: WNS -0.118 ns, TNS -0.20 ns (slow)
   repair: setup after repair at 8.196 ns: WNS 0.033 ns, TNS 0.00 ns (slow)
   limits: canceller neighbor sum               worst   0.051 ns at u_cancel.product_ir[23]_reg/D
   limits: normalizer multiply and reciprocal   worst   0.033 ns at u_normalize.half_high[23]_reg/D
   limits: SRAM read to capture register        worst   0.308 ns at u_pilot_store.capture[0]_reg/D

.. table:: Placed timing before and after

   ==================  =============  =============  =============
   period              before (ns)    after (ns)     hold, fast
   ==================  =============  =============  =============
   8.51 ns             -2.443         +0.347         -0.257
   8.196 ns            -2.757         +0.033         -0.257
   ==================  =============  =============  =============

Setup is met at both periods after placement with ideal clocks. The hold
misses, all at SRAM data inputs, are left for the macro clock branch and the
hold repair after the clock tree. Synthesis gave 36,236 logic cells and 7,922
flip-flops, and utilization is 53.1% at the first placement and 55% after
the repair.
