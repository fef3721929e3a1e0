First placement of the RTL
==========================

The first RTL in the repository went through synthesis, floorplan, power
grid, scan stitching and placement with the flow unchanged, except for one
hand edit of the netlist described below.

.. code-block:: text

   synth: 38465 standard cells, 38453 logic cells without buffers and ties, 7969 flops, 14 macros
   floorplan: cells 828762 um2, macros 1942929 um2
   floorplan: core 2892.48 x 1806.84 um (1.60:1), utilization 53.0%
   floorplan: side margins 69.12 um, gaps 200 um, channels 73.26 um, center band 893.52 um
   stitch: 7812 core_clk and 157 hclk scan flops
   stitch: chain 0 has 1116 flops
   stitch: chain 7 has 157 flops
   Error: floorplan.tcl, 98 expected one macro named u_delay_ram_0, found 0

The delay line macros come out of synthesis as
``u_delay.port[0].u_delay_ram.u_macro`` and ``u_delay.port[1].u_delay_ram.u_macro``,
from a generate loop, and the floorplan stops because it finds macros by
their planned names ``u_delay_ram_0`` and ``u_delay_ram_1``. For this run
the two names were edited in the netlist. The RTL must give the two
instances their planned names (the testbench's self-test case names
``u_delay_ram_1`` too), after which a plain ``make`` runs.

Timing after placement
----------------------

=========  ================  ===============  ==================
Period     Setup WNS (slow)  Setup TNS        Hold WNS (fast)
=========  ================  ===============  ==================
8.51 ns    -6.348 ns         -1062.73 ns      -0.235 ns
8.196 ns   -6.662 ns         -1342.98 ns      -0.235 ns
=========  ================  ===============  ==================

.. code-block:: text

   Startpoint: u_normalize.divisor[1]_reg
   Endpoint: u_normalize.remainder[14]_reg
                                    14.247   data arrival time
                                    -6.348   slack (VIOLATED)

   Endpoint: u_delay.u_delay_ram_0.u_macro
                                    -0.235   slack (VIOLATED)

The worst setup path runs through three steps of the normalizer's divider
in one cycle, with a 14.2 ns arrival against 8.26 ns. No timing repair has
run, and the placement estimate uses the technology LEF's wire figures, so
these numbers fix the order of the work rather than the final slack. The
hold miss is again a macro data input, which the early macro clock branch
and hold repair cover.

``repair_design`` put 4,935 buffers in 1,681 nets and raised utilization to
55%. ``make ci-flow`` took 4 min 0 s. The floorplan check passed, the
rotated-macro check failed as it must, and sign-off's early run gave SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passed.

The flow now also finds a numbered macro under its generate block index
(``u_delay.port[1].u_delay_ram`` for ``u_delay_ram_1``), so later runs
needed no hand edit.
