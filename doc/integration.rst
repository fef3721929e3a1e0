Integration notes
=================

``icic`` is delivered as a hardened, flat block with its own power grid,
clock trees and scan chains. This page tells you what the chip needs to
place it, supply it, clock it and test it. The figures come from the routed
database of the base revision, and the run that made each one is named in
the README.

Outline and pins
----------------

The die is 2,897.28 x 1,818.18 um (5.268 mm2), with the core inset by
10.08 um on the west and east edges and 11.34 um on the north and south
edges. The outline was fixed at the RTL freeze and will not change in later
revisions.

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

The supply pins are the TopMetal1 straps of the block's grid, ``VDD`` and
``VSS``, 4 um wide at a pitch of 60 um, running north to south over the
whole core. Connect them from TopMetal2 with vias along their length. The
macros' ``VDDARRAY!`` and ``VDD!`` are joined to ``VDD`` inside the block.
The static IR drop inside the block, fed at every strap, is reported by
sign-off against the specification's 3% per rail. In a chip the drop of the
chip's own grid adds to it, so the chip's share must leave room for the
block's.

Clocks
------

Each clock has one pin on the west edge and one tree inside the block. The
chip must drive ``core_clk`` and ``hclk`` with the edge rates of
sg13g2_buf_4, as the constraints assume for every input. The input and
output budgets of the specification are measured from the mean arrival of
the clock at the block's registers, so the chip's own clock latency to the
pin is added to both the launch and the capture side and cancels.

The core_clk tree reaches the flip-flops 3.2 ns after the pin at the slow
corner and 1.6 ns at the fast corner, with a skew of 0.41 ns and 0.25 ns.
The 14 macros hang on a branch of their own that arrives 0.51 ns earlier at
the slow corner (0.26 ns at the fast corner), which widens the macro read
paths and gives most of the hold margin at the macro inputs. The hclk tree
is 0.57 ns deep at the slow corner. Run ``make clock-report``
for the figures of the current database, at both corners.

Views
-----

``make views`` writes the hand-off views of the routed database to
``build/flow/views``:

.. table:: Views

   ===================  ==================================================
   file                 contents
   ===================  ==================================================
   ``icic.lef``         abstract with pins and obstructions
   ``icic_slow.lib``    timing model at the slow corner, 1.08 V, 125 C
   ``icic_typ.lib``     timing model at the typical corner, 1.2 V, 25 C
   ``icic_fast.lib``    timing model at the fast corner, 1.32 V, -40 C
   ``icic_CORNER.spef`` parasitics extracted with the flow's rules for the kit
   ``icic.v``           netlist without fill cells
   ``icic_func.sdc``    functional constraints as read by the timer
   ===================  ==================================================

The GDS is ``build/flow/6_final.gds``, streamed from the final DEF with the
kit's cell and macro layouts. Each timing model is written in a session of
its own with only its corner loaded, so the fast model holds fast delays.
The models are written without the constraints' driving cells on the
inputs, so the chip's drivers are not counted twice.

Test
----

Scan shift runs at 25 MHz on both clock pins with ``test_mode`` and
``scan_enable`` high. The eight chains run from ``scan_in[N]`` to
``scan_out[N]``. Chains 0 to 6 are on core_clk, with 1,111 or 1,112
flip-flops each, and chain 7 holds the 157 flip-flops of the hclk domain,
so no chain crosses a clock and no lockup latch is needed. The order of
every chain is written by the flow to ``build/flow/reports/scan_chains.txt``.
Each chain ends on a flip-flop with a reset, so every ``scan_out`` is known
after reset in the functional mode.

A memory self-test starts on a rising edge of ``mbist_mode`` or from the
register file, and the result is seen on ``mbist_done`` and ``mbist_fail``
and in the registers. The interface description gives the details.

Hierarchy
---------

``icic`` is flat, with no hardened block inside it, so there is no timing
across a hierarchy to close inside the block. At the chip the block is one
level, timed by its views or flat with its netlist and SPEF.
