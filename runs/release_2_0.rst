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
