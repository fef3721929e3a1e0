Power grid: Metal5 straps over the logic
========================================

The first grid had Metal1 rails, Metal5 straps east-west across the whole
core, TopMetal1 straps north-south and a Metal5 macro grid over each SRAM.
pdngen stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (62.8800, 38.0200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (1852.3200, 1610.0600) - (2031.8400, 1625.6200) on Metal1 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

All 121 channels lie on a VDD rail under a core Metal5 strap, in the side
margins and the gaps between macros. Metal1 rails and Metal5 straps both
run east-west, so the rails can only reach the grid through stacked vias up
to TopMetal1, and the Metal5 strap of the other net sits in the way of those
stacks.

The core grid now has Metal1 rails fed straight from TopMetal1 (4.0 um wide,
60 um pitch, also the block's supply pins). Metal5 is used where the plan
needs it, over the macros: straps 2.2 um wide at 15.12 um pitch cover each
macro's whole height, so both the pin strip (VDD!) and the array (VDDARRAY!,
from 45.5 um above the pin edge) are joined, and VDDARRAY! is tied to VDD.

======================  =====================  =====================
Figure                  Metal5 in the core     Metal5 over macros
======================  =====================  =====================
pdngen                  PDN-0179, stopped      done in 5 s
check_power_grid VDD    not reached            all shapes connected
check_power_grid VSS    not reached            all shapes connected
======================  =====================  =====================

Static IR drop was not analysed at this stage. It is judged by the
sign-off run on the routed block, against the 3% limit of the
specification.

Second attempt
--------------

Three more grids were tried on the floorplan of the current RTL, each with
the macro grid unchanged and Metal5 straps in the core grid at a pitch of
37.8 um (ten rows), connected to TopMetal1:

========================================  ==========================================
Core Metal5 straps                        Result
========================================  ==========================================
2.2 um, each centred on a rail of its     PDN-0179, 124 channels for VDD and VSS
own net, so no stack passes another net
1.6 um, centred between two rails, so     PDN-0179, 124 channels for VDD and VSS
no strap lies over any rail
either of the two, with Metal5            PDN-0179, 4 channels, one for each macro
blockages over the macro rows during      row in the east side margin
pdngen
========================================  ==========================================

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1864.8000, 1632.7400) - (2044.3200, 1652.0800) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2849.2800, 11.1200) - (2914.5600, 207.6800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every channel of the first two grids is about 19 um high, centred on one
pair of core Metal5 straps, and lies in a gap or a side margin of a macro
row. None lies in the center band, where the same straps cross the same
rails. Keeping the straps off the rails did not help, so the via stacks
are not the cause. The cause was not found beyond this: the channels follow
the core straps where they run between two macro grids. The blockages removed most channels, but they
also block the rails' stacked vias to TopMetal1 in the macro rows, so that
grid would not be clean even where pdngen accepted it.

The grid of the first attempt stays: Metal1 rails fed from TopMetal1 and
Metal5 only over the macros. Each trial took about 95 s against 15 s for
the kept grid. The plan's Metal5 straps over the center band remain open,
and they matter for IR drop only if the sign-off run on the routed block
shows the rails short of the 3% limit.
