Release 1.1: metal-only fix of the pilot sequence tap
=====================================================

Release 1.1 carries the corrected ISDB-T pilot sequence (runs: ISDB-T pilot
reference sequence) into the routed databases of release 1.0 by metal and
vias alone, so that wafers of the first stepping held before metal can take
it. No cell is added, removed, resized or moved.

The figures below come from the release 1.1 run. It started as ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 1d4aa3c with an
empty build folder. That first pass built and compared the 1.0 base, made
base 1.1 and signed it off, and the sign-off command's routing check failed
on the new path (section First pass). Commit 7df3aa1 mended the stage; it
was pulled into the same clone, the base 1.1 and ECO folders were deleted,
and ``make signoff SIGNOFF_ARGS=--record`` ran again. Make found the 1.0
base up to date, since none of its inputs differ between the two commits,
and redid every stage from the rewire on.

Start: the 1.0 base rebuilt and compared
----------------------------------------

``make`` builds the routed 1.0 base in ``build/flow`` from the 1.0 sources:
``eco/pilot_sequence.patch`` is taken out of ``rtl/icic_pilot.sv`` (the
result is checked against ``eco/release_1_0.sha256``) and the rest of the
RTL, the constraints and the flow are the committed ones, which the fix does
not change. ``make start-check`` compares the rebuilt database with the
digest of the 1.0 release database, ``eco/release_1_0.digest``, written by
``eco/def_digest.py`` from the DEF of the 1.0 release run (commit ca18eb9)
from its die area on, so that the header with its date is left out and every
cell, pin, via, wire, fill cell and power shape counts.

.. code-block:: text

   def_digest: build/flow/6_final.def: d456d81d8d32da684a7aeb948a8ca4c55b4be82bb1dd874b345f6e294184a0e9 over 1246268 lines
   def_digest: PASS build/flow/6_final.def equals the base database

The same compare on a copy with one cell moved by one site
(``make start-check-fault``) fails, as it must:

.. code-block:: text

   fault_start: _56290_ moved by one site in build/flow/fault/moved_cell.def
   def_digest: FAIL build/flow/fault/moved_cell.def differs from the base database of eco/release_1_0.digest (d456d81d...)

A rebuild of commit e5d1b65 in another clean clone earlier gave the same
digest, so the start repeats across clones at 8 threads.

The pins that choose the tap
----------------------------

``eco/find_tap_pins.py`` reads the start's netlist and the slow Liberty and
walks the cone of the data input of ``u_pilot.sequence_state[10]_reg``, the
feedback bit, back to registers and ports. A candidate is an input pin of a
gate in the cone that takes ``desc_standard`` (or a buffered or inverted
copy of it) and whose output feeds only gates of the cone, so that neither
the DVB-T2 8K normal-carrier start select nor the frame-sign test, which
also read ``desc_standard``, can change. For each set of candidates and each
tie polarity it evaluates the cone from the cells' Liberty functions over
every value of the cone's leaves and keeps the smallest set for which the
cone equals the original cone with ``desc_standard`` low, the DVB-T2 tap
that is now the tap of both standards.

.. code-block:: text

   find_tap_pins: cone of \u_pilot.sequence_state[10]_reg D has 20 gates and 9 leaf nets
   find_tap_pins: candidate _53268_/C (sg13g2_nor3_1) on desc_standard, output _26056_ drives 1 pins
   find_tap_pins: candidate _53269_/A1 (sg13g2_a21oi_1) on desc_standard, output _26057_ drives 1 pins
   find_tap_pins: tie _53268_/C (sg13g2_nor3_1) from desc_standard to low
   find_tap_pins: tie _53269_/A1 (sg13g2_a21oi_1) from desc_standard to low
   find_tap_pins: 2 pins give the cone with desc_standard low, checked over all 512 values of its 9 leaves

Rewire and proof before routing
-------------------------------

``eco/metal_fix.py`` (STEP=rewire) moves both pins from ``desc_standard`` to
the net of the nearest existing tie-low cell, which is named ``net`` in the
database, and cuts from ``desc_standard`` only the pieces that served those
two pins alone and lie on the layers that the fix changes anyway: two Via1,
two Metal2 stubs with their patches, two Via2 and the Metal3 segment between
them. The Via3 above that segment, and everything above it, stays with its
Metal3 landing patch, so the rest of ``desc_standard`` keeps its wires.

.. code-block:: text

   metal_fix: _53268_/C (sg13g2_nor3_1) from desc_standard to net of _56290__17938 (sg13g2_tielo, 807.3 um away)
   metal_fix: _53269_/A1 (sg13g2_a21oi_1) from desc_standard to net of _56290__17938 (sg13g2_tielo, 804.4 um away)
   metal_fix:   cut desc_standard: Metal2 ( 756000 769020 ) ( * 769440 )
   metal_fix:   cut desc_standard: Metal2 ( 758880 769020 ) ( * 769440 )
   metal_fix:   cut desc_standard: Metal3 ( 756000 769440 ) ( 758880 * )
   metal_fix:   cut desc_standard: Metal1 ( 756000 769020 ) Via1_YY
   metal_fix:   cut desc_standard: Metal2 ( 756000 769440 ) Via2_YX
   metal_fix:   cut desc_standard: Metal1 ( 758880 769020 ) Via1_YY
   metal_fix:   cut desc_standard: Metal2 ( 758880 769440 ) Via2_YX
   metal_fix:   cut desc_standard: Metal2 ( 756000 769020 ) RECT ( -100 -155 100 0 )
   metal_fix:   cut desc_standard: Metal2 ( 758880 769020 ) RECT ( -100 -155 100 0 )

The nearest tie-low cell lies about 805 um away, so the new path is long; a
new tie cell nearer the gates would be a new cell and end the metal-only
release. The tie net drives only gate inputs and is constant, so its wire
adds no timing path; the sign-off command's capacitance and slew limits
hold on it (below).

The rewired netlist is proved against the resynthesized corrected RTL
(``build/resynth/synth.v``) with the sign-off command's equivalence check
before any wire is added, and the stage stops unless it passes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 31 s
   rewired netlist: equiv pass

The same proof on the unchanged start (``make rewired-equiv-fault``) fails
on the feedback register alone, as it must:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 40 s
           fail registers: 1 of 7680 registers' next states differ from the synthesised netlist: u_pilot.sequence_state[10]_reg

The new path
------------

STEP=route routes the one new connection on a scratch copy of the rewired
database. There every wire of ``desc_standard`` stands as blockages (58),
every net with wires inside the path's global-route guides stands as
blockages (590 nets, 8,901 shapes), the layers above Metal3 are closed to
the global router, and the detailed router runs at most three passes. The
stage stops on a router violation, on any other net whose wires changed on
the scratch copy, and on a wire outside Metal2 and Metal3 apart from the
Via1 landings on the two pins.

.. code-block:: text

   metal_fix: the router left 0 violations
   metal_fix: every other net of the 56180 keeps its wires
   metal_fix: 6 pieces of the route already on net left out
   metal_fix: path of 52 pieces on Metal1 Metal2 Metal3 Via1 Via2

On the scratch copy the tie cell's output pin moves to the path's net, so
the router lays the six pieces of the tie net's own wire next to the cell
again (a Metal3 and two Metal2 segments, two Via2 and one Via1); they are
left out, since the tie net has them already.

STEP=attach then adds the path to the tie net of the rewired database, runs
the antenna check with no repair, and writes base 1.1 (``build/base``). The
path's six guides are merged into ``build/base/route_repair.guide``, from
which the timing ECO of the second stepping starts.

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   metal_fix: 0 nets break the antenna rule

``eco/compare_layers.py`` compares the DEF of the start and of base 1.1
shape by shape and net by net:

.. code-block:: text

   compare_layers: net desc_standard: 9 route pieces removed, 0 added, pins _53268_ C _53269_ A1 left, - joined
   compare_layers: net net: 0 route pieces removed, 52 added, pins - left, _53268_ C _53269_ A1 joined
   compare_layers: changed masks Metal1 Via1 Metal2 Via2 Metal3
   compare_layers: PASS only the reconnected nets changed, by wires alone

Unchanged: Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2, and every cell, macro, fill cell, pin and power shape. Metal1
changes only by the landing pads of the Via1 on the reconnected pins.

First pass
----------

In the first pass of the run (commit 1d4aa3c) the stage cut ten pieces, the
Metal3 landing patch of the Via3 among them, and added all 58 pieces that
the router gave. ``compare_layers.py`` passed, since it compares the sets
of shapes, and the path's antenna check passed, but the sign-off command's
routing check on base 1.1 failed (every other check of the base passed):

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 1016 s
           fail rules/Cut_Short/Via1: 1 in .../routing/violations.txt: net at 60.960 879.900 um
           fail rules/Cut_Short/Via2: 2 in .../routing/violations.txt: net at 60.960 871.920 um, net at 64.320 871.920 um
           fail rules/Min_Area/Metal3: 1 in .../routing/violations.txt: desc_standard at 756.000 769.440 um

The three cuts were vias that the tie net then had twice, each standing on
itself. The Metal3 landing of the kept Via3, 0.29 x 0.21 um without its
patch, fell below the layer's minimum area of 0.144 um2. Commit 7df3aa1
leaves out the pieces that the tie net already has (and the attach step
stops if any is left) and keeps a patch where a kept piece still lands.
On a copy of the first pass's start in a scratch folder, the mended stage
gave the same path less those six pieces, and ``signoff run
signoff/icic.toml --only routing,antenna,frozen`` passed all three checks
on it, before the run was resumed.

Development of the routing step
-------------------------------

The stage took several tries on a rebuilt start before this run. The
flow's incremental routing of both touched nets rerouted all of
``desc_standard``. With only the new net routed, the router reported a
violation against the dangling end of ``desc_standard`` and spacing to a
Via2 that had served the cut pins, which led to cutting the dead pieces
before routing. The next try passed the router but ripped up and rerouted a
neighbor (``net11082``), which led to fixing every net in the path's guides
as blockages and to the check that no other net's wires change.

Sign-off of base 1.1
--------------------

``signoff run signoff/icic.toml`` on base 1.1 (second pass): SIGNOFF PASS,
30 checks passed. The frozen check against the rebuilt 1.0 base:

.. code-block:: text

   base_layers 0 changes
   pins 0 changes
   outline 0 changes
   clock_tree 0 changes
   layer/Via3 0 changes     (and the same for Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2)
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

Setup +0.461 ns at slow and hold +0.056 ns at fast, as in release 1.0;
equiv against the resynthesized corrected RTL, rtl against the corrected
RTL, gate simulation of the bench on the netlist (ISDB-T in ``guard`` and
``core_reset``, DVB-T2 8K normal carriers in ``workload``), routing,
antenna, DRC and LVS pass. ``signoff run signoff/icic.toml --release`` in
the same folder: SIGNOFF PASS, 31 checks passed.

ECO 1.1
-------

``make eco`` ran its three rounds on base 1.1 with the guides that the
stage merged (``build/base/route_repair.guide``). Every round started at
+0.147 ns setup (slow) and +0.056 ns hold (fast) at 8.196 ns and changed
nothing (``route: 0 touched nets routed again``). ``make touched``: 0 of
55,830 instances against base 1.1. ``signoff run signoff/icic_eco.toml``:
SIGNOFF PASS, 30 checks passed, with frozen (logic, pins, outline, clock
tree: 0 changes; 0 nets rerouted) against base 1.1.

Against release 1.0, ``make eco-metal-only`` counts 0 touched instances of
the ECO database against the rebuilt 1.0 base, which has the same digest as
the 1.0 ECO database, and runs the frozen check of the ECO configuration
with the start and layers of base 1.1:

.. code-block:: text

   touched: 0 of 55830 standard-cell instances of the base (fill cells left out), 0.00% against at most 4.0%
   PASS  frozen       12 of 12 items passed, 140 s
   eco-metal-only: frozen against release 1.0 pass

The first try of this stage stopped with ``error run: each [[macro]] needs
its name``: the recipe that writes the configuration deleted every line
starting with ``name =``, the macros' names with the configuration's own.
Commits 1588993 and 447d154 delete only the configuration's name and check
that the count of names stays; the stage then passed in the same folder.

``eco/compare_layers.py`` from base 1.1 to the ECO database finds no
changed mask and the same cells, but reports the tie net as changed,
because the ECO's router wrote the tie net's pieces in another order; its
net check compared each net's DEF text, so it would stop a fix whose router
reorders an untouched net. The section Compares after the run mends this.

``make lef-compare``:

.. code-block:: text

   lef-compare: build/base/views/icic.lef equals the release 1.0 abstract build/flow/views/icic.lef
   lef-compare: build/eco/views/icic.lef equals the release 1.0 abstract build/flow/views/icic.lef

Compares after the run
----------------------

These ran after the release 1.1 run, on its files, with the scripts of the
commit that adds this section. None of them changes a database.

``eco/compare_layers.py`` now compares each net by its pins and by its
route pieces as a sorted list, so the order in which the router writes the
pieces no longer counts. ``make eco-masks`` runs it from base 1.1 to the
ECO database with no reconnected pin, and ``make eco-masks-fault`` runs it
on a copy of the ECO DEF with one Metal2 piece moved by a track
(``eco/fault_moved_piece.py``), which must fail. On the run's DEFs:

.. code-block:: text

   before (net check by DEF text):
   compare_layers: changed masks
   compare_layers: FAIL net net changed, and no reconnected pin is on it

   make eco-masks:
   compare_layers: 56180 nets in the start, 56180 in the final database
   compare_layers: changed masks
   compare_layers: PASS only the reconnected nets changed, by wires alone

   make eco-masks-fault:
   fault_moved_piece: NEW Metal2 ( 885600 712740 ) ( * 719040 ) -> NEW Metal2 ( 886080 712740 ) ( * 719040 )
   compare_layers: FAIL net _00000_ changed, and no reconnected pin is on it

The compare from the 1.0 base to base 1.1 gives the same result as in the
run (Metal1, Via1, Metal2, Via2 and Metal3 changed on ``desc_standard`` and
the tie net, PASS).

``make sdc-compare`` writes the SDC view of every mode from the rebuilt
1.0 base at 8.51 and at 8.196 ns, with the views script of the revisions,
and compares them with the views of base 1.1 and of the ECO revision. All
six are equal byte for byte:

.. code-block:: text

   sdc-compare: build/base/views/icic_func.sdc equals the release 1.0 view at 8.51 ns
   sdc-compare: build/eco/views/icic_func.sdc equals the release 1.0 view at 8.196 ns
   sdc-compare: build/base/views/icic_scan_shift.sdc equals the release 1.0 view at 8.51 ns
   sdc-compare: build/eco/views/icic_scan_shift.sdc equals the release 1.0 view at 8.196 ns
   sdc-compare: build/base/views/icic_mbist.sdc equals the release 1.0 view at 8.51 ns
   sdc-compare: build/eco/views/icic_mbist.sdc equals the release 1.0 view at 8.196 ns

The compare tells the periods apart: the 1.0 func view at 8.51 ns against
the ECO revision's differs in 46 lines (the clock period and the port
delays that are a share of it). ``make signoff`` now ends with
``eco-masks``, ``eco-masks-fault`` and ``sdc-compare`` in its last stage;
the release 1.1 run did not include them.
