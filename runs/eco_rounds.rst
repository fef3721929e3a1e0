ECO trial on the closure database
=================================

``make eco`` ran its three rounds on the routed database of the second
closure run (commit d57810d), with the scripts of commit 1169561 and the
setup repair of commit ec4d013 (buffer removal skipped). Each round reads a
fresh extraction with the corner scales, times func, mbist and scan_shift at
the slow, typical and fast corners (``eco/timing.tcl``), repairs with the
self-test strap free and scan enable held at 0, legalizes only new and
resized cells, routes the touched nets, fills again and writes the round.

.. code-block:: text

   eco: round 1 start at 8.196 ns: setup WNS -0.624 ns TNS -4.72 ns (slow) 2.185 ns (typical), hold WNS 0.040 ns (fast), 27 slew or capacitance violations
   eco: round 1 repaired, new wires estimated at 8.196 ns: setup WNS 0.234 ns TNS 0.00 ns (slow) 2.185 ns (typical), hold WNS 0.052 ns (fast), 27 slew or capacitance violations
   eco: round 2 start at 8.196 ns: setup WNS -0.199 ns TNS -0.68 ns (slow) 2.185 ns (typical), hold WNS 0.052 ns (fast), 27 slew or capacitance violations
   eco: round 2 repaired, new wires estimated at 8.196 ns: setup WNS 0.072 ns TNS 0.00 ns (slow) 2.185 ns (typical), hold WNS 0.052 ns (fast), 27 slew or capacitance violations
   eco: round 3 start at 8.196 ns: setup WNS 0.050 ns TNS 0.00 ns (slow) 2.185 ns (typical), hold WNS 0.052 ns (fast), 27 slew or capacitance violations
   route: 0 touched nets routed again

The starting point is the single group of the routed base at 8.196 ns
(runs: routed base timed at 8.196 ns): 12 endpoints in the canceller's fetch
control, all from ``u_delay.issue_index[9]_reg`` through two single-strength
buffers (``place10895`` and ``fanout27193``) on a net of 1.03 ns slew. Round
1 upsized one of them and added four hold cells and one antenna diode.
Routed and extracted again, the path read -0.199 ns instead of the
estimated +0.234 ns, because the repair sizes against the old wire and the
rerouted nets came out longer. Round 2 upsized the other buffer and reached
+0.050 ns. Round 3 found no setup or hold miss and changed nothing; it was
not passed through only because 27 slew and capacitance violations that the
repair cannot mend remain from the base.

=====================  ===========  ===========  ===========  ===========
func and mbist         base         round 1      round 2      round 3
=====================  ===========  ===========  ===========  ===========
setup WNS, slow        -0.624 ns    -0.199 ns    +0.050 ns    +0.050 ns
setup TNS, slow        -4.72 ns     -0.68 ns     0.00 ns      0.00 ns
setup WNS, typical     +2.206 ns    +2.206 ns    +2.206 ns    +2.206 ns
setup WNS, fast        +2.655 ns    +2.655 ns    +2.655 ns    +2.655 ns
hold WNS, fast         +0.040 ns    +0.053 ns    +0.053 ns    +0.053 ns
scan_shift hold, fast  +0.044 ns    +0.053 ns    +0.053 ns    +0.053 ns
cells touched          ---          6            1            0
=====================  ===========  ===========  ===========  ===========

Each column is the extraction at the start of the next round (the last from
the final extraction). Scan_shift setup stays above 18 ns at 40 ns.

``make touched`` against the base lists 7 of its 55,954 standard-cell
instances (0.01% against 4%): ``place10895`` and ``fanout27193`` resized from
sg13g2_buf_1 to sg13g2_buf_2, ``hold27207`` to ``hold27210`` added
(sg13g2_dlygate4sd3_1) and ``ANTENNA_507`` added. No register and no clock
cell was moved or resized.

The flow's timing of the base equalled the sign-off command's to the
picosecond (-0.624 ns, TNS -4.72 ns, hold +0.040 ns), so the ECO's own
figures can be compared with sign-off directly.

The ECO database was then signed off in the trial's scratch build:

.. code-block:: text

   signoff run signoff/icic_eco.toml -j 6 -D base_cells=55954 --out build/signoff/icic_eco
   PASS  frozen       4 of 4 items passed, 531 s
   PASS  slack        63 of 63 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 2058 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: period_ns=8.196 setup_slack_ns=0.050342 hold_slack_ns=0.05333 touched_pct=0.01251
   SIGNOFF FAIL icic_eco (not signed off): 23 passed; failed: gatesim, size, equiv, power, ir, clocks, electrical, record

Setup and hold pass at 8.196 ns in every mode and corner, and the ECO
netlist matches the frozen RTL (rtl). Electrical and clock-pin slew fail on
the base's pins, unchanged. Size, equivalence and the gate simulation of
the synthesized netlist stopped because the scratch build held no
``build/flow/synth.v``. Power and IR refused the workload run, which ran
the core clock at 8.51 ns; ``signoff/icic_eco.toml`` now passes the ECO
period to that run. The command's touched share (0.0125%, 7 cells) equals
``make touched``.

The four checks that could not run were run again once the synthesized
netlist was in place, with the workload at 8.196 ns:

.. code-block:: text

   signoff run signoff/icic_eco.toml --only size,equiv,power,ir -j 4 -D base_cells=55954 --out build/signoff/eco_rerun
   PASS  size         2 of 2 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  power        4 of 4 items passed, 376 s
   PASS  ir           2 of 2 items passed, 744 s
   figures: synth_cells=36600 power_mw=86.016

At 122 MHz the block draws 86.0 mW (33.2 mW in the clock network), and the
static drop is 0.144% on VDD and 0.119% on VSS. The ECO netlist is
equivalent to the synthesized netlist and matches the frozen RTL. Gate
simulation and the record were not run again. None of this is a whole
``make signoff`` of the ECO revision.

ECO rounds of the release candidate run
---------------------------------------

On the release candidate run (commit 23e35ab) the routed base already met 8.196 ns,
because the flow repairs the base at that period. Each of the three rounds
read a fresh extraction, timed every mode at the three corners, ran the
repairs, filled again and wrote its own database. None changed a cell.

.. code-block:: text

   eco: round 1 start at 8.196 ns: setup WNS 0.019 ns TNS 0.00 ns (slow) 2.284 ns (typical), hold WNS 0.004 ns (fast), 0 slew or capacitance violations
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: round 1 repaired, new wires estimated at 8.196 ns: setup WNS 0.019 ns TNS 0.00 ns (slow) 2.284 ns (typical), hold WNS -0.083 ns (fast), 0 slew or capacitance violations
   route: 0 touched nets routed again
   touched: 0 of 55710 standard-cell instances of the base (fill cells left out), 0.00% against at most 4.0%

The worst core_clk setup endpoints before and after each round are the
same: ``stream_data[22]_reg/D`` and ``stream_data[18]_reg/D`` at +0.02 ns,
then ``u_delay.issue_index[4]_reg/D`` at +0.18 ns. The three hold
endpoints under the margin of 0.05 ns are scan paths at the fast corner,
worst ``u_mbist.stage_fold[189]_reg/SCD`` at +0.004 ns. The hold repair
read -0.083 ns after the slew repair had replaced the extraction of about
20 nets with wire-load estimates (EST-0027), and added nothing; the next
round's extraction read +0.004 ns again.

========================  ===========  ===========  ===========
slack after each round    slow         typical      fast
========================  ===========  ===========  ===========
func, mbist: setup        +0.019 ns    +2.264 ns    +2.718 ns
func, mbist: hold         +0.106 ns    +0.045 ns    +0.004 ns
scan_shift: setup         +17.932 ns   +20.297 ns   +21.571 ns
scan_shift: hold          +0.108 ns    +0.045 ns    +0.004 ns
========================  ===========  ===========  ===========

ECO rounds of the release run
-----------------------------

On the release run (commit ca18eb9) the routed base met 8.196 ns with more
margin than before, setup +0.147 ns at slow in func and mbist and hold
+0.056 ns at fast, because the balanced tree narrowed the register skew
from 0.589 to 0.388 ns and the third post-route round repaired hold on a
clean extraction. Each of the three ECO rounds read a fresh extraction,
timed every mode at the three corners, ran the repairs, filled again and
wrote its own database. None found a miss or changed a cell.

.. code-block:: text

   eco: round 1 start at 8.196 ns: setup WNS 0.147 ns TNS 0.00 ns (slow) 2.284 ns (typical), hold WNS 0.056 ns (fast), 0 slew or capacitance violations
   eco: round 1 repaired, new wires estimated at 8.196 ns: setup WNS 0.147 ns TNS 0.00 ns (slow) 2.284 ns (typical), hold WNS 0.056 ns (fast), 0 slew or capacitance violations
   eco: round 3 repaired, new wires estimated at 8.196 ns: setup WNS 0.147 ns TNS 0.00 ns (slow) 2.284 ns (typical), hold WNS 0.056 ns (fast), 0 slew or capacitance violations
   touched: 0 added, 0 removed, 0 resized, 0 moved
   touched: 0 of 55830 standard-cell instances of the base (fill cells left out), 0.00% against at most 4.0%

The worst setup endpoint is ``stream_data[22]_reg/D`` from ``turn[0]_reg``
(+0.147 ns at slow), and the worst hold endpoint the A_DIN[56] input of the
pilot macro b2_k0 (+0.056 ns at fast). The repair's hold margin of 0.05 ns
holds on every path.

========================  ===========  ===========  ===========
after the last round      slow         typical      fast
========================  ===========  ===========  ===========
func, mbist: setup        +0.147 ns    +2.260 ns    +2.728 ns
func, mbist: hold         +0.123 ns    +0.086 ns    +0.056 ns
scan_shift: setup         +17.932 ns   +20.297 ns   +21.571 ns
scan_shift: hold          +0.195 ns    +0.118 ns    +0.061 ns
========================  ===========  ===========  ===========

The sign-off command's figures on the ECO database are the same to the
picosecond (setup +0.14692 ns, hold +0.055854 ns). The rounds' editing path
was last exercised on the trial database of commit d57810d (above).

Trials on base 1.1 at 7.95 ns
-----------------------------

Base 1.1 meets 8.196 ns, so the ECO of release 1.1 changed nothing. To run
the editing path on base 1.1, the rounds ran twice more in scratch folders
on a copy of the release 1.1 run's base 1.1, with ``eco_period`` set to
7.95 ns (125.8 MHz) in the scratch copy of ``flow/settings.tcl``. At that
period the base misses by 0.099 ns on two endpoints of the canceller's
output stream registers (``stream_data[22]_reg`` and
``stream_data[18]_reg``). Nothing in the repository runs at 7.95 ns.

The first trial used the rounds of commit 3a1ec16. Its setup repair sized
up two gates and swapped the inputs of two others:

.. code-block:: text

   eco: round 1 start at 7.950 ns: setup WNS -0.099 ns TNS -0.32 ns (slow) ...
   eco: round 1 repaired, new wires estimated at 7.950 ns: setup WNS 0.197 ns TNS 0.00 ns (slow) ...
   route: 7 touched nets routed again
   eco: round 2 start at 7.950 ns: setup WNS -0.494 ns TNS -0.49 ns (slow) ...
   eco: round 3 start at 7.950 ns: setup WNS -0.150 ns TNS -0.15 ns (slow) ...
   eco_timing: after the last round func slow, core_clk at 7.950 ns: setup WNS -0.203 ns ...

The swap is estimated on the old wires, but each swapped pin leaves its net
with a wire to the wrong pin, so the router redid both nets of each swapped
gate. One of them was ``_34360_`` (sg13g2_a22oi_1), the last gate before
``stream_data[22]_reg``. Its input net from ``_34357_`` came back longer,
through Metal5, and its load rose from 46 to 59 fF, which raised the slew
at ``_34357_/Y`` from 1.03 to 1.28 ns. The path fell from -0.10 to
-0.49 ns. Rounds 2 and
3 swapped the pins back and forth and ended at -0.203 ns. The rounds'
route count missed the swapped nets because it follows new, resized and
moved cells only, and the touched list did not count a swap at all.

Commit 6925f13 runs the rounds' setup repair with ``-skip_pin_swap`` and
lists an instance whose nets moved to other pins as ``rewired`` in the
touched list (``make touched-fault`` now also swaps the inputs of one NAND
gate and must see it listed). The second trial, with those rounds:

.. code-block:: text

   eco: round 1 start at 7.950 ns: setup WNS -0.099 ns TNS -0.32 ns (slow) ...
   eco: round 1 repaired, new wires estimated at 7.950 ns: setup WNS 0.191 ns TNS 0.00 ns (slow) ...
   route: 9 touched nets routed again
   eco: round 2 start at 7.950 ns: setup WNS 0.192 ns TNS 0.00 ns (slow) ...
   touched: 0 added, 0 removed, 3 resized, 0 moved, 0 rewired
   touched: 3 of 55830 standard-cell instances of the base (fill cells left out), 0.01% against at most 4.0%

======================  ==============  ==============
after the last round    first trial     second trial
======================  ==============  ==============
setup, slow             -0.203 ns       +0.192 ns
hold, fast              +0.056 ns       +0.056 ns
scan_shift hold, fast   +0.061 ns       +0.061 ns
router violations       0               0
touched                 2 resized,      3 resized
                        1 rewired
======================  ==============  ==============

The estimate of the second trial held on the extraction to the picosecond,
and no register or clock cell changed. The same rounds at 8.196 ns on the
same copy of base 1.1 gave a DEF and a netlist equal byte for byte to those
of the release 1.1 run's ECO revision, so the change leaves ECO 1.1 as it
is. With the new count, the ECO revision of that run still lists 0 touched
instances (0 rewired), and the ECO against the 1.0 base lists none either:
the two pins of the metal-only fix moved to another net, which the count
leaves to the mask compare. The trials' databases were not signed off.

The base flow's own post-route repair (``flow/post_route.tcl``) still
allows pin swaps. It belongs to the frozen 1.0 flow, whose database must
equal the 1.0 release digest, and its swapped nets are routed again by the
router, as in the first trial; sign-off's LVS and routing checks passed on
its output.
