Antenna diodes at the macro pins
================================

The strict reading
------------------

The kit's antenna deck counts any source or drain diffusion on a gate's
net as a diode on every layer, and then allows the relaxed ratio. Read
strictly, a diffusion counts only in the nets of the layers that already
join it, and the relaxed ratio falls away, so that a gate whose driver is
joined only on a higher metal is measured as it stands while the lower
metals are etched. The GDS holds the metal and gates inside the SRAMs,
which the macros' abstracts and ``check_antennas`` leave out; an SRAM
input's own wire takes up to 41% of the limit of 200.

The strict reading, run on both GDS files of release 2.1 outside this
project's runs, found one net over the limit in each:

.. code-block:: text

   u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR[4] (net net16847): 246 on Metal3, against 200

The sign-off command's antenna check and the kit's deck as it stands pass
both files.

``scripts/strict_antenna.sh`` runs this reading on one GDS: it writes a
copy of the kit's antenna deck to the output folder with three edits (no
net-wide diode flag; each layer's ratio is 0 where a diffusion over
0.16 um2 lies in that layer's net; the kit's rule folder for the includes),
stops when an edit no longer takes, runs KLayout on 4 threads and lists
every marker with its cumulative ratio (``scripts/antenna_report.py``). A
missing or unreadable report, or a KLayout error, fails the run. ``make
antenna-strict`` and ``make eco-antenna-strict`` run it on the GDS of each
revision, outside ``make signoff``.

``make antenna-strict-fault`` (in ``make ci``) runs the same reading on
three small layouts from ``scripts/antenna_fault_gds.py``: a 0.065 um2
gate under a Metal3 plate at a ratio of 318.8 fails bare, passes with a
1 um2 diode joined on Metal1, and fails with that diode joined only through
Metal4.

Diodes
------

``flow/diodes.tcl`` gives every signal or clock input of a macro, and every
standard-cell input on a net that a macro output drives, a diode
(``sg13g2_antennanp``) of its own on the same net within 60 um. Diodes are
matched to the pins of a net one to one. A missing diode goes on the free
run of sites nearest to the pin (for a macro pin, outside the 10 um halo),
so that no other cell moves, and is locked there.

- ``flow/place_diodes.tcl``, a new stage between the clock-tree repair and
  global routing, writes ``5_3_diodes.odb``.
- The global routing stage, the three post-route rounds, the electrical
  round and the ECO rounds place diodes again after their repair, where a
  new buffer or hold cell took a pin onto a new net; the post-route rounds
  legalize and route them with the other new cells.
- The global routing stage holds the nets that exceed the fanout limit
  only by diodes from ``repair_design``, as the post-route rounds already
  did.
- ``make macro-diodes`` checks the final database of each revision and is
  one of the own checks of ``make signoff``; ``make macro-diodes-fault``
  removes the diode of ``u_pilot_ram_b0_k1`` ``A_ADDR[4]`` from a copy,
  and the check must fail on that pin.

On the base of commit d06a1d8 the diode stage found 4,804 pins: 3,844
macro inputs (28 of them clock pins) and 960 capture-register inputs. It
placed 4,804 diodes, all within reach; the nearest free sites of some
inputs of the two delay-line macros, whose 218 inputs face the dense
center band, lie about 50 um from the pin. The global routing stage added
4 more after its hold repair.

Run
---

One ``make signoff SIGNOFF_ARGS=--record`` at commit d06a1d8, 8 threads,
in a clone whose stages up to the clock-tree repair had been built at
commit 06ab998 from the same inputs (the later commits change no file that
those stages read). The stages at 8.196 ns, the period that the flow
repairs to:

.. code-block:: text

   diodes: 4804 diodes added beside macro pins and the gates that macros drive, 0 of them beyond reach
   groute: after antenna repair at 8.196 ns: setup WNS -0.831 ns TNS -10.22 ns (slow), hold WNS 0.080 ns (slow) 0.014 ns (fast)
   post_route: round 3 routed at 8.196 ns: setup WNS -0.119 ns TNS -0.28 ns (slow), hold WNS 0.092 ns (slow) 0.032 ns (fast), 1 slew or capacitance violations
   electrical: repaired, new wires estimated at 8.196 ns: setup WNS 0.012 ns TNS 0.00 ns (slow), hold WNS 0.092 ns (slow) 0.057 ns (fast), 0 slew or capacitance violations
   diodes: 4804 of 4804 macro inputs and gates driven by macros have a diode of their own within 60.0 um

Global routing ended with no overflow, and detailed routing with 0
violations. The routed base met 8.196 ns already, so the three ECO rounds
changed nothing: ``make touched`` counts 0 of 61,481 instances, and the ECO
revision's DEF equals the base's.

.. code-block:: text

   SIGNOFF PASS icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Base at 8.51 ns: setup +0.326 ns at slow (func and mbist), hold +0.057 ns
at fast and +0.092 ns at slow, IR drop 0.133% (VDD) and 0.117% (VSS),
85.1 mW, 61,481 placed cells (4,764 more than release 2.1; 4,808 of them
are macro diodes), standard-cell area 1,081,393 um2. ECO revision at 8.196 ns:
setup +0.012 ns, hold +0.057 ns, IR drop 0.139% and 0.121%, 88.3 mW. The
own checks passed on both revisions with their fault runs, and
``macro-diodes-fault`` failed as it must:

.. code-block:: text

   macro_diodes: 4804 of 4804 macro inputs and gates driven by macros have a diode of their own within 60.0 um
   macro_diodes: PASS
   fault_diode: 1 diodes removed beside u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR[4]
   macro_diodes: no diode within reach of u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR[4]
   macro_diodes: FAIL

Strict antenna reading
----------------------

``scripts/strict_antenna.sh`` on both GDS files of the run (23 and 24
minutes, 4 threads each), the same on both:

.. code-block:: text

   antenna_strict: Ant.b_Metal4 at (1141.13, 1081.80)-(1141.26, 1082.80) um ratio 200.1
   antenna_strict: Ant.b_Metal4 at (1141.39, 1083.53)-(1141.52, 1084.27) um ratio 200.1
   antenna_strict: Ant.b_Metal4 at (1589.82, 795.31)-(1589.94, 796.29) um ratio 205.2
   antenna_strict: Ant.b_Metal4 at (1589.82, 793.71)-(1589.94, 794.27) um ratio 205.2
   antenna_strict: 47 rules, 16 markers
   antenna_strict: FAIL

The 16 markers are two gates, each over the limit from Metal4 on (the
reading sums the layers, so each gate is marked again on Metal5,
TopMetal1 and TopMetal2). ``u_pilot_ram_b0_k1`` ``A_ADDR[4]`` is not among
them. Both are misses against the limit of 200:

- 205.2: an input gate inside ``u_delay.u_delay_ram_1``, under the pin
  ``A_DIN[25]`` (net ``net26987``). Its diode ``macro_diode_1736`` lies
  30 um from the pin, and the router joined it to the net only on Metal5:
  the pin's wire runs on Metal2, Metal3 and Metal4 to the driver
  ``wire26997`` and reaches the diode through a Metal5 jump.
  ``check_antennas -net net26987`` reads a cumulative ratio of 195.04 on
  Metal4 against 200 and passes it, because it counts the pin's gate area
  from the macro's LEF but none of the metal inside the macro.
- 200.1: the D input of ``u_mbist.stage_fold[29]_reg`` (net ``net12090``),
  driven from ``place12090`` about 800 um away. It is not a macro net.

``make diode-join-layers`` on the base reads, for each of the 3,844 macro
inputs, the lowest metal whose route wires join the pin to one of its
diodes:

.. code-block:: text

   diode_join: 478 macro inputs join a diode first on Metal2
   diode_join: 2954 macro inputs join a diode first on Metal3
   diode_join: 264 macro inputs join a diode first on Metal4
   diode_join: 78 macro inputs join a diode first on Metal5
   diode_join: 70 macro inputs: not joined by route wires

The last 70 are joined through the pin metal of another cell (the one
read by hand, ``u_coef_ram_b0`` ``A_BIST_BM[21]``, reaches its diode
through the output pin of its self-test buffer), which the report does not
read. A diode joined on Metal4 or Metal5 protects nothing below it, so 342
macro inputs rely on their wire being short.

Trial: SRAM gate area scaled for the router's antenna check
------------------------------------------------------------

``check_antennas`` counts the gate area that the macro's LEF gives for an
SRAM input but none of the metal inside the macro, so it read
``net26987`` at 195.04 where the strict reading finds 205.2. ``make
trial-gate-area`` (``scripts/trial_gate_area.sh``, outside ``make signoff``
and CI) writes run-time copies of the two SRAM LEFs with every input's
``ANTENNAGATEAREA`` scaled by 0.59, so that the checker holds each SRAM
input to 59% of the limit, routes the base's ``5_4_groute`` database again
with the route stage's repair loop (6 threads), and reads the routed GDS
strictly. Run in the build folder of the run above, at commit 8c58596
(the target and its scripts were removed in commit 271ca5c, whose flow
holds the same scale from global routing on):

.. code-block:: text

   [INFO ANT-0002] Found 112 net violations.
   [INFO GRT-0015] Inserted 211 diodes.
   [INFO ANT-0002] Found 8 net violations.
   [INFO GRT-0015] Inserted 11 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   antenna_strict: Ant.b_Metal4 at (1141.13, 1081.80)-(1141.26, 1082.80) um ratio 200.6
   antenna_strict: Ant.b_Metal4 at (1141.39, 1083.53)-(1141.52, 1084.27) um ratio 200.6
   antenna_strict: 39 rules, 8 markers
   antenna_strict: FAIL

The repair loop converged in two rounds with 222 more diodes and no
router violation, and the gate under ``u_delay_ram_1`` ``A_DIN[25]`` and
every other macro input pass the strict reading of this routed database.
What is left is the D input of ``u_mbist.stage_fold[29]_reg`` at 200.6, a
net that is not a macro net, which ``check_antennas`` passes. The trial
stops after detailed routing: the post-route rounds, which routed 327
nets again in the run above and repair antennas with the kit's LEFs, the sign-off command
and the timing were not run on it, so it is not a layout of the block. The
57 minutes of the target include 19 minutes for the strict reading. The
same steps, run once before from scratch copies of these scripts, gave
the same routed DEF.

Antenna margins in the routing stages
-------------------------------------

The repair loops pass ``-ratio_margin 15`` to ``repair_antennas``, but
OpenROAD applies that margin to the partial ratios only (``checkPAR`` and
``checkPSR``), and every metal rule of the kit is cumulative
(``ANTENNACUMAREARATIO 200``), so the margin never acted on metal. On the
trial's routed database, which ``check_antennas`` passes,
``repair_antennas -ratio_margin 15`` found no antenna violation, although
the strict reading puts the D input of ``u_mbist.stage_fold[29]_reg`` at
200.6 there.

The routing stages now hold the margins by the gate area instead
(``flow/diodes.tcl``). Global routing, detailed routing, the three
post-route rounds, the electrical round and the ECO rounds set each
input's ``ANTENNAGATEAREA`` to the kit's figure times a scale while they
route and repair: 0.59 on the SRAM inputs, which leaves the 41% of the
limit that an SRAM's inner metal can take, and 0.90 on the standard-cell
inputs, against the 0.5% by which the strict reading measured the D input
of ``u_mbist.stage_fold[29]_reg`` above ``check_antennas`` (200.1 against
199.1). The scales are read from the kit's LEF files and written into the
masters' antenna models in the session, and the kit's figures are put back
before each stage writes its database, so that the sign-off command and
every later stage read the kit's abstracts. On the final database of the
run of commit d06a1d8 the held margins find 60 nets over the limit, where
the kit's figures find none:

.. code-block:: text

   antennas: gate area of 701 pins at 0.59 of the kit's on macros and 0.90 on cells
   antennas: 60 nets over the held margins
   antennas: gate area of 701 pins at 1.00 of the kit's on macros and 1.00 on cells
   antennas: 0 nets over the kit's limit

The SRAM scale alone finds 2 of them and the cell scale alone 58. The gate-area trial's target and its scripts were removed from the
tree, since the flow now does the same from global routing on.

Run with the margins
~~~~~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
271ca5c, 8 threads, make rc 0 in 202 minutes. The synthesis and every stage up
to the clock-tree repair gave the same figures as the run of commit
d06a1d8. The repair stages under the margins:

.. code-block:: text

   [INFO GRT-0012] Found 408 antenna violations.
   [INFO GRT-0302] Inserted 189 jumpers for 158 nets.
   [INFO GRT-0012] Found 257 antenna violations.
   [INFO GRT-0015] Inserted 382 diodes.
   groute: after antenna repair at 8.196 ns: setup WNS -0.831 ns TNS -12.51 ns (slow), hold WNS 0.123 ns (slow) 0.001 ns (fast)
   antennas: 0 nets over the held margins
   [INFO ANT-0002] Found 40 net violations.
   [INFO GRT-0015] Inserted 47 diodes.
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   antennas: 0 nets over the held margins
   electrical: repaired, new wires estimated at 8.196 ns: setup WNS 0.018 ns TNS 0.00 ns (slow), hold WNS 0.067 ns (slow) 0.051 ns (fast), 0 slew or capacitance violations

Global routing repaired antennas in four iterations with 418 diodes and
200 jumpers (the run of commit d06a1d8 put in 323 diodes and 177 jumpers
there), and detailed routing in two rounds with 53 more diodes. The post-route
rounds added 2. Global routing ended with no overflow and detailed routing
with 0 violations. The final base holds 4,808 macro diodes and 473 diodes
from antenna repair, against 369 in the run of commit d06a1d8, and 61,565
placed cells. Every stage counted 0 nets over the kit's limit after it
put the kit's gate areas back.

.. code-block:: text

   SIGNOFF PASS icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Base at 8.51 ns: setup +0.352 ns at slow (func and mbist), hold +0.016 ns
at slow (func and mbist, ``u_mbist.data_bit_reg`` to ``A_BIST_DIN[37]`` of
``u_pilot_ram_b0_k0``) and +0.051 ns at fast, IR drop 0.132% (VDD) and
0.118% (VSS), 85.1 mW, standard-cell area 1,081,578 um2. The electrical
round's estimate had that hold path at +0.067 ns, so the extraction took
51 ps from it. The routed base met 8.196 ns (+0.038 ns), and the first ECO
round added two hold cells on ``u_mbist.data_bit`` (``make touched``: 2 of
61,565 instances). ECO revision at 8.196 ns: setup +0.038 ns, hold
+0.051 ns at fast and +0.068 ns at slow, IR drop 0.137% and 0.122%,
88.3 mW. Every own check and fault run passed on both revisions, and the
abstracts are equal.

The strict reading of both GDS files of this run (4 threads, 23 minutes
each):

.. code-block:: text

   antenna_strict: build/flow/6_final.gds read in 1375 s
   antenna_strict: 31 rules, 0 markers
   antenna_strict: PASS
   antenna_strict: build/eco/6_final.gds read in 1383 s
   antenna_strict: 31 rules, 0 markers
   antenna_strict: PASS

The GDS streamed from the detailed routing stage of this run, read the
same way before the post-route rounds, also gave 0 markers.

========================================  ==============  ==============
figure                                    commit d06a1d8  commit 271ca5c
========================================  ==============  ==============
strict reading, base GDS (markers)        16              0
strict reading, ECO GDS (markers)         16              0
worst strict ratio                        205.2           under 200
diodes from antenna repair, base          369             473
placed cells, base                        61,481          61,565
setup at 8.51 ns, slow                    +0.326 ns       +0.352 ns
hold, worst                               +0.057 ns       +0.016 ns
ECO touched instances                     0               2
========================================  ==============  ==============

Not run
-------

- The kit's extra DRC rules, its density rules and ``signoff run
  --release`` were not run on the GDS files of either run.
- ``make diode-join-layers`` was not run on the layout of commit 271ca5c.
- The strict reading was not rerun on the release 2.1 GDS files, whose
  databases were not rebuilt here; the 246 above is from the run outside
  this project.
