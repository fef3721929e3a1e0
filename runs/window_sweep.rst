Canceller window and cell count
===============================

The window half-width W sets most of the canceller's size, so it was chosen
at the first full synthesis to come nearest the planned 32,000 cells. Each
value was synthesized with the flow's own script (``make synth`` with
``WINDOW_HALF_WIDTH`` set in the environment and a separate build folder),
mapped for delay at the 122 MHz period. The counts leave out buffers and tie
cells.

.. table:: Cells at each window half-width

   ====  ===========  =====  ====================================
   W     logic cells  flops  note
   ====  ===========  =====  ====================================
   3     37,889       7,863  chosen, nearest the planned size
   4     40,183       8,325  planned value
   5     42,624       8,785
   ====  ===========  =====  ====================================

Each step of W adds about 2,400 cells: the window registers of four branches,
two constant multipliers and a wider adder tree. W = 6 was not synthesized,
because the trend puts it near 45,000 cells.

W = 3 is the default of ``icic`` from this run on, and the vectors were
generated for it. Even at W = 3 the block is about 18% above the planned
size. The largest contributors are the normalizer's pipelined divider and
multipliers and the self-test controller's own capture registers at the 14
macro outputs (about 1,700 cells), which repeat the capture registers of the
stores. The reference model gives the cost in cancellation: on a channel
that changes linearly within the symbol, W = 3 removes 7.6 dB of leakage
against 8.7 dB at W = 4 (model test of the residual leakage).

The counts come from the RTL of the synthesis run on the same day as the
choice. They move by a few hundred cells as the units are pipelined.
