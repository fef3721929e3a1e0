Release 2.1: the pilot store ring in place of the restart hold
==============================================================

Release 2.0 held the first round of a symbol after a restart while the
regression engine still worked on the symbol before. That removed the
corruption of the old symbol's last grid points, but it stopped the carrier
inputs for about 660 cycles after every restart, so an 8K extended symbol
that followed a restart took 28,312 cycles against the interface's 27,652
and the requirement of under 28,000. Release 2.1 removes the cause and the
hold, and lays both revisions out again from the new RTL.

Cause and mend
--------------

``icic_pilot`` numbered each symbol's pilots from the fixed base of its slot
(0, 580 or 1160), and the slot advanced at every usable symbol. The first
symbol after a restart therefore wrote into the slot that ``icic_regress``
still read as age 2 for the grid points released by the last carrier of the
symbol before, and with a shorter pilot period or a smaller FFT it reached
those entries first. The sweep of those grid points lasts about 640 cycles.

The store of each branch is now a ring of 2048 entries. A symbol's pilots
take the entries that follow the last pilot of the usable symbol before,
modulo 2048, and the three slot registers keep each stored symbol's base
entry next to its first pilot and rho. The three stored symbols take at
most 3 x 577 = 1,731 entries, which leaves at least 317 free entries above
the newest symbol, while the new symbol writes at most 15 pilots per branch
during the old sweep. The macros read entry 2047 with entry 0 in one cycle
already, since the even bank's address wraps, so the store itself did not
change. ``restart_hold`` of ``icic_input`` and ``busy`` of ``icic_regress``
are removed. The change adds 33 flops (7,713 in all).

Bench runs
----------

The new run ``restart_period`` offers six 8K extended symbols back to back
with every sink ready, writes CONFIG with PATTERN 1 at carrier 3000 of the
fourth symbol and reports each symbol's period on branch 0. On the release
2.0 RTL, rebuilt from ``tests/release_2_0_rtl.patch``:

.. code-block:: text

   [943.687 us] symbol 3 period 27652 cycles
   [1184.622 us] ERROR: symbol 4 period 28312 cycles, expected 27652
   165912 carriers checked, 167942 crossing-bus words checked, 1 errors

On the ring every period after the first is 27,652 cycles, and every
carrier matches the model:

.. code-block:: text

   [943.687 us] symbol 3 period 27652 cycles
   [1179.005 us] symbol 4 period 27652 cycles
   [1179.005 us] 5 symbol periods on branch 0, longest 27652 cycles

The first symbol of the run meets empty skid buffers and takes 27,647
cycles, which the run allows for that symbol alone. ``restart_pattern``
(restarts from P = 96 to P = 12 right after a symbol) passes on the ring
with no hold: the first 8 carriers after each restart are taken in 27 to 28
cycles, where release 2.0 took 656. It still fails on the release 1.1 RTL
(``symbol 4, carrier 760``), as do ``source_pause``, ``source_pause_isdbt``
and ``selftest_status``. The sign-off bench, coverage and mutants passed on
the new RTL (16 of 16 items, mutants 2 of 2), and ``make prove-input``
passed.

Not run: a change of FFT_MODE from 8K extended to 1K with the 1K symbols
queued, which gave 4,031 cycles for the first 1K symbol on release 2.0. The
ring covers it by the same argument, but no bench run measures it.

First layout run
----------------

The first run started as one ``make signoff`` in a clean clone of commit 284b2e1
with an empty build folder. Synthesis gave 36,786 standard cells (7,713
flip-flops) and 14 macros. The stages at 8.196 ns, the period that the flow
repairs to:

.. code-block:: text

   repair: all modes after legalization: setup WNS -0.290 ns TNS -11.68 ns (slow), hold WNS 0.087 ns (slow) 0.045 ns (fast)
   groute: after antenna repair at 8.196 ns: setup WNS -0.880 ns TNS -9.33 ns (slow), hold WNS 0.109 ns (slow) -0.015 ns (fast)
   post_route: round 1 routed at 8.196 ns: setup WNS -0.464 ns TNS -0.58 ns (slow), hold WNS 0.063 ns (slow) -0.015 ns (fast), 12 slew or capacitance violations
   post_route: round 2 routed at 8.196 ns: setup WNS -0.569 ns TNS -2.87 ns (slow), hold WNS 0.092 ns (slow) 0.015 ns (fast), 3 slew or capacitance violations
   post_route: round 3 routed at 8.196 ns: setup WNS -0.120 ns TNS -0.12 ns (slow), hold WNS 0.092 ns (slow) 0.049 ns (fast), 2 slew or capacitance violations
   electrical: routed at 8.196 ns: setup WNS -0.111 ns TNS -0.11 ns (slow), hold WNS 0.092 ns (slow) 0.051 ns (fast), 2 slew or capacitance violations

Far clock sinks
~~~~~~~~~~~~~~~

The electrical round found 13 clock pins over 0.17 ns of slew at slow on
five leaves and moved them, with their neighbours, behind one buffer per
leaf at the centre of the moved sinks. One leaf of ``u_mbist`` had far
sinks on both sides of a macro, ``stage_fold[122]`` at y = 918 um and
``stage_fold[109]`` and ``[110]`` at y = 1,578 um, so its buffer landed
between them and drove about 330 um each way. The clock report of that
base:

.. code-block:: text

   clock_report: FAIL core_clk register skew                            0.712 ns, budget 0.000 to 0.410 ns at slow
   clock_report: clock-pin slew at most 156.0 ps (u_mbist.stage_fold[109]_reg/CLK)
   clock_report: FAIL clock-pin slew of registers and macros            0.156 ns, budget 0.000 to 0.150 ns at typ

The sign-off command did not run on that base, because ``--record`` and
``--release`` were given together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 672a090 groups the far sinks of a leaf by distance (within 120 um
of each other) and gives each group its own buffer. The run was stopped in
the ECO stage, the clone was moved to commit 672a090, and ``make signoff
SIGNOFF_ARGS=--record`` went on from the electrical round in the same
folder. The round now added 12 buffers on the five leaves, and the worst
clock-pin slew fell to 168.6, 124.4 and 97.6 ps at slow, typical and fast.

Base
~~~~

The sign-off command passed the base at 8.51 ns:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 349 s
   PASS  clocks       24 of 24 items passed, 871 s
   PASS  drc          3 of 3 items passed, 1678 s
   SIGNOFF PASS icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.237 ns at slow in func and mbist, hold +0.051 ns at fast, IR
drop 0.139% on VDD and 0.126% on VSS, and power 85.2 mW in the workload
run. Scan shift, reset, layout and views checks pass with their fault runs.
The clock report misses the register skew at every corner:

.. code-block:: text

   clock_report: FAIL core_clk register skew                            0.475 ns, budget 0.000 to 0.410 ns at slow
   clock_report: FAIL core_clk register skew                            0.348 ns, budget 0.000 to 0.300 ns at typ
   clock_report: FAIL core_clk register skew                            0.255 ns, budget 0.000 to 0.250 ns at fast

The latest registers are the capture registers of coefficient macro 0,
``coef_bist_word[*]``, at 3.32 ns late arrival at slow against a register
mean of 2.89 ns. Their clock gate ``u_coef_store.g_capture[0]`` had 0.234
ns of slew at its clock pin and was one of the sinks that the round moved
behind a buffer of its own, which puts one stage more ahead of its whole
branch. The split should skip clock gates, or balance the gated branch
after it; neither was tried in this run.

.. list-table:: Release 2.0 and release 2.1 bases
   :header-rows: 1

   * - figure
     - release 2.0 (9e54b1f)
     - release 2.1 (672a090)
   * - setup at 8.51 ns, slow
     - +0.117 ns
     - +0.237 ns
   * - hold, fast
     - +0.042 ns
     - +0.051 ns
   * - register skew, slow / typical / fast
     - 0.304 / 0.200 / 0.194 ns
     - 0.475 / 0.348 / 0.255 ns
   * - clock-pin slew, typical
     - 127.6 ps
     - 124.4 ps
   * - placed cells
     - 56,294
     - 56,725
   * - power, workload
     - 83.4 mW
     - 85.2 mW

Clock gates left out of the split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit b11a09c leaves clock gates out of the far-sink split. The round was
rerun with it on a copy of the same post-route database, at 6 threads, and
the clock report was read on the round's own extraction. The round added 5
buffers instead of 12, and every figure fell inside the clock budget:

.. code-block:: text

   clock_report: PASS core_clk register skew                            0.378 ns, budget 0.000 to 0.410 ns at slow
   clock_report: PASS core_clk register skew                            0.279 ns, budget 0.000 to 0.300 ns at typ
   clock_report: PASS core_clk register skew                            0.195 ns, budget 0.000 to 0.250 ns at fast
   clock_report: clock-pin slew at most 124.4 ps (u_mbist.stage_fold[77]_reg/CLK)

That database was not taken through fill, the sign-off command, the ECO or
the own checks, and the flow runs at 8 threads. The release run below
rebuilt it from a clean clone.

ECO revision of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed base of commit 672a090 missed 8.196 ns by 0.077 ns at slow. The
first round resized one buffer, and the other two rounds found nothing:

.. code-block:: text

   eco: round 1 start at 8.196 ns: setup WNS -0.077 ns TNS -0.08 ns (slow) 2.268 ns (typical), hold WNS 0.051 ns (fast), 0 slew or capacitance violations
   eco: round 1 repaired, new wires estimated at 8.196 ns: setup WNS 0.048 ns TNS 0.00 ns (slow) 2.268 ns (typical), hold WNS 0.051 ns (fast), 0 slew or capacitance violations
   touched: 1 of 56725 standard-cell instances of the base (fill cells left out), 0.00% against at most 4.0%
   SIGNOFF PASS icic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.048 ns at slow, hold +0.051 ns at fast, IR drop 0.145% and
0.131%, and power 88.4 mW at 8.196 ns. The revision keeps the base's clock
tree, so its clock report misses the same register skew.

Release run (commit 6b206d8)
----------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 6b206d8
with an empty build folder, at 8 threads. Every database up to the third
post-route round has the same digest as the first run's, and the
electrical round repeated the trial of commit b11a09c:

.. code-block:: text

   electrical: 5 clock sink buffers added
   electrical: repaired, new wires estimated at 8.196 ns: setup WNS 0.016 ns TNS 0.00 ns (slow), hold WNS 0.088 ns (slow) 0.051 ns (fast), 2 slew or capacitance violations
   SIGNOFF PASS icic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_report: PASS every figure inside the clock budget at slow
   clock_report: PASS every figure inside the clock budget at typ
   clock_report: PASS every figure inside the clock budget at fast
   eco: round 1 start at 8.196 ns: setup WNS -0.078 ns TNS -0.08 ns (slow) 2.296 ns (typical), hold WNS 0.051 ns (fast), 0 slew or capacitance violations
   eco: round 1 repaired, new wires estimated at 8.196 ns: setup WNS 0.048 ns TNS 0.00 ns (slow) 2.296 ns (typical), hold WNS 0.051 ns (fast), 0 slew or capacitance violations
   touched: 2 of 56717 standard-cell instances of the base (fill cells left out), 0.00% against at most 4.0%
   SIGNOFF PASS icic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.236 ns at slow in func and mbist, hold +0.049 ns at slow and
+0.051 ns at fast, IR drop 0.139% on VDD and 0.126% on VSS, and power
85.2 mW in the workload run. The register skew is 0.378 / 0.279 / 0.195 ns
at slow / typical / fast against 0.41 / 0.30 / 0.25 ns.

The ECO's first round resized the same buffer as in the run of commit
672a090 (``place11931``, sg13g2_buf_2 to sg13g2_buf_4) and added one hold
cell (``hold28059``), and the other two rounds found nothing. The revision
holds +0.048 ns of setup at slow and +0.051 ns of hold at fast, with IR drop
0.145% and 0.131% and 88.4 mW at 8.196 ns. The sign-off command's own count
of touched instances reads 0.0053% (3 instances) against the project's 2.
Every own check and fault run passed on both revisions, and the abstracts
compare equal. ``make signoff`` ended with status 0 after 259 minutes, of
which the last 94 shared the machine with the extra DRC rules on the base
and, from the ECO rounds on, with the base's release bars.

Then, on the same build folder, with ``signoff/pending`` emptied:

.. code-block:: text

   signoff run signoff/icic.toml --release -j 4 --out build/signoff/release_icic
   SIGNOFF PASS icic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/icic_eco.toml --release -j 6 -D base_cells=56717 --out build/signoff/release_icic_eco
   SIGNOFF PASS icic_eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules ran on both GDS files (runs: extra DRC rules).

.. list-table:: Bases of commit 672a090 and of the release run
   :header-rows: 1

   * - figure
     - commit 672a090
     - commit 6b206d8
   * - setup at 8.51 ns, slow
     - +0.237 ns
     - +0.236 ns
   * - hold, worst corner
     - +0.051 ns (fast)
     - +0.049 ns (slow)
   * - register skew, slow / typical / fast
     - 0.475 / 0.348 / 0.255 ns
     - 0.378 / 0.279 / 0.195 ns
   * - clock sink buffers of the electrical round
     - 12
     - 5
   * - placed cells
     - 56,725
     - 56,717
   * - power, workload
     - 85.2 mW
     - 85.2 mW
   * - ECO setup at 8.196 ns, slow
     - +0.048 ns
     - +0.048 ns
   * - ECO touched instances
     - 1
     - 2

Not run
~~~~~~~

The kit's density rules were not run on either GDS.
