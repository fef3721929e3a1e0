Release 2.0: three RTL faults and the timing of mbist_mode
===========================================================

Release 1.1 had two datapath faults that corrupt carriers, a status word
that shows a self-test neither running nor done, and a self-test input that
no sign-off mode timed. Each needed a change of RTL or constraints, so the
block was laid out again from the mended RTL: a new base at 117.5 MHz and
the 122 MHz revision made from it by the ECO rounds.

Restart to a denser pilot pattern
---------------------------------

``icic_pilot`` advances the store slot at every usable symbol, so the first
symbol after a restart writes its pilots into the slot that holds the
symbol two before. ``icic_regress`` still reads that slot as age 2 for the
grid points that the last carrier of the symbol before released, those
above N - 193, for about 640 cycles. With the same pilot period the new
symbol reaches those entries only some 470 carriers in. After a restart
from P = 96 to P = 12 at 1K it reaches entries 7 and 8 within about 100
carriers, and the last grid intervals of the old symbol were fitted from a
mix of the two symbols.

The input stage now holds the first round of a symbol after a restart while
the regression engine still has a symbol waiting or a sweep running
(``restart_hold`` in ``icic_input``, ``busy`` of ``icic_regress``). Nothing
changes without a restart, so a back-to-back 8K symbol still takes 27,652
cycles. The bench run ``restart_pattern`` writes CONFIG as soon as every
branch has handed over the last carrier and starts the next symbol once the
transfer is in. On the release 1.1 RTL:

.. code-block:: text

   [153.410 us] ERROR: branch 3, symbol 4, carrier 760: got 0ed1075, expected 0ed1076 (frame, first, I, Q)
   16933 carriers checked, 18265 crossing-bus words checked, 200 errors

On the mended RTL it checks 70,248 carriers without error, and the first 8
carriers after each restart take 656 cycles instead of about 32. The run
stops at 200 errors inside symbol 4 on the release RTL, so its second dense
restart (PP7 to ISDB-T) was not seen to fail there.

Source pause at carrier 256
---------------------------

After the last round of a symbol ``icic_cancel`` set its drain count to W,
so that W empty rounds push the tail through the window when no symbol
follows. Taking the next symbol's first round only decremented it. When the
delay line then had no round to release, because carrier 1 waits until
carrier 257 has entered and the sources paused, empty rounds entered the
window between carrier 0 and carrier 1 of the new symbol, where carrier 0's
upper neighbours belong. The first round of a symbol now clears the count,
so no empty round enters a symbol, and the old symbol's last carriers leave
as the new symbol's rounds push them.

The runs ``source_pause`` (DVB-T2 1K PP3, 65 cancelled symbols) and
``source_pause_isdbt`` (ISDB-T mode 1) pause all four sources for 6 to 12
cycles after carriers 252 to 260 of each cancelled symbol. On the release
1.1 RTL only the pauses after carrier 255 or 256 fail, from 7 cycles on as
the bench counts them, each on 11 to 20 carriers at the start of the symbol:

.. code-block:: text

   [447.013 us] ERROR: branch 0, symbol 15, carrier 0: got 1faa445, expected 1fac44a (frame, first, I, Q)
   232016 carriers checked, 233674 crossing-bus words checked, 183 errors
   [107.022 us] ERROR: branch 0, symbol 2, carrier 0: got 10251a4, expected 10261a4 (frame, first, I, Q)
   56200 carriers checked, 57601 crossing-bus words checked, 126 errors

Both pass on the mended RTL.

Self-test status word
---------------------

``busy`` of ``icic_mbist`` was phase != IDLE, which falls at the edge that
ends LEAVE, and ``done`` was set one edge later, so a status word loaded in
that cycle carried neither. ``busy`` now also covers that cycle, and busy,
done and the last signature step change at the same edge. The run
``selftest_status`` starts 128 self-tests, alternately by ``mbist_mode`` and
by ``CTRL.SELFTEST``, every third after a core reset, reads STATUS in every
hclk cycle around the end and then FAILS and SIGNATURE. On the release 1.1
RTL 11 of the 128 tests showed the empty word:

.. code-block:: text

   [803.167 us] ERROR: self-test 17 through mbist_mode: STATUS reads 00000002 74 ns after mbist_done rose, SELFTEST_BUSY clear before SELFTEST_DONE is set

The run also holds every status word to the interface's age of 12 hclk
cycles. On the mended RTL, SELFTEST_DONE was seen at most 199.7 ns after
``mbist_done`` rose, against 200 ns, so that check sits at its limit.

mbist_mode
----------

``func.sdc`` and ``mbist.sdc`` held ``mbist_mode`` at 0 and 1 by case
analysis, so no sign-off mode timed its paths into ``icic_mbist``, and the
Liberty views, written under ``func.sdc``, carried no arc on it. Both modes
now hold only ``test_mode`` and ``scan_enable``, and ``mbist_mode`` has the
test ports' budget of 40% of the period. The views check fails on a port
held by case analysis that is not a scan strap, and on a used port without
an arc. ``make views-check-fault`` shows both on copies of the views: the
slow model without the timing groups of ``mbist_mode``, and the functional
SDC with ``mbist_mode`` held at 0.

Layout of release 2.0
---------------------

The base was laid out again from the mended RTL with the flow of release
1.1 and two additions: a round after the post-route rounds that buffers the
nets whose slew sizing cannot mend, and an ECO step that takes chains of
rebuffer cells out of failing paths. Synthesis gave 36,668 standard cells
(7,680 flip-flops) and 14 macros. The stages at 8.196 ns, the period that
the flow repairs to:

.. code-block:: text

   repair: setup after repair at 8.196 ns: WNS -0.660 ns, TNS -161.14 ns (slow)
   repair: all modes after legalization: setup WNS -1.126 ns TNS -42.15 ns (slow), hold WNS 0.049 ns (slow) 0.045 ns (fast)
   groute: after antenna repair at 8.196 ns: setup WNS -1.080 ns TNS -24.71 ns (slow), hold WNS 0.155 ns (slow) -0.085 ns (fast)
   post_route: round 1 routed at 8.196 ns: setup WNS -1.484 ns TNS -7.20 ns (slow), hold WNS 0.073 ns (slow) -0.118 ns (fast), 34 slew or capacitance violations
   post_route: round 2 routed at 8.196 ns: setup WNS -3.155 ns TNS -8.07 ns (slow), hold WNS 0.104 ns (slow) 0.034 ns (fast), 22 slew or capacitance violations
   post_route: round 3 routed at 8.196 ns: setup WNS -0.252 ns TNS -0.40 ns (slow), hold WNS 0.104 ns (slow) 0.046 ns (fast), 17 slew or capacitance violations
   electrical: routed at 8.196 ns: setup WNS -0.242 ns TNS -0.37 ns (slow), hold WNS 0.104 ns (slow) 0.053 ns (fast), 17 slew or capacitance violations

Slew
~~~~

After the third post-route round 17 pins still broke the slew limit, up to
3.55 ns against 2.51 ns at slow. Their drivers were xor2_1, xnor2_1,
a22oi_1 and o21ai_1 gates on 170 to 240 fF of routed wire, which the kit
has in no stronger size, and the rounds only size cells. The electrical
round (``flow/post_route_electrical.tcl``) puts an ``sg13g2_buf_4`` beside
each such driver, which takes every load of the long net. Seven nets were
buffered, and the sign-off command's electrical check passed (28 of 28).

Clock-pin slew
~~~~~~~~~~~~~~

The first sign-off of the new base failed the clock-pin slew:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 573 s
           fail slew/func/typ_1p20V_25C: 208.85 ps (at most 150), u_mbist.stage_fold[271]_reg/CLK; 2 of 7680 pins over

The tree builder had put two self-test registers north of a macro on a
leaf whose buffer and other two registers lie 330 um south of it. The
routed leaf detours round the macro over about 1.2 mm. The electrical
round now gives a register or macro clock pin with more than 0.17 ns of
slew at slow, with the sinks of its leaf within 60 um, a buffer of its own
at their centre. It split this one leaf, and the clocks check passed (24 of
24) on the rebuilt base.

Setup at 8.196 ns
~~~~~~~~~~~~~~~~~

The base met 8.51 ns and missed 8.196 ns by 0.197 ns at slow, on two
endpoints ``u_normalize.half_low[10]`` and ``[9]``. Their path ran through
31 ``rebuffer`` cells of the placement's setup repair in series, each with
one load, about 3.6 ns in all. The ECO rounds only size cells and add hold
cells, and the first trial reached -0.164 ns. ``remove_buffers`` on the
chain stopped inside the incremental global route:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The ECO round now moves the load of such a chain to the net ahead of it and
deletes the unloaded buffers in the database, and only that net is routed
again:

.. code-block:: text

   eco: round 1 start at 8.196 ns: setup WNS -0.197 ns TNS -0.28 ns (slow) 2.215 ns (typical), hold WNS 0.053 ns (fast), 0 slew or capacitance violations
   eco: round 1 takes a chain of 31 buffers out ahead of place10780/A, 31 deleted: rebuffer27055 ...
   eco: round 1 repaired, new wires estimated at 8.196 ns: setup WNS 0.035 ns TNS 0.00 ns (slow) 2.215 ns (typical), hold WNS 0.053 ns (fast), 0 slew or capacitance violations
   route: 1 touched nets routed again

Macro branch lead
~~~~~~~~~~~~~~~~~

The base of commit e5b539d passed the sign-off command, but the clock
report failed the clock budget at slow:

.. code-block:: text

   clock_report: FAIL core_clk macro branch lead                        0.682 ns, budget 0.400 to 0.600 ns at slow

The macro branch is aimed on the placement estimate at 0.7 ns, and in
release 1.1 the routed lead came out 0.16 ns below the estimate. Here the
balance after routing made the registers later (mean insertion 2.956 ns
against 2.848 ns), so the routed lead stayed near the estimate. The
electrical round now measures the lead on the extraction and puts the
largest delay cell that fits the excess over 0.58 ns in front of the branch
root, an ``sg13g2_buf_8`` here. The leads became 0.563, 0.368 and 0.255 ns
at slow, typical and fast, inside their windows, and the round's hold
repair covered the macro inputs:

.. code-block:: text

   electrical: macro branch leads the registers by 0.716 ns at slow, 0.580 ns wanted
   electrical: sg13g2_buf_8 in front of the macro branch root
   electrical: buffered, new wires estimated at 8.196 ns: setup WNS -0.242 ns TNS -0.49 ns (slow), hold WNS 0.013 ns (slow) 0.023 ns (fast), 14 slew or capacitance violations
   electrical: repaired, new wires estimated at 8.196 ns: setup WNS -0.050 ns TNS -0.05 ns (slow), hold WNS 0.064 ns (slow) 0.053 ns (fast), 14 slew or capacitance violations

The round's session reads the lead about 5% above the clock report, which
loads one corner alone.

Results
~~~~~~~

.. table:: Sign-off of release 2.0 (commit 9e54b1f)

   ==========================  =====================  =====================
   figure                      base, 8.51 ns          ECO, 8.196 ns
   ==========================  =====================  =====================
   sign-off command            SIGNOFF PASS, 29       SIGNOFF PASS, 30
   setup, slow                 +0.117 ns              +0.035 ns
   hold, fast                  +0.042 ns              +0.052 ns
   touched instances                                  34 (0.06%)
   clock-pin slew, typical     127.6 ps               127.6 ps
   macro branch lead, slow     0.563 ns               0.563 ns
   own checks and faults       pass                   pass
   ==========================  =====================  =====================

The first base of this release, at commit 3cf3ea1, stopped at the clock
check and was not taken further. The base of commit e5b539d and its ECO
revision both gave SIGNOFF PASS (ECO: setup +0.035 ns at 8.196 ns, 31
instances removed, 0.06% of the base); the clock report failed on the base
as above, and on the ECO revision, whose tree is the base's.
``signoff run --release`` and the kit's extra DRC rules were not run on
release 2.0.
