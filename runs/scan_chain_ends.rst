Scan chain ends and the port buses
==================================

Two faults were found by checks on the gate-level netlist before the first
routed run.

The four-state simulation after reset (``make reset-x-sim``) failed on six
scan outputs in functional mode:

.. code-block:: text

   reset_x: unknown after reset: scan_out[0] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]

Chains 0 and 3 to 6 ended on capture registers of the self-test controller,
which have no reset, and chain 7 on a configuration word register of the
register file. The stitching now moves the northernmost unit that ends on a
flop with a reset (one whose reset pin is not tied off) to the end of each
chain, so every ``scan_out`` is known once the resets have acted.

The gate simulation of sign-off could not build either netlist:

.. code-block:: text

   error synth/build: the synth netlist lacks the RTL's ports carrier_in0_data, carrier_in1_data, ...

Synthesis split every port bus into escaped single-bit ports
(``splitnets -ports``), and OpenROAD wrote them back the same way. The step
is gone, so both netlists keep the RTL's buses.

==================================  ==================  ==================
Check                               Before              After
==================================  ==================  ==================
scan outputs known after reset      2 of 8              checked on the routed netlist
gate simulation builds              no                  checked on the routed netlist
==================================  ==================  ==================
