Integration notes
=================

``icic`` is delivered as a hardened, flat block with its own power grid,
clock trees and scan chains, in two revisions. The base revision runs the
core at 117.5 MHz (8.51 ns). The ECO revision is the same routed database
raised to 122 MHz (8.196 ns) by a timing ECO, which changes only cells
between registers, so everything on this page holds for both unless a
section says otherwise. The figures come from the runs named in the README
and in each table.

Outline and pins
----------------

The die is 2,897.28 x 1,818.18 um (5.268 mm2), with the core inset by
10.08 um on the west and east edges and 11.34 um on the north and south
edges. The outline, the pins, the macros, the power grid and the clock
tree are the same in both revisions.

.. table:: Pin edges

   ====================================  =======  ========
   pins                                  edge     layer
   ====================================  =======  ========
   carrier inputs, AHB-Lite, clocks,     west     Metal3
   resets and test ports
   carrier outputs                       east     Metal3
   ``tdi_in_data``, ``tdi_in_valid``     north    Metal2
   ``tdi_out_data``, ``tdi_out_valid``   south    Metal2
   ====================================  =======  ========

The west and east pins lie within the center band, and the crossing-bus pins
lie over the west gap between the macros. Signals are routed on Metal1 to
Metal5 inside the block, so the chip can route over it on TopMetal2 only.

Power
-----

The grid has Metal1 rails along every cell row, TopMetal1 straps north to
south (4 um wide at a pitch of 60 um), and Metal5 straps east to west over
each macro that join the macro supply pins to the TopMetal1 straps. The
logic area has no Metal5 straps, because the rails reach TopMetal1 through
via stacks at every strap crossing. The TopMetal1 straps are the supply
pins ``VDD`` and ``VSS``. Connect them from TopMetal2 with vias along their
length. The macros' ``VDDARRAY!`` and ``VDD!`` are joined to ``VDD`` inside
the block.

.. table:: Static IR drop inside the block, fed at every strap (sign-off,
   the run of commit 271ca5c)

   ========  ======  =========  =========  ===========================
   revision  rail    drop       limit      worst instance
   ========  ======  =========  =========  ===========================
   base      VDD     0.132 %    3 %        hold26198
                                           (1043.7, 1799.6)
   base      VSS     0.118 %    3 %        wire5320
                                           (956.6, 1802.8)
   ECO       VDD     0.137 %    3 %        hold26198
                                           (1043.7, 1799.6)
   ECO       VSS     0.122 %    3 %        wire5320
                                           (956.6, 1802.8)
   ========  ======  =========  =========  ===========================

The chip's own grid adds to these figures, so the chip's share of the drop
must leave room for the block's. The base revision draws 85.1 mW in the
specification's workload at the typical corner and 8.51 ns, 33.5 mW of it
in the clock network. The ECO revision draws 88.3 mW at 8.196 ns, 34.8 mW
of it in the clock network (sign-off, the run of commit 271ca5c).

Clocks
------

Each clock has one pin on the west edge and one tree inside the block. The
chip must drive ``core_clk`` and ``hclk`` with the edge rates of
sg13g2_buf_4, as the constraints assume for every input. The tree is frozen
through the ECO, so the figures below hold for both revisions.

.. table:: Clock insertion and skew on the extracted routed base (make
   clock-report, the run of commit 271ca5c)

   ==================================  =========  =========  =========
   figure                              slow       typical    fast
   ==================================  =========  =========  =========
   core_clk mean insertion             2.973 ns   1.935 ns   1.354 ns
   core_clk register skew              0.324 ns   0.229 ns   0.191 ns
   gated minus free branches, mean     0.012 ns   0.012 ns   -0.004 ns
   core_clk port registers, skew       0.069 ns   0.053 ns   0.053 ns
   core_clk macro clock pins, mean     2.482 ns   1.577 ns   1.080 ns
   macro branch lead                   0.491 ns   0.359 ns   0.274 ns
   hclk mean insertion                 0.806 ns   0.505 ns   0.330 ns
   hclk register skew                  0.024 ns   0.016 ns   0.011 ns
   ==================================  =========  =========  =========

Every figure lies inside the specification's clock budget. The
worst clock-pin slew is 122.2 ps at the typical corner (limit 150 ps), and
the sign-off command's port-register skew is 0.083 ns at slow. The 14
macros hang on a branch of their own that arrives earlier than the
registers, which widens the macro read paths and covers most of the hold
time at the macro inputs. After detailed routing the flow balances the gated
and free branches once more on the extraction (hoisting late subtrees up
their own clock paths and putting delay cells in front of early ones). The
last round after routing puts one more delay cell in front of the macro
branch (``clkbuf_macro_delay_routed``), so that its lead falls inside the
budget, and gives each group of far sinks on a leaf that detours round a
macro a buffer of its own (``clock_sink_buffer_*``, 3 on this base). Clock
gates are left where the tree put them, so that their registers keep the
same number of stages as the rest.

Port timing
-----------

The input and output budgets of the specification are measured from the
mean arrival of the clock at the block's registers, so the chip's clock
latency to the pin is added on both the launch and the capture side and
cancels. The Liberty models carry the block's own insertion delay in their
arcs. Time them with ideal clocks at the block's pins, or take the
insertion delay above out of the chip's budgets, and do not add it twice.

``make views-check`` reads the LEF and the Liberty model of each corner into
a fresh OpenROAD session, instantiates ``icic`` as a black box on a
one-instance top and times it against the hand-off SDC of the functional
mode.

.. table:: Port slack of the base revision's black box in the functional
   mode at 8.51 ns (make views-check, the run of commit 271ca5c)

   ======  ==========  ==========  ================
   corner  setup       hold        endpoints timed
   ======  ==========  ==========  ================
   slow    +1.247 ns   +0.678 ns   602 of 621
   typ     +2.565 ns   +0.376 ns   602 of 621
   fast    +3.196 ns   +0.213 ns   602 of 621
   ======  ==========  ==========  ================

Nineteen ports have no arc in the model: ``hreadyout`` and ``hresp`` are
constant, and 17 AHB-Lite inputs are not read (``haddr[1:0]``,
``hsize``, ``htrans[0]`` and unused bits of ``hwdata``). ``core_rst_n`` is
bounded by set_max_delay alone.

``mbist_mode`` is a core_clk input in both functional modes, with the test
ports' budget of 40% of the period (3.404 ns at 8.51 ns, 3.278 ns at
8.196 ns), and the models carry its setup and hold arcs. Drive it from a
core_clk register of the chip. Only ``test_mode`` and ``scan_enable`` are
held by case analysis in the hand-off SDC of the functional modes.

Views
-----

``make base-views`` writes the hand-off views of the base revision to
``build/flow/views``, and ``make eco-views`` those of the ECO revision to
``build/eco/views``.

.. table:: Views of each revision

   =========================  ==================================================
   file                       contents
   =========================  ==================================================
   ``6_final.gds``            layout, in the build folder, streamed from the final
                              DEF with the kit's cell and macro layouts
   ``icic.lef``               abstract with pins and obstructions
   ``icic.v``                 netlist without fill cells
   ``icic_slow.lib``          timing model at the slow corner, 1.08 V, 125 C
   ``icic_typ.lib``           timing model at the typical corner, 1.2 V, 25 C
   ``icic_fast.lib``          timing model at the fast corner, 1.32 V, -40 C
   ``icic_CORNER.spef``       parasitics of the kit's extraction rules, scaled
                              to the corner as sign-off scales them
   ``icic_MODE.sdc``          constraints of func, scan_shift and mbist, with
                              ideal clocks at the ports
   =========================  ==================================================

The models of the base revision are written at 8.51 ns and those of the ECO
revision at 8.196 ns. Each model is written in a session of its own with
only its corner loaded, so the fast model holds fast delays. The models are
written without the constraints' driving cells on the inputs, so the chip's
drivers are not counted twice.

ECO revision
------------

The ECO revision is made by ``make eco`` from the routed base in three
rounds at 8.196 ns. Each round times func, mbist and scan_shift at the
three corners on a fresh extraction, takes chains of four or more
single-load buffers out of the failing paths, sizes cells on them, adds
hold cells where needed, places only the new and resized cells and routes
only their nets. No register, clock cell, pin or grid shape changes, so the
outline, the pins, the power grid, the clock tree and the scan chains of
the base hold for the ECO revision too.

``make touched`` writes the list of standard-cell instances that the ECO
added, removed, resized or moved (``build/eco/touched_instances.txt``) and
counts them against the base, fill cells left out.

On the run of commit 271ca5c the routed base met 8.196 ns already (setup
+0.038 ns at slow in func and mbist), and the first round added two hold
cells on the self-test data net ``u_mbist.data_bit``, whose hold slack at
slow was +0.016 ns. The ECO touched 2 of the base's 61,565 standard-cell
instances, and its worst hold slack is +0.051 ns at fast and +0.068 ns at
slow. Use the ECO revision's Liberty models and SDC views for a
chip that runs the core at 122 MHz.

Test
----

Scan shift runs at 25 MHz on both clock pins with ``test_mode`` and
``scan_enable`` high. The eight chains run from ``scan_in[N]`` to
``scan_out[N]``. Chains 0 to 6 are on core_clk, with 1,074 or 1,075
flip-flops each, and chain 7 holds the 157 flip-flops of the hclk domain,
so no chain crosses a clock and no lockup latch is needed. The order of
every chain is written by the flow to ``build/flow/reports/scan_chains.txt``
(copied to ``build/eco/reports``) and is the same in both revisions. Each chain ends on a flip-flop with a
reset, so every ``scan_out`` is known after reset in the functional mode.

A memory self-test starts on a rising edge of ``mbist_mode`` or from the
register file, and the result is seen on ``mbist_done`` and ``mbist_fail``
and in the registers. The self-test runs at the core clock in both
revisions. The interface description gives the details.

Known limitations
-----------------

- The fit interpolates each stored symbol's pilots, P carriers apart, so
  it holds only while a path delayed by tau samples keeps 2 pi tau P /
  N_FFT small. At about 4.7 the block lowers the MER by 3 to 4.5 dB (for
  example DVB-T2 1K PP5 with a path at 16 samples, or ISDB-T mode 1 with one
  at 128), as the reference model does. Clear ``ENABLE`` for a channel with
  a longer delay spread (specification, section Cancellation performance).
- In DVB-T2, the sign of the frame's PN sequence is taken from carrier 0
  alone. A deep fade on that carrier inverts one branch's pilot history
  until the next frame.

Hierarchy
---------

``icic`` is flat, with no hardened block inside it, so there is no timing
across a hierarchy to close inside the block. At the chip the block is one
level, timed by its views or flat with its netlist and SPEF.
