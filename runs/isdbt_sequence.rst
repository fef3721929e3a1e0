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
