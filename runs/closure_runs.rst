Closure runs after the self-test change
=======================================

Whole runs, ``make signoff SIGNOFF_ARGS=--record`` each in a clean
clone, carried the self-test change and the closure fixes. The first, on commit
478ee64, ran through to the own checks in 125 minutes. Its misses led to
commit 05c5a12. Its run was stopped in the second repair round after
detailed routing, when the session ended; on its routed database the
macro clock pins showed up to 0.66 ns of slew on leaf buffers shared by
macros up to 1,000 um apart, which the macro branch now avoids with a leaf
buffer at each macro.

First closure run (commit 478ee64)
----------------------------------

.. code-block:: text

   post_route: routed at 8.196 ns: setup WNS -0.747 ns TNS -1.70 ns (slow), hold WNS -0.021 ns (slow) -0.111 ns (fast), 15 slew or capacitance violations
   post_route: repaired, new wires estimated at 8.196 ns: setup WNS 0.009 ns TNS 0.00 ns (slow), hold WNS 0.064 ns (slow) 0.051 ns (fast), 13 slew or capacitance violations
   fail setup/func/slow_1p08V_125C: -0.90542 ns (at least 0), u_mbist.compare_expected_reg/Q to u_mbist.wide_stage[4].mismatch_reg/D; 1 of 19119 endpoints miss
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_hclk/X 32 (at most 8), clkbuf_0_u_cancel.coef_clk/X 32 (at most 8)
   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_delay.u_delay_ram_1.u_macro/A_DIN[10] 1.413 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst coef_bist_word[5]_reg/Q 335.2 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 324.81 ps (at most 150), u_delay.word[68]_reg/CLK; 41 of 7640 pins over

The sign-off command gave SIGNOFF FAIL with 26 checks passing. Hold passed
in every mode and corner (worst +0.045 ns at fast), so the repair on the
extraction closed the scan-shift misses of the second run. Each remaining
miss had one cause:

- Setup. The compare stages took the expected value from one register in
  the controller, which drove 896 XOR inputs at all 14 macros, so the path
  from it through the 64-input OR of a far stage crossed the die in one
  cycle. Commit 05c5a12 does not change this; the fix, a copy of the
  expected value beside each stage, came after it (see below).
- Fanout. The tree builder drove the hclk root and four small gated trees
  from one buffer with up to 32 sinks, against the Liberty's limit of 8,
  which sign-off holds on clock nets too. Commit 05c5a12 splits every such
  net by position after the tree is built (14 buffers).
- Slew at the delay-line macros. The two macros' write-data and mask
  registers were loaded every cycle with the same value, so synthesis merged
  them, and one register drove both macros' pins, which face away from each
  other, by a net routed round the pair (1.41 ns at A_DIN[10]). Commit
  05c5a12 loads each macro's registers only on its own writes.
- Clock-pin slew. The capture registers of the north delay-line macro were
  placed south of the pair, next to their loads, while their clock tree
  started at the gate on the north side. The fix, capture registers moved to
  their macro's pins after global placement, came after commit 05c5a12.

The own checks: ``make clock-report`` ran at all three corners and failed
the clock budget on register skew (0.621 ns at slow against 0.41 ns) and
the macro branch lead (0.357 ns against 0.4 to 0.6 ns), while insertion fell
from 3.30 to 2.39 ns, the gated branches came within 0.050 ns of the free
ones and the port registers within 0.078 ns of the mean. ``make
check-layout`` stopped on a wire query that the installed OpenROAD does not
have; the layout check no longer repeats the sign-off command's layer check
on wires. ``make reset-x-sim`` and its fault run stopped at compilation,
because Icarus Verilog cannot parse a chained string method in the new
macro models; the models now use a plain assignment. The scan shift
simulation and its fault run passed.

======================================  ==============  ========================  ========================
Item (sign-off, 8.51 ns)                second run      first closure             second closure
======================================  ==============  ========================  ========================
setup WNS, slow                         -0.792 ns       -0.905 ns                 -0.310 ns
setup endpoints missed                  1               1                         8
hold WNS, fast                          -0.019 ns       +0.045 ns                 +0.040 ns
slew / capacitance / fanout pins, slow  15 / 5 / 0      9 / 8 / 5                 15 / 12 / 0
clock-pin slew, typical                 331.3 ps        324.8 ps                  334.3 ps
port register skew, slow                0.291 ns        0.254 ns                  0.226 ns
mean insertion, slow (clock report)     3.302 ns        2.393 ns                  2.698 ns
register skew, slow (clock report)      0.751 ns        0.621 ns                  0.648 ns
gated minus free branches, slow         -0.247 ns       +0.050 ns                 +0.041 ns
power, IR drop VDD / VSS                88.1 mW, 0.11%  82.6 mW, 0.066% / 0.096%  82.9 mW, 0.139% / 0.114%
placed cells, utilization               58,741, 59.1%   56,092, 57.7%             55,954, 57.8%
DRC, LVS, routing, antennas             pass            pass                      pass
======================================  ==============  ========================  ========================

Second closure run (commit d57810d)
-----------------------------------

.. code-block:: text

   post_route: round 1 routed at 8.196 ns: setup WNS 0.106 ns TNS 0.00 ns (slow), hold WNS 0.020 ns (slow) -0.097 ns (fast), 11 slew or capacitance violations
   post_route: round 2 routed at 8.196 ns: setup WNS -3.000 ns TNS -509.76 ns (slow), hold WNS 0.149 ns (slow) 0.049 ns (fast), 44 slew or capacitance violations
   fail setup/func/slow_1p08V_125C: -0.3095 ns (at least 0), u_delay.issue_index[9]_reg/Q to u_cancel.fetch[0]_reg/D; 8 of 19199 endpoints miss, by 1.444 ns in all
   fail slew/func/slow_1p08V_125C: 15 pins over; worst place13685/A 2.757 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_pilot_store.macro_address[25]_reg/Q 433.3 fF (at most 300), fanout27194/X 404.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 334.3 ps (at most 150), u_mbist.stage_fold[298]_reg/CLK; 6 of 7680 pins over
   note: antenna diodes count as capacitance, and not as fanout

The run took 152 minutes and gave SIGNOFF FAIL with 26 checks passing. The
self-test path of the first closure run is gone: the per-stage copies of the
expected value met timing, and no self-test endpoint is among the misses.
Fanout and the delay-line write data passed. Hold passed everywhere (worst
+0.040 ns, fast). Every own check passed except the clock report.

The first post-route round made things worse. Global routing had inserted
397 antenna diodes, and the repair counted them as fanout. It found 16
nets over the limit of 8 and split them with ``sg13g2_buf_1`` cells. New
nets carry no extracted parasitics, so the repair sized those buffers as if
they had no wire. Routed, the buffers drove up to 1,200 um. The result was
4 ns slews on the scan enable's branches, 400 fF loads, and the setup miss
through ``fanout27098`` (1.03 ns slew) on the path from
``u_delay.issue_index[9]_reg``. The sign-off command counts a diode as load
capacitance and not as fanout. Since commit 1169561 the post-route and ECO
repairs hold such nets. The same commit's extraction writes one SPEF per
corner, scaled as sign-off scales it, because the flow had read the
unscaled file at every corner.

The clock-pin slew came from one leaf buffer of a self-test stage, left
350 um from its six registers where the tree builder's topology put it.
Since commit 203d007 the flow moves each leaf buffer that lies more than
40 um from its sinks' centroid onto that centroid (158 on this run's
placement). The register ``u_pilot_store.macro_address[25]_reg`` drives a
placement buffer about 900 um away, and the capacitance on that net was not
repaired in either post-route round. Its cause was not found.

The clock report failed register skew (0.648 ns against 0.41 ns) and the
macro branch lead (0.346 ns against 0.4 to 0.6 ns). The gated and free
branches came within 0.041 ns of each other. Most of the skew sits inside
the gated branches (0.648 ns), while the free branches spread 0.243 ns.

Cell count by kind
~~~~~~~~~~~~~~~~~~

Standard cells of this run's databases, from ``make cell-count`` (macros and
fill apart). The ECO's share of touched instances is counted against the
routed total.

====================  =======  ======  ======  =========  =======  ========  ======
Kind                  synth    place   tree    gl. route  route    post-rt.  final
====================  =======  ======  ======  =========  =======  ========  ======
logic                 28,851   28,843  28,843  28,843     28,843   28,843    28,843
scan flip-flops       7,680    7,680   7,680   7,680      7,680    7,680     7,680
clock buffers         0        0       2,401   2,401      2,401    2,401     2,401
clock gates           67       67      67      67         67       67        67
hold cells            0        0       985     1,016      1,016    1,091     1,091
repair buffers        0        6,749   6,945   7,621      7,621    7,655     7,655
port buffers          0        543     543     543        543      543       543
tie cells             2        7,168   7,168   7,168      7,168    7,168     7,168
antenna diodes        0        0       0       397        465      506       506
total                 36,600   51,050  54,632  55,736     55,804   55,954    55,954
====================  =======  ======  ======  =========  =======  ========  ======

The 7,166 tie cells that appear at placement tie the reset pins of the
flip-flops without a reset, because every scan flip-flop of the kit has one.

Run of commit 1169561
---------------------

The third whole run, of commit 1169561, stopped in its first post-route
round: the setup repair's rebuffering could not build the tree of the
self-test enable net ``u_coef_store.u_coef_ram_b0.bist_memory_enable`` from
the guides it had read back (RSZ-0074). Commit 725b0a4 makes both
post-route rounds, and the ECO, size cells only. The post-route stage was
then run again with that commit on the same routed database:

.. code-block:: text

   repair: 16 nets over the fanout limit only by antenna diodes held from the repair
   post_route: round 1 routed at 8.196 ns: setup WNS -0.082 ns TNS -0.18 ns (slow), hold WNS 0.010 ns (slow) -0.074 ns (fast), 17 slew or capacitance violations
   post_route: round 2 routed at 8.196 ns: setup WNS 0.140 ns TNS 0.00 ns (slow), hold WNS 0.152 ns (slow) 0.051 ns (fast), 17 slew or capacitance violations

=====================================  ===================  ===================
After the first post-route round       commit d57810d       commit 725b0a4
=====================================  ===================  ===================
setup WNS at 8.196 ns, slow            -3.000 ns            +0.140 ns
hold WNS, fast                         +0.049 ns            +0.051 ns
slew or capacitance violations         44                   17
=====================================  ===================  ===================

These are the flow's own figures with every mode strap free (scan enable
paths included) on the scaled extraction. The remaining 17 violations are
not mended by the post-route repair, which finds no parasitics for the
wires it would add (EST-0027). After fill, the sign-off command's slack,
clock and electrical checks were run on it:

.. code-block:: text

   signoff run signoff/icic.toml --only slack,clocks,electrical -j 8 --out build/signoff/partial
   PASS  slack        63 of 63 items passed, 209 s
   OPEN  clocks       21 of 24 items passed, 430 s
         fail slew/func/typ_1p20V_25C: 332.38 ps (at most 150), u_mbist.stage_fold[298]_reg/CLK; 6 of 7680 pins over
   OPEN  electrical   10 of 28 items passed, 208 s
         fail slew/func/slow_1p08V_125C: 5 pins over; worst place13685/A 2.902 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_pilot_store.macro_address[25]_reg/Q 455.6 fF (at most 300)
   figures: period_ns=8.51 setup_slack_ns=0.68802 hold_slack_ns=0.052018

Setup and hold now pass at 8.51 ns in every mode and corner (+0.688 ns and
+0.052 ns). The clock-pin slew is the far leaf buffer, which this run's tree
still had (the move of commit 203d007 came after it). The electrical misses
left are the pilot store's macro address registers, which drive placement
buffers up to 900 um away, and A_DIN[22] of the south delay-line macro.

Run of commit e5cf243
---------------------

The fourth whole run, of commit e5cf243 (leaf buffers moved to their sinks,
post-route repair sizing cells only), ran through both revisions in a clean
clone. The base:

.. code-block:: text

   post_route: round 2 routed at 8.196 ns: setup WNS 0.098 ns TNS 0.00 ns (slow), hold WNS 0.151 ns (slow) 0.034 ns (fast), 13 slew or capacitance violations
   OPEN  electrical   16 of 28 items passed, 180 s
         fail slew/func/slow_1p08V_125C: 6 pins over; worst _54349_/A 2.586 ns (at most 2.507), _54362_/A 2.586 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst delay_bist_word[31]_reg/Q 408.2 fF (at most 300), u_pilot_store.macro_address[19]_reg/Q 393.1 fF (at most 300)
   PASS  slack        63 of 63 items passed, 182 s
   OPEN  clocks       21 of 24 items passed, 405 s
         fail slew/func/typ_1p20V_25C: 150.37 ps (at most 150), u_mbist.stage_fold[126]_reg/CLK; 1 of 7680 pins over
   figures: ... power_mw=82.905 period_ns=8.51 setup_slack_ns=0.52653 hold_slack_ns=0.050555 ...
   SIGNOFF OPEN icic (not signed off): 27 passed; open: clocks, electrical

Every other check passed, and every own check but the clock report
(register skew 0.692 / 0.434 / 0.296 ns and macro branch lead 0.262 /
0.165 / 0.111 ns at slow / typical / fast, extracted). The leaf-buffer move
took the clock-pin slew from 334.3 ps on six pins to 150.37 ps on one.

Diagnosis and fixes, in commits 77c5f68 and 7d67e16:

- Capacitance and slew. The seven capacitance pins are single-strength
  registers and placement buffers that drive long routed nets (the
  register ``u_pilot_store.macro_address[25]_reg`` of the run before sits
  at (828, 1278) um and drives ``A_ADDR[7]`` of its macro at about
  (1427, 1614) um through a placement buffer beside the pin), and the slew
  pins are their far loads. The post-route repair reported the violations
  but changed nothing: it would buffer them, and it finds no parasitics for
  the new wires (EST-0027). The post-route rounds now size up the driver of
  each remaining violator to the next strength of its family, checked again
  on the extraction. On this run's routed database it sized seven cells and
  left no violator.
- Clock-pin slew. The one pin over belongs to a leaf net of a self-test
  stage whose four registers lay 835 um apart, with the leaf buffer moved
  to their centroid. Leaf nets whose registers span more than 300 um are
  now split by position into groups of at most 120 um, each behind its own
  buffer (seven nets, 19 buffers on this placement).
- Register skew. The gated branches behind CTS delay chains arrived up to
  0.46 ns after the free branches on the extraction (0.39 ns on the
  estimate). Late gates are now hoisted up their clock paths (see the clock
  tree record): 0.566 to 0.381 ns on this placement's estimate. The
  extraction adds to the skew (0.566 ns estimated against 0.692 ns routed,
  because the estimate slows the free branches' long wires more than the
  delay cells), so the routed figure is expected above the budget of 0.41
  ns at slow.
- Macro branch lead. It fell from the estimate to the extraction by 0.16,
  0.11 and 0.08 ns at slow, typical and fast, below the budget at all three.
  The branch now aims at 0.7 ns on the estimate with a strength-8 root
  (0.674, 0.434 and 0.298 ns on the estimate, against windows of 0.40 to
  0.60, 0.28 to 0.45 and 0.20 to 0.35 ns).

The routed base met 8.196 ns already (setup +0.213 ns at slow in every
mode, hold +0.051 ns at fast), because the flow repairs at the ECO period.
The ECO's three rounds found nothing to repair: 0 of 55,942 instances
touched.

Run of commit 7d67e16
---------------------

The fifth whole run, of commit 7d67e16 (late clock gates hoisted, leaf nets
split by span, macro branch aimed at 0.7 ns, drivers of post-route
violators sized up), in a clean clone. Before its ECO half started, the
checkout took commits ac68434 and 7faf076, which change only the
touched-instance fault run, the ECO's layout check, the pending list and
run records; the flow's scripts and settings are those of 7d67e16.

.. code-block:: text

   cts: 7 leaf nets split by position with 19 buffers
   cts: 39 clock gates hoisted, 14 buffers left without load removed
   cts: sg13g2_buf_1 in front of the macro branch, lead now 0.713 ns
   post_route: round 1 routed at 8.196 ns: setup WNS 0.111 ns TNS 0.00 ns (slow), hold WNS -0.153 ns (slow) -0.130 ns (fast), 19 slew or capacitance violations
   repair: 11 drivers of slew or capacitance violators sized up, 0 violators left
   post_route: round 2 routed at 8.196 ns: setup WNS 0.019 ns TNS 0.00 ns (slow), hold WNS 0.106 ns (slow) 0.009 ns (fast), 0 slew or capacitance violations
   FAIL  electrical   28 of 30 items passed, 181 s
         fail pending/slew/*: nothing fails under the pending row icic:electrical:slew/*: remove the row
         fail pending/capacitance/*: nothing fails under the pending row icic:electrical:capacitance/*: remove the row
   FAIL  clocks       24 of 25 items passed, 382 s
         fail pending/slew/*: nothing fails under the pending row icic:clocks:slew/*: remove the row
   figures: ... power_mw=82.525 period_ns=8.51 setup_slack_ns=0.33267 hold_slack_ns=0.004462 ...
   SIGNOFF FAIL icic (not signed off): 27 passed; failed: clocks, electrical

Every check of the design passed: slew and capacitance in every mode and
corner, clock-pin slew (145.3 ps at typical), setup +0.333 ns and hold
+0.004 ns at 8.51 ns. The verdict failed only on the three pending rows
that nothing failed under any more, which commit 7faf076 removes. The clock
report passed every figure but register skew:

=====================================  ============  ============  ============
Clock report, extracted                slow          typical       fast
=====================================  ============  ============  ============
core_clk mean insertion                2.858 ns      1.828 ns      1.258 ns
core_clk register skew                 0.589 ns      0.394 ns      0.277 ns
register skew budget                   0.41 ns       0.30 ns       0.25 ns
gated minus free branches              +0.013 ns     -0.002 ns     -0.021 ns
port registers from the mean           0.103 ns      0.070 ns      0.053 ns
macro branch lead                      0.572 ns      0.366 ns      0.249 ns
macro branch lead budget               0.40-0.60 ns  0.28-0.45 ns  0.20-0.35 ns
hclk mean insertion                    0.745 ns      0.468 ns      0.303 ns
hclk register skew                     0.036 ns      0.023 ns      0.018 ns
=====================================  ============  ============  ============

Against the run of commit e5cf243, register skew fell from 0.692 to
0.589 ns at slow and the macro lead rose from 0.262 to 0.572 ns. The skew
that is left is the late gated branches again (the estimate's residue of
up to 0.08 ns per gate grows on the extraction), with the free branches
spread over 0.25 ns. It stays open in the pending list.

The post-route hold repair of the second round reported a worse hold after
it than before (+0.009 ns routed, -0.145 ns after the repair, with no cell
changed), an artifact of the repair's own re-estimate on nets whose driver
the round had resized; the extraction of the final database gave +0.004 ns
at fast. The repair's margin of 0.05 ns was therefore not kept on that
path (``u_mbist.stage_fold[189]_reg/SCD``), which is listed as a weakness.

The routed base met 8.196 ns (setup +0.019 ns at slow in func and mbist,
hold +0.004 ns at fast), so each of the three ECO rounds found nothing to
repair and passed the database through.

Cell count by kind of this run (``make cell-count``; macros and fill apart):

====================  =======  ======  ======  =========  =======  ========  ======
Kind                  synth    place   tree    gl. route  route    post-rt.  final
====================  =======  ======  ======  =========  =======  ========  ======
logic                 28,851   28,843  28,843  28,843     28,843   28,843    28,843
scan flip-flops       7,680    7,680   7,680   7,680      7,680    7,680     7,680
clock buffers         0        0       2,383   2,383      2,383    2,383     2,383
clock gates           67       67      67      67         67       67        67
hold cells            0        0       858     951        951      1,036     1,036
repair buffers        0        6,749   6,926   7,594      7,594    7,594     7,594
port buffers          0        543     543     543        543      543       543
tie cells             2        7,168   7,168   7,168      7,168    7,168     7,168
antenna diodes        0        0       0       340        391      396       396
total                 36,600   51,050  54,468  55,569     55,620   55,710    55,710
====================  =======  ======  ======  =========  =======  ========  ======

Release candidate run (commit 23e35ab)
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7faf076,
with the ECO round script of commit 23e35ab taken in before the ECO half
began (the two commits differ in no other file that the build or the
sign-off command reads). It took 124 minutes. Its base and ECO DEF files
are byte for byte those of the run of commit 7d67e16, and every figure of
the base repeats that run's.

.. code-block:: text

   SIGNOFF PASS icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: clock-report failed on the base
   signoff: clock-report failed on the ECO

Then, on the same build folder:

.. code-block:: text

   signoff run signoff/icic.toml --release -j 4 --out build/signoff/release_icic
   SIGNOFF PASS icic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/icic_eco.toml --release -j 4 -D base_cells=55710 --out build/signoff/release_icic_eco
   SIGNOFF PASS icic_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check and fault run passed on both databases except the clock
report, which failed register skew as on the run of commit 7d67e16.
Release 1.0 was first named at this commit; it moved to commit ca18eb9
once the clock report passed there (below).

Release run (commit ca18eb9)
----------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ca18eb9,
which adds the balance of the clock branches on the extraction to the
post-route rounds (runs: clock tree). It took 115 minutes, 86 of them up to
the base's sign-off verdict. Every stage up to detailed routing repeated the
run of commit 23e35ab to the printed figure; from the first post-route round
on, every figure repeated the trial of the balance on that run's routed
database.

.. code-block:: text

   clock_balance: registers 2.792 to 3.402 ns, skew 0.611 ns, free branches' mean 2.996 ns (slow, extracted)
   clock_balance: 32 hoisted, 5 buffers left without load removed, 27 delay cells added, 61 clock nets rewired; predicted registers 2.792 to 3.126 ns, skew 0.334 ns
   clock_balance: registers 2.782 to 3.191 ns, skew 0.409 ns, free branches' mean 2.998 ns (slow, extracted)
   clock_balance: 26 hoisted, 5 buffers left without load removed, 56 delay cells added, 95 clock nets rewired; predicted registers 2.812 to 3.191 ns, skew 0.379 ns
   post_route: round 3 routed at 8.196 ns: setup WNS 0.147 ns TNS 0.00 ns (slow), hold WNS 0.123 ns (slow) 0.020 ns (fast), 0 slew or capacitance violations
   SIGNOFF PASS icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_report: PASS every figure inside the clock budget at slow
   clock_report: PASS every figure inside the clock budget at typ
   clock_report: PASS every figure inside the clock budget at fast
   touched: 0 of 55830 standard-cell instances of the base (fill cells left out), 0.00% against at most 4.0%
   SIGNOFF PASS icic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check and fault run passed on both databases (clock-report,
check-layout, scan-sim, reset-x-sim, views-check and their fault runs, and
touched with its fault run on the ECO), and the make target ended with
status 0.

===========================================  ==================  ==================
figure (sign-off command unless stated)      commit 23e35ab      commit ca18eb9
===========================================  ==================  ==================
setup at 8.51 ns, slow, func and mbist       +0.333 ns           +0.461 ns
setup at 8.196 ns (ECO revision)             +0.019 ns           +0.147 ns
hold, fast                                   +0.004 ns           +0.056 ns
register skew, clock report, slow            0.589 ns            0.388 ns
register skew, typical / fast                0.394 / 0.277 ns    0.252 / 0.169 ns
gated minus free branches, slow              +0.013 ns           -0.012 ns
port-register skew, slow                     0.246 ns            0.173 ns
clock-pin slew, typical                      145.3 ps            145.4 ps
clock buffers (cell count)                   2,383               2,456
hold cells (cell count)                      1,036               1,083
power, base / ECO                            82.5 / 85.7 mW      83.0 / 86.1 mW
===========================================  ==================  ==================

The worst hold path is now ``u_pilot_store.g_din[2].real_extended[8]_reg``
to the A_DIN input of the pilot macro b2_k0 at the fast corner
(+0.056 ns), and the worst scan path +0.061 ns. The scan path that held
+0.004 ns in the run of commit 23e35ab is repaired: the third post-route
round repairs on an extraction in which no net's parasitics were replaced
by an estimate.

Then, on the same build folder:

.. code-block:: text

   signoff run signoff/icic.toml --release -j 4 --out build/signoff/release_icic
   SIGNOFF PASS icic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/icic_eco.toml --release -j 4 -D base_cells=55830 --out build/signoff/release_icic_eco
   SIGNOFF PASS icic_eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules passed on both GDS files of this run (runs: extra
DRC rules).

Cell count by kind of this run (``make cell-count``; macros and fill apart):

====================  =======  ======  ======  =========  =======  ========  ======
Kind                  synth    place   tree    gl. route  route    post-rt.  final
====================  =======  ======  ======  =========  =======  ========  ======
logic                 28,851   28,843  28,843  28,843     28,843   28,843    28,843
scan flip-flops       7,680    7,680   7,680   7,680      7,680    7,680     7,680
clock buffers         0        0       2,383   2,383      2,383    2,456     2,456
clock gates           67       67      67      67         67       67        67
hold cells            0        0       858     951        951      1,083     1,083
repair buffers        0        6,749   6,926   7,594      7,594    7,594     7,594
port buffers          0        543     543     543        543      543       543
tie cells             2        7,168   7,168   7,168      7,168    7,168     7,168
antenna diodes        0        0       0       340        391      396       396
total                 36,600   51,050  54,468  55,569     55,620   55,830    55,830
====================  =======  ======  ======  =========  =======  ========  ======

The ECO's share of 4% is counted on the final 55,830 standard cells.
``runs/signoff.csv`` and ``runs/layout.png`` are from this run.
