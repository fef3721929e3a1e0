ISDB-T pilot reference sequence
===============================

Release 1.0 generates the ISDB-T pilot signs with w(k) = w(k-2) XOR w(k-11),
which is the time reversal of the standard's sequence. ARIB STD-B31,
Transmission System for Digital Terrestrial Television Broadcasting,
section 3.13.1, draws its generator x^11 + x^9 + 1 as an 11-stage register
in which stages 9 and 11 feed stage 1 and stage 11 is the output. That
register gives w(k) = w(k-9) XOR w(k-11), which is the DVB-T2 sequence. The
standard's starting value of each segment is this one sequence continued
across the band in frequency order. The two sequences agree on carriers 0 to
12 and differ on 2,710 of the 5,617 carriers of Mode 3, so about half of the
ISDB-T pilots entered the fit with the wrong sign. The model and the
testbench vectors shared the error, which is why every earlier run passed.

The model test now compares the sequence with four of the standard's
per-segment starting values, written D1 to D11 with D11 the value at the
segment's first carrier. On the 1.0 model
(``python3 -m pytest -q model/test_model.py``) it fails in every case:

.. code-block:: text

   ISDB-T mode 1 segment 9, carrier 108: D1 to D11 = 10100100111, standard 11011001111
   ISDB-T mode 1 segment 7, carrier 216: D1 to D11 = 01111011000, standard 01101011110
   ISDB-T mode 2 segment 5, carrier 648: D1 to D11 = 10000100011, standard 11001000010
   ISDB-T mode 3 segment 5, carrier 1296: D1 to D11 = 01000001000, standard 01110001001
   FAILED model/test_model.py::test_isdbt_segment_starting_values[mode 1-segment 9-108-11011001111]
   FAILED model/test_model.py::test_isdbt_segment_starting_values[mode 1-segment 7-216-01101011110]
   FAILED model/test_model.py::test_isdbt_segment_starting_values[mode 2-segment 5-648-11001000010]
   FAILED model/test_model.py::test_isdbt_segment_starting_values[mode 3-segment 5-1296-01110001001]
   4 failed, 12 passed in 1.00s

Fix
---

The model's ``reference_bits`` now takes the w(k-9) tap in both standards.
The older test of the first 24 bits of each sequence had the 1.0 ISDB-T
value, 111111111110011001100101, written into it and shared the error. It now
expects 111111111110000000001100 for ISDB-T, the same bits as DVB-T2. The
start offset of DVB-T2 8K normal carriers is unchanged. With the corrected
model every test passes:

.. code-block:: text

   ISDB-T mode 1 segment 9, carrier 108: D1 to D11 = 11011001111, standard 11011001111
   ISDB-T mode 1 segment 7, carrier 216: D1 to D11 = 01101011110, standard 01101011110
   ISDB-T mode 2 segment 5, carrier 648: D1 to D11 = 11001000010, standard 11001000010
   ISDB-T mode 3 segment 5, carrier 1296: D1 to D11 = 01110001001, standard 01110001001
   16 passed in 0.98s

In ``icic_pilot`` the feedback is ``sequence_used[0] ^ sequence_used[2]`` for
both standards, and no other line of the RTL changed. ``desc_standard``
stays an input, because the start select of DVB-T2 8K normal carriers and
the frame sign test still read it. The testbench reads the expected carriers
from the vectors and holds no model of the sequence, so it needed no change.

Test vectors
------------

The vectors were written again with ``python3 model/generate_cases.py``. The
transmitted pilots of the ISDB-T symbols now carry the standard's signs, and
the channel and the 12-bit scaling spread that change to nearly every
carrier. Every case with ISDB-T symbols changed in both its input and its
expected output, and every DVB-T2 case came out byte-identical, as
``git diff`` shows. The files ``meta.hex`` and ``symbols.hex`` did not change
in any case.

.. table:: Carrier words changed per case

   =============  =========  ===========  ============  ============
   case           standard   words        in.hex        out.hex
   =============  =========  ===========  ============  ============
   isdbt_gi       ISDB-T     56,200       46,556        48,432
   isdbt_mode2    ISDB-T     56,180       52,297        53,259
   core_reset     ISDB-T     67,440       58,157        59,524
   short          both       27,096       16,975        17,133
   workload       DVB-T2     unchanged
   pp8            DVB-T2     unchanged
   t2_frames      DVB-T2     unchanged
   config_change  DVB-T2     unchanged
   hreset         DVB-T2     unchanged
   selftest       DVB-T2     unchanged
   align          DVB-T2     unchanged
   enable         DVB-T2     unchanged
   =============  =========  ===========  ============  ============

Bench, coverage and mutants
---------------------------

The run was ``signoff run signoff/icic.toml --only
lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench_fn``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 161 s
   figures: bench_symbol_cycles=27652
   SIGNOFF PARTIAL icic (not signed off): 5 passed; not run: gatesim, size, ...

.. table:: Bench figures of release 1.1

   =========================  ==============================  ========
   figure                     value                           bar
   =========================  ==============================  ========
   bench runs passed          12 of 12
   symbol_cycles              27,652 (workload)
   line coverage              99.7 % (1,472 of 1,476)         90 %
   branch coverage            99.5 % (640 of 643)             90 %
   mutants caught             96.7 % (29 of 30)               85 %
   control mutants caught     95 % (19 of 20)                 70 %
   =========================  ==============================  ========

The two surviving mutants are the same as in the 1.0 release run, and
neither lies in the pilot extractor. One is the input stage's survivor
that ``make prove-input`` covers. The other holds ``queue_push`` at 1 in the
completion flags of the delay line's symbol queue. It can only change the
flag of a second queued symbol, and the queue never holds two symbols when a
last carrier enters, because the delay line keeps 256 carriers per branch
and the shortest symbol has 853. No test was added for it, and this was not
proved.

To see that the vectors catch the fault, the same bench was run on a scratch
copy that holds the 1.0 feedback line and the new vectors
(``signoff run signoff/icic.toml --only bench -j 8``). The three runs that
compare ISDB-T carriers fail. The self-test fault run names the case
``short`` but sends DVB-T2 traffic of its own, so it passes with the eight
DVB-T2 runs:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 21 s
           fail run/test=guard,case=isdbt_gi: BENCH FAIL: 200 errors, after: [107.022 us] ERROR: branch 0, symbol 2, carrier 0: got 101b198, expected 10261a4 (frame, first, I, Q)
           fail run/test=core_reset,case=core_reset: BENCH FAIL: 200 errors, after: [107.022 us] ERROR: branch 0, symbol 2, carrier 0: got 1fe0f13, expected 1fd6f13 (frame, first, I, Q)
           fail run/test=selftest_reset,case=short,seed=7: BENCH FAIL: 200 errors, ...

Cancellation gain
-----------------

The gain is measured as in the model tests and the vector generator. It is
the modulation error ratio on the data carriers after the canceller minus
the ratio at its input, for every cancelled ISDB-T symbol and branch,
averaged. ``python3 model/isdbt_sequence_gain.py`` builds each signal with
the standard's pilot signs and runs the model twice on it, once with the 1.0
signs and once with the 1.1 signs, at the block's window half-width W = 3.
The signals are those of every vector case with ISDB-T symbols, with their
own fading channels, seeds and levels. The last row is the linear channel of
the model test (Mode 1, c = 0.2 per FFT window, 60 dB SNR, no smoothing).

.. Generated by model/isdbt_sequence_gain.py (python3 model/isdbt_sequence_gain.py)

.. table:: Cancellation gain on ISDB-T signals with the standard's pilot signs

   ================  =======  ==========  ==========  ==========
   case              symbols  MER in      gain 1.0    gain 1.1
   ================  =======  ==========  ==========  ==========
   isdbt_gi          8        30.9 dB     -14.5 dB     +2.1 dB
   core_reset        5        29.3 dB     -13.9 dB     +3.8 dB
   isdbt_mode2       3        24.2 dB      -9.3 dB     +4.4 dB
   isdbt_mode3       3        27.2 dB     -11.9 dB     +3.9 dB
   short             1        29.3 dB     -14.7 dB     +4.2 dB
   linear channel    6        26.7 dB     -11.1 dB     +7.5 dB
   ================  =======  ==========  ==========  ==========

With the 1.0 signs about half of the pilots enter the fit inverted. The fit
then finds a slope that the channel does not have, and the canceller lowers
the MER by 9 to 15 dB instead of raising it. The vectors of 1.0 could
not show this, because they were built with the same wrong signs as the
model. With the 1.1 signs the canceller gains 2.1 to 4.4 dB on the fading
channels and 7.5 dB on the linear channel.

Not checked
-----------

At the time of this run the case ``isdbt_mode2`` was generated but was not
one of the twelve bench runs, so no bench run drove the RTL in ISDB-T Mode 2
or Mode 3, and the RTL's sequence was checked by the bench only up to
carrier 1,404. The section Bench runs in Mode 2 and Mode 3 below closes
this. The physical flow, equivalence and the metal-only change of the
routed databases were not run here.

With the corrected signs the linear-channel figures of the model test move
by 0.1 dB. At W = 4 the MER now rises from 26.7 to 35.2 dB at GI 1/32 and
from 27.9 to 36.5 dB at GI 1/4, and the signal normalized without the
1 + GI factor gains 7.1 dB. The section Cancellation performance of the
specification gave the 1.0 figures of 35.3, 36.6 and 7.2 dB at the time of
this run, and the README and the integration notes listed the per-segment
states as uncompared; both were brought up to date with release 1.1.

Bench runs in Mode 2 and Mode 3
-------------------------------

The sign-off bench holds twelve runs at most, and all twelve are taken.
``make bench-isdbt`` therefore builds the same testbench with Verilator in
``build/bench_isdbt`` and runs it (``+test=pilots``) on two ISDB-T cases:
``isdbt_mode2`` (Mode 2, GI 1/32, 2,809 carriers) and a new case
``isdbt_mode3`` (Mode 3, GI 1/16, 5,617 carriers, five symbols, seed 113),
both with every carrier compared with the model. ``make
bench-isdbt-fault`` runs the same cases on the RTL with the release 1.0
sequence and must see them fail. Adding ``isdbt_mode3`` to the vector
generator left every other case byte-identical. Both targets run in ``make
ci``, about 70 seconds each. On the corrected RTL (commit of this section):

.. code-block:: text

   bench-isdbt: running isdbt_mode2
   56180 carriers checked, 57550 crossing-bus words checked, 0 errors
   bench-isdbt: running isdbt_mode3
   112340 carriers checked, 113710 crossing-bus words checked, 0 errors
   bench-isdbt: isdbt_mode2 isdbt_mode3 pass

On the release 1.0 sequence both stop at the testbench's limit of 200
errors, from carrier 0 of the first cancelled symbol on:

.. code-block:: text

   bench-isdbt-fault: running isdbt_mode2 on the release 1.0 sequence
   22672 carriers checked, 24004 crossing-bus words checked, 200 errors
   bench-isdbt-fault: running isdbt_mode3 on the release 1.0 sequence
   45137 carriers checked, 46469 crossing-bus words checked, 200 errors

These runs are on the RTL only. Gate-level simulation, coverage and mutants
of the sign-off command do not include them.
