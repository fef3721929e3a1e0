ICI canceller specification
===========================

The ``icic`` block removes the first-order inter-carrier interference that a
time-varying channel causes in the four FFT outputs of an ISDB-T/DVB-T2
diversity demodulator, on channels whose delay spread is short against the
FFT size divided by the pilot period (section Cancellation performance). It sits between the FFTs and the channel equalizer,
takes one carrier per core clock cycle across the four branches in turn and
returns every carrier, corrected, in the same order. The block is flat: one
level, top module ``icic``, built from the units listed below, fourteen SRAM
macros of the IHP SG13G2 kit and a register file on its own AHB-Lite clock.

The ports, the register map and the handshakes seen from outside are given in
the interface description. This document gives the function, bit-exact, and
the structure that implements it. The reference model in ``model/`` follows
this document step by step, and every number in it comes from here.

Cancellation model
------------------

For a channel that changes linearly during a symbol, carrier *l* receives

.. math::

   Y(l) = H(l) X(l) + \sum_{m \ne 0} \Xi(m) D(l+m) X(l+m),
   \qquad \Xi(m) = \frac{1}{N (e^{j 2 \pi m / N} - 1)} \approx \frac{-j}{2 \pi m}

where *H* is the mean channel over the FFT window and *D* its change over the
window. With *X = Y/H* the leakage into carrier *l* is the sum of
Xi(m) c(l+m) Y(l+m), with c = D/H. The block estimates c on a grid of every
sixth carrier from the scattered pilots of the current and the two previous
symbols, interpolates it to every carrier, forms z(k) = c(k) Y(k) once per
carrier and subtracts

.. math::

   L(l) = \sum_{0 < |m| \le W} \Xi(m) z(l+m)
        = -j \sum_{m=1}^{W} \frac{z(l+m) - z(l-m)}{2 \pi m}

W is the parameter ``WINDOW_HALF_WIDTH`` of module ``icic`` (3 to 6). Its
value is 3, the value whose first synthesis came nearest the planned size of
32,000 cells (37,889 logic cells, against 40,183 at W = 4). Taps outside
carriers 0 to N-1 of the same symbol count as zero.

A least-squares fit over three symbols gives the slope *b* per symbol period
Tu (1 + GI). The leakage weights need the change over the FFT window Tu, so
the normalizer divides by 1 + GI.

Symbol parameters
-----------------

The configuration selects the standard, the FFT mode, the pilot pattern and
the guard interval. Carriers are numbered 0 to N-1 in the order in which they
arrive, carrier 0 being the lowest active carrier.

.. table:: Active carriers per FFT mode (field ``FFT_MODE``)

   ======  ======================  ======  ==================  ======
   code    DVB-T2                  N       ISDB-T              N
   ======  ======================  ======  ==================  ======
   0       1K                      853     mode 1 (2K)         1405
   1       2K                      1705    mode 2 (4K)         2809
   2       4K                      3409    mode 3 (8K)         5617
   3       8K, normal carriers     6817    reserved
   4       8K, extended carriers   6913    reserved
   5 to 7  reserved                        reserved
   ======  ======================  ======  ==================  ======

A reserved code makes every symbol of 6,913 carriers (DVB-T2) or 5,617
carriers (ISDB-T) pass unchanged, as with ``ENABLE`` clear, because the flag
check then takes that length. Symbols of any other length count in
``ALIGN_ERRORS`` and are discarded.
DVB-T2 16K and 32K are not supported.

The scattered pilots of symbol *l* lie on the carriers with
k mod (Dx Dy) = Dx (l mod Dy), after EN 302 755 (DVB-T2), section 9.2.3.1,
and ARIB STD-B31 (ISDB-T), section 3.13.2. The pilot period within one symbol
is P = Dx Dy. Edge and continual pilots are not used for the regression.

In DVB-T2 8K, EN 302 755 numbers the pilot grid and the reference sequence
from the lowest carrier of the extended-carrier band, K_ext = 48 carriers
below the normal band. With extended carriers (``FFT_MODE`` 4) carrier 0 of
the block is that lowest carrier, and the first pilot of symbol l lies at
(Dx (l mod Dy) + 48) mod P. With normal carriers (``FFT_MODE`` 3) the grid is
as written above, and the reference sequence starts at its 49th bit, w(48),
at carrier 0.

.. table:: Scattered-pilot patterns (field ``PATTERN``)

   ====  =========  ====  ====  ====  =====
   code  pattern    Dx    Dy    P     n
   ====  =========  ====  ====  ====  =====
   0     PP1        3     4     12    2
   1     PP2        6     2     12    2
   2     PP3        6     4     24    3
   3     PP4        12    2     24    3
   4     PP5        12    4     48    4
   5     PP6        24    2     48    4
   6     PP7        24    4     96    5
   7     PP8        6     16    96    5
   --    ISDB-T     3     4     12    2
   ====  =========  ====  ====  ====  =====

P is always 3 times a power of two, P = 3 * 2^n, so every interpolation
weight below is an exact binary fraction. In ISDB-T the pattern is fixed and
the field ``PATTERN`` selects nothing.

.. table:: Guard interval factor G = round(65536 / (1 + GI)) (field ``GI``)

   ====  =======  =====
   code  GI       G
   ====  =======  =====
   0     1/32     63550
   1     1/16     61681
   2     1/8      58254
   3     1/4      52429
   4     1/128    65028
   5     19/128   57065
   6     19/256   61008
   7     0        65536
   ====  =======  =====

ISDB-T uses codes 0 to 3 only. Codes 4 to 7 are accepted in ISDB-T too, with
the factor of the table.

Pilot reference sequences
~~~~~~~~~~~~~~~~~~~~~~~~~

The pilot of carrier k carries the sign s(k) = 1 - 2 w(k). Both standards
use the same sequence, w(k) = 1 for k < 11 and w(k) = w(k-9) XOR w(k-11),
after EN 302 755, section 9.2.2, ARIB STD-B31, section 3.13.1, and the LFSR
lecture notes (ECSE-323 Sequential Testing Lecture 2, "Built-In
Self-Test"). Its first 24 bits are 1111 1111 1110 0000 0000 1100. The bits
come from an 11-bit linear feedback shift register that is loaded at the
first carrier of every symbol and steps once per carrier.

The two standards draw this register in opposite directions, so their
generators read differently. EN 302 755 writes x^11 + x^2 + 1, and
ARIB STD-B31 writes x^11 + x^9 + 1. In the drawing of ARIB STD-B31 the stages
are numbered D1 to D11 from the input, stages 9 and 11 feed stage 1, and
stage 11 is the output. A state is written as the string D1 to D11, and at
carrier c it holds w(c) in D11 and w(c+10) in D1.

.. table:: Stages of the reference sequence register

   ========  ==========================  ===================
   stage     holds at carrier c          ``sequence_state``
   ========  ==========================  ===================
   D11       w(c), the output            bit 0
   D9        w(c+2), the feedback tap    bit 2
   D1        w(c+10), the newest bit     bit 10
   ========  ==========================  ===================

The new bit w(c+11) is D11 XOR D9 in both standards. The register is loaded
with all ones, the state of carrier 0 of the standard's reference band. In
DVB-T2 8K with normal carriers the reference band starts 48 carriers below
the block's carrier 0 (see Symbol parameters), so the register is loaded with
the state of carrier 48 instead, 01101111111 as D1 to D11.

ARIB STD-B31 gives a starting value for every segment. These values are the
one sequence continued across the band in frequency order. From the lower
band edge the segments are 11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10 and 12, with
108, 216 or 432 carriers each in Mode 1, 2 or 3. The segment in place p,
counted from 0 at the lower edge, therefore starts with the state of carrier
p times the segment width. The block runs the sequence across the whole band
from carrier 0 and is not loaded again at a segment boundary, which gives
exactly the standard's value at every segment. The model test compares four
of them.

.. table:: Segment starting values checked by the model test

   ======  =======  =============  =============
   mode    segment  first carrier  D1 to D11
   ======  =======  =============  =============
   1       9        108            11011001111
   1       7        216            01101011110
   2       5        648            11001000010
   3       5        1296           01110001001
   ======  =======  =============  =============

In DVB-T2 every pilot of symbol l is also inverted by the frame PN chip p(l)
of EN 302 755, section 9.2.2. Only the change of sign from one stored symbol
to the next matters to the fit, so the block does not hold the PN table. It
takes the change from the lower edge pilot, carrier 0, which is a pilot in
every DVB-T2 symbol (see the pilot extractor).

Symbol descriptor
-----------------

The input stage latches a descriptor at the first carrier of every symbol and
every unit uses the descriptor of the symbol that it works on, so a
configuration change applies to whole symbols.

.. table:: Descriptor fields

   ==============  ==========================================================
   field           meaning
   ==============  ==========================================================
   standard        DVB-T2 or ISDB-T
   fft_mode        FFT mode code, giving N
   pattern         Dx, Dy, P, n (ISDB-T: fixed)
   gi              guard interval code
   smooth_shift    smoothing shift s, 0 to 7
   phase           l mod Dy, valid once a frame flag has been seen
   first_pilot     carrier of the first scattered pilot, Dx * phase (8K extended: see Symbol parameters)
   p2              the symbol is a DVB-T2 P2 symbol (l < NUM_P2)
   usable          the symbol's pilots are stored
   history         usable symbols stored, this one included (0 to 3)
   regress         coefficients are updated from this symbol
   fresh           first regressed symbol since a restart
   cancel          the canceller applies coefficients to this symbol
   ==============  ==========================================================

The symbol index l counts symbols from the last symbol whose first carrier has
``frame`` set (l = 0 there). The rules, evaluated in this order at each first
carrier:

1. A restart (below) makes the phase unknown, clears the history and clears
   the primed flag.
2. ``frame`` set: l = 0 and the phase becomes known. In DVB-T2 the history is
   cleared, because the symbols before a frame start lie a P1 symbol (or a
   FEF part) away and have other phases.
3. The symbol is usable when ``ENABLE`` is set, the FFT mode is not reserved,
   the phase is known and the symbol is not a P2 symbol (DVB-T2, l < NUM_P2).
   A usable symbol sets history = min(history + 1, 3). A symbol that is not
   usable and not a P2 symbol clears the history. A P2 symbol leaves it.
4. regress = usable and history = 3. A regressed symbol with the primed flag
   clear is fresh, and sets the primed flag.
5. cancel = ``ENABLE`` and primed.

A restart is any of: the end of a core reset, the end of a self-test, a
realignment of the branches (input stage), and a configuration transfer that
changes ``STANDARD``, ``FFT_MODE`` or ``PATTERN``, or clears ``ENABLE``. A
change of ``PATTERN`` restarts in ISDB-T too, although the field selects no
pilots there.
A transfer that changes these fields restarts at the next first carrier even
when a later transfer restores the old values before it. Changes of ``GI``,
``SMOOTH_SHIFT`` and ``NUM_P2`` take effect at the next symbol without a
restart. A configuration transfer that completes in the
core at least 16 core clock cycles before a first carrier enters applies to
that symbol. The order against a first carrier that enters sooner is free.

While the phase is unknown every carrier passes unchanged and no pilot is
stored. A P2 symbol, and a symbol while the history holds fewer than three
symbols, is cancelled with the stored coefficients once the block is primed.

Input stage
-----------

Each branch has a two-entry skid buffer. The stage takes one carrier per cycle
from the branches in the order 0, 1, 2, 3, 0, and waits on a branch whose
buffer is empty, so all four branches stay at the same carrier index k
(lockstep). One such group of four carriers is a round.

After a restart caused by a reset, a self-test or a realignment, each branch
discards carriers until one with ``first`` set heads its buffer and then waits
until the other three branches hold one too. The waiting branch applies
back-pressure to its source. The block takes no carriers until the core holds
a configuration received since its last reset.

With every source valid, the first round of a symbol follows the last round
of the symbol before in the next cycle, after a restart too. The pilot store
keeps a new symbol's pilots apart from those that the regression engine still
reads for the symbol before (see Pilot extractor and pilot store), so the
stage never waits at a symbol boundary.

The stage checks every round. The four carriers must agree in ``first`` and
in ``frame``, ``first`` must be set exactly when k = 0, and ``frame`` may be
set only with ``first``. A failed check counts in ``ALIGN_ERRORS``, discards
every carrier of the block that has not reached an output skid buffer, and
starts a realignment. The carriers of the failing round are discarded too,
even with ``first`` set, so every branch resumes at its next first carrier
after that round. At most 3 carriers per branch that were already in an
output skid buffer still leave. The outputs then resume with the first
symbol after the realignment, and the symbols that were cut short are not
completed.

Pilot extractor and pilot store
-------------------------------

For each usable symbol the extractor computes, at every scattered pilot k of
the symbol, the estimate

.. math::

   E(k) = \rho \, s(k) \, Y(k)

with the 12-bit I and Q parts of Y. E is exact in 13 bits and stored as 16-bit
two's complement I and Q. rho is +1 or -1, one value per stored symbol of a
branch, and holds the sign change of the frame PN sequence:

* ISDB-T: rho = +1.
* DVB-T2, first symbol of the history (history = 1): rho = +1.
* DVB-T2, later symbols: t = Re(Y0 conj(Y0')) with Y0 the carrier 0 of this
  symbol and Y0' that of the previous usable symbol of the branch; rho equals
  the previous symbol's rho if t >= 0, and its negative if t < 0.

The pilots of one symbol are numbered i = 0, 1, ... from first_pilot upward.
A symbol holds n_p = floor((N - 1 - first_pilot) / P) + 1 pilots, at most 577.
The store of each branch is a ring of 2048 entries, two entries per 64-bit
word (I in the upper and Q in the lower 16 bits of each half, the even entry
in bits 63:32). Words are banked by parity over the two macros of the branch
(even words in ``k0``, odd words in ``k1``), so that any two neighbouring
entries can be read in one cycle, entry 2047 with entry 0 too. Each pilot is
written into its half word as it arrives, with the bit mask guarding the other
half, so a pilot is stored within a few cycles of its carrier.

The pilots of a usable symbol take the n_p entries that follow the last pilot
of the usable symbol before, modulo 2048. Three symbol slots, which advance by
one, modulo 3, at every usable symbol, keep the base entry, first_pilot and
rho of the last three symbols. These take at most 3 x 577 = 1,731 entries,
which leaves at least 317 free entries above the newest symbol. The regression
engine reads the oldest symbol for the last grid points of the symbol before
for up to about 700 cycles, or 175 carriers, after that symbol's last carrier.
A new symbol writes at most 15 pilots per branch in that time, all into free
entries, whatever the FFT size and pilot period before and after a restart.

Regression engine
-----------------

Every sixth carrier g = 0, 6, 12, ..., 6 floor((N-1)/6) of a regressed symbol
is a grid point. For each of the three stored symbols (age a = 0 for the
current, 1 and 2 for the previous ones), the engine takes the two pilots that
bracket g and interpolates linearly in frequency. At the band edges the pair
slides inside the band and the line is extrapolated:

.. math::

   i_a = \min(\max(\lfloor (g - f_a) / P \rfloor, 0), n_a - 2), \quad
   d_a = g - f_a - i_a P, \quad
   u_a = (d_a / 3) \, 2^{5-n}

.. math::

   H_a = (32 - u_a) E_a(i_a) + u_a E_a(i_a + 1)

with f_a = first_pilot of that symbol. d_a is a multiple of 3, so u_a is an
integer, from -31 to 63. H_a is 32 times the channel at g and fits 20 bits.
The slope of a static channel across frequency, such as that of a delayed
path, therefore enters all three symbols alike and does not appear as a
change in time. The least-squares line over the three ages, with the
intercept taken at the current symbol, is scaled by 6 to stay in integers:

.. math::

   a' = 5 H_0 + 2 H_1 - H_2, \qquad b' = 3 (H_0 - H_2)

a' is 6 times the intercept and b' 6 times the slope per symbol, both exact
in 23 bits. Note that the interpolation is exact only for a channel that is
linear in frequency between two pilots. A path delayed by tau samples leaves
a residual slope of second order in 2 pi tau P / N, about 0.011 for 8 samples
in 8K PP7 against 0.147 for a fit without the frequency term.

Release of grid points
~~~~~~~~~~~~~~~~~~~~~~

Grid point g of a branch is processed once the input stage has taken carrier
g + 192 of that branch, or the last carrier N-1 of the symbol. 192 = 2 * 96
covers the widest pilot period, because the upper pilot of a bracket lies
less than P above g inside the band and less than 2P above it at the lower
edge. Grid points of the four branches are processed in turn, in the order
of g and then of the branch, at most one every 5 cycles. One every 6 cycles
would not keep up: every active-carrier count is N = 6j + 1, so a symbol has
4(j + 1) grid points in 4(6j + 1) input cycles, and the engine would fall 20
cycles behind per symbol when symbols follow without a gap.

Normalizer
----------

The normalizer turns (a', b') into the coefficient c in 10-bit two's
complement I and Q with an LSB of 2^-9, and a valid flag. All shifts of
negative numbers are arithmetic (floor).

1. m = max(abs(Re a'), abs(Im a')). If m < 4096 the coefficient is invalid and c = 0.
2. h = bitlength(m) - 12, from 1 to 11. a = a' >> h, so the larger part of a
   lies between 2^11 and 2^12 in magnitude. b = b' >> h, each part clamped to
   [-16384, 16383].
3. q = (Re a)^2 + (Im a)^2, from 2^22 to 2^25 (the upper bound only when
   both parts of a are -4096).
4. e = bitlength(q) - 16, q_m = q >> e (2^15 <= q_m < 2^16) and
   r = floor(2^31 / q_m), from 32768 to 65536.
5. k = (r G) >> 16, with G from the guard interval table.
6. Re num = Re b Re a + Im b Im a, Im num = Im b Re a - Re b Im a.
7. Re c = (Re num * k + 2^(21+e)) >> (22 + e), and Im c alike, each clamped
   to [-512, 511].

Step 7 gives c = b / (a (1 + GI)) in units of 2^-9. The reciprocal of step 4
is pipelined as a restoring division, one quotient bit per stage.

Smoother and coefficient store
------------------------------

Each branch keeps one coefficient per grid point in its coefficient macro,
three 21-bit fields per 64-bit word: grid point g is field j = (g/6) mod 3 of
word (g/6) div 3, at bits 21j+20 to 21j, holding Re c (bits 20:11 of the
field), Im c (10:1) and valid (0). Bit 63 is unused. The macros are not reset.

For each grid point of a regressed symbol the smoother reads the stored field
(c_s, v_s) and writes back:

=============================  ===============================
case                           written field
=============================  ===============================
fresh symbol, c invalid        (0, invalid)
fresh symbol, c valid          (c, valid)
c invalid                      (c_s, v_s), left unchanged
v_s clear, c valid             (c, valid)
v_s set, c valid               (c_s + ((c - c_s) >> s), valid)
=============================  ===============================

In a fresh symbol the stored field is not read, because the macro holds
stale data after a restart. The fresh symbol writes every grid point, so the
valid flags are correct from then on.

Each coefficient macro is shared by the smoother and the canceller in a fixed
6-cycle slot pattern. A grid point of branch b takes a slot of 6 cycles on its
own macro, and the slots of consecutive grid points lie on different macros:
the read is presented at cycle 0, captured at the macro output at cycle 1,
selected at cycle 2, updated in cycles 3 and 4, and written at cycle 5,
straight from the update register with no register in between. The canceller
reads a branch's macro only in the cycles that the slot pattern leaves free.
A grid point's write always follows its read within 6 cycles.

Delay line
----------

Two 256x48 macros delay the carriers by 256 carriers per branch (1,024
cycles), two carriers of one branch per word. Macro 0 holds branches 0 and 1,
macro 1 branches 2 and 3. The canceller takes carrier k of a branch when the
branch has 256 carriers waiting or the last carrier of k's symbol has
entered, so the tail of a symbol drains without the next one. After the last
round of a symbol the canceller pushes up to W empty rounds through its
window, and the first round of the next symbol ends them, so no empty round
falls between two carriers of one symbol.

The lead of the regression is derived from this delay. The canceller for
carrier k needs coefficients up to grid point k + W + 5, read three to a word,
so up to k + W + 17. That grid point is processed once carrier
k + W + 17 + 192 has entered, and the regression, normalizer and smoother take
up to 16 carriers of pipeline (64 cycles). With W = 6 the lead is
6 + 17 + 192 + 16 = 231 carriers, inside the 256 of the delay line. The
lower band edge needs no more, because the release rule already allows for
the pair that slides inside the band.

Canceller
---------

For each carrier k of a symbol with cancel set, with g0 = 6 floor(k/6),
r = k - g0 and g1 = g0 + 6 (g1 = g0 when g0 + 6 > N - 1):

.. math::

   c_6(k) = (6 - r) C(g_0) + r C(g_1)

where C(g) is the stored field, or 0 when its valid bit is clear. c_6 is six
times the interpolated coefficient, 13 bits. Then

.. math::

   z(k) = c_6(k) Y(k), \qquad \hat z(k) = (z(k) + 64) >> 7

in complex arithmetic (z is 26 bits, zhat 19 bits per part). With
q_m = round(2^17 / (12 pi m)):

====  ======
m     q_m
====  ======
1     3477
2     1738
3     1159
4     869
5     695
6     579
====  ======

.. math::

   S(l) = \sum_{m=1}^{W} q_m (\hat z(l+m) - \hat z(l-m))

with zhat = 0 outside carriers 0 to N-1. The output is

.. math::

   Re\,out = sat_{12}(Re\,Y - ((Im\,S + 2^{18}) >> 19)), \quad
   Im\,out = sat_{12}(Im\,Y + ((Re\,S + 2^{18}) >> 19))

saturated to [-2048, 2047]. For a symbol with cancel clear, out = Y. The
``first`` and ``frame`` flags pass with their carriers.

Output stage
------------

Each branch has a skid buffer of 3 carriers towards its sink, so one output
runs at most 3 carriers ahead of another. The canceller issues a carrier for
a branch only when that branch's buffer has room for everything
that is already in flight towards it, and it keeps the order 0, 1, 2, 3, so a
sink that is not ready stalls all four branches, and through the delay line
the sources.

Self-test
---------

A self-test runs March C- on all 14 macros in parallel through their BIST
ports: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0),
with all-zero and all-one words and every bit-mask bit set. The 512-word
macros cover addresses 0 to 511, the 256-word ones 0 to 255. Each operation
takes one cycle, so the test takes 10 x 512 = 5,120 cycles plus a few to
enter and leave. A read that differs from the expected word sets that
macro's fail flag.

Every read is captured in the store's own register at the macro pins, the
same register that captures functional reads, so the self-test has no
capture of its own. For the self-test each capture register holds the whole
word (all 64 bits of a pilot or coefficient macro), and its clock gate also
opens on a self-test read, one cycle after the command that drives
A_BIST_REN. The capture registers and their gate enables are not part of the
datapath reset that the self-test holds. In the next cycle each captured word
is compared and folded beside its macro and the result registered there, and
one cycle later the 14 folded words are combined into the MISR input, so that
no self-test path spans the die.

All read data also enters a 32-bit MISR after the MISR of the LFSR and MISR
lecture notes. Each 512x64 macro's word is folded to dout[63:32] XOR
dout[31:0], each 256x48 word to {16'b0, dout[47:32]} XOR dout[31:0], and the
14 folded words are XORed into one input word x. Starting from 32'hFFFFFFFF,
every cycle with read data updates the state as

    state = {state[30:0], 1'b0} XOR (state[31] ? 32'h0040_0007 : 0) XOR x

(polynomial x^32 + x^22 + x^2 + x + 1). The state steps once per read
operation, 2,560 times in all, and a 256x48 word enters only for addresses 0
to 255. Because every fault-free word is all zeros or all ones, its fold is
zero, so a fault-free block gives 32'h11762F11, the start value advanced 2,560
times. The signature therefore shows that some read went wrong, and the fail
flags show which macro.

The test starts on a write of ``CTRL.SELFTEST`` or on the rising edge of the
``mbist_mode`` port. While it runs, and while ``mbist_mode`` stays high, the
datapath is held in reset with carrier ready and valid low. The controller
keeps every A_MEN and A_BIST_MEN low in the cycle before and in the cycle
after each change of A_BIST_EN, as the macro datasheet requires. This also
holds when a core reset arrives during a test: the BIST enables fall at the
next core_clk edge and A_BIST_EN one edge later, never between edges, so the
core reset's minimum length of 4 cycles covers both. Leaving the test is a
restart. ``mbist_done`` rises five cycles after the last read command, in the
cycle in which the signature and the fail flags are final. ``SELFTEST_BUSY``
stays set until that cycle, so busy, done, the fail flags and the signature
change between the same two status words.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ==========  =========================  ========  ===========
   clock       func and mbist             scan      uncertainty
   ==========  =========================  ========  ===========
   core_clk    8.51 ns (117.5 MHz)        40 ns     0.25 ns
   hclk        16.667 ns (60 MHz)         40 ns     0.5 ns
   ==========  =========================  ========  ===========

The second stepping runs core_clk at 8.196 ns (122 MHz). The two clocks are
asynchronous. Hold uncertainty is 0.05 ns.

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. It must be held low for at least 4 core_clk cycles, which
covers the synchronizer and one cycle of margin for the configuration and
status handshakes. A core reset alone clears the datapath and the core side
of the handshakes, discards every carrier in the block and keeps carrier
ready and valid low until the register file has sent the configuration again.
It also clears the self-test results, so every status field of the core
(``STATUS`` bits 1 to 6, ``SELFTEST_FAILS``, ``SELFTEST_SIGNATURE`` and
``ALIGN_ERRORS``) reads 0 from the next status word until it is set again.
It does not touch the crossing bus, whose two stages have no reset and keep
passing data.

``hresetn`` is released synchronously to hclk by the fabric, so it is used
directly and its removal is timed. It must be held low for at least 2 hclk
cycles. A reset of the register file alone returns every register to its
reset value and sends that configuration to the core, which restarts if the
standard, FFT mode or pattern changes. The core side holds its configuration
until then.

Both resets together, each at its minimum length from any state and in any
cycle of a handshake, leave the block in the same state as a long reset.

.. table:: Modes

   ==========  =========  ===========  ==========  =============================
   mode        test_mode  scan_enable  mbist_mode  what runs
   ==========  =========  ===========  ==========  =============================
   func        0          0            timed       normal operation
   scan_shift  1          1            0           8 chains at 25 MHz
   mbist       0          0            timed       self-test at the core clock
   ==========  =========  ===========  ==========  =============================

A rising edge of ``mbist_mode`` starts a self-test at any time, also in
traffic, so func and mbist time it as a core_clk input with the test ports'
budget of 40% of the period. Only ``test_mode`` and ``scan_enable`` are held
by case analysis there.

Chains 0 to 6 hold the core_clk flip-flops, balanced within 10%, and chain 7
the hclk flip-flops. Clock gates are sg13g2_slgcp_1 cells behind the
``icic_clock_gate`` wrapper, with the test enable driven by test_mode or
scan_enable. In test_mode the core reset synchronizer is bypassed, so the
reset of every flip-flop comes from ``core_rst_n``.

Crossing bus
------------

The 144-bit time-deinterleaver write bus and its valid pass from ``tdi_in``
to ``tdi_out`` through exactly two register stages on core_clk. The first
stage is placed at the north edge and the second at the south edge. Neither
has a reset, so the bus keeps working through a core reset.

Cancellation performance
------------------------

The reference model's tests measure the gain on a channel that changes
linearly within the symbol (ISDB-T mode 1, c = 0.2 per FFT window, no
smoothing, high SNR). With W = 4 the MER rises from 26.7 to 35.2 dB at GI
1/32 and from 27.9 to 36.5 dB at GI 1/4, against 8.7 dB expected from the
leakage left outside the window. The same GI 1/4 signal normalized without
the 1 + GI factor gains only 7.1 dB. With W = 3 the gain is 7.5 dB.

The fit interpolates the pilots of each stored symbol, which lie P carriers
apart, so it holds only while a path delayed by tau samples keeps
2 pi tau P / N_FFT small (N_FFT is the FFT size). Beyond that the fitted
slope is wrong and the block lowers the MER, with the RTL equal to the
reference model bit for bit. The table gives the gain on two paths that both
change by 0.2 per FFT window, at right angles to each other, the second one
10 dB down and inside the guard interval (W = 3, no smoothing, high SNR).
The block gains while 2 pi tau P / N_FFT stays below about 2.4 and loses 3 to
4.5 dB at 4.7. Clear ``ENABLE`` for a channel with a longer delay spread.

.. Generated by model/delay_spread_gain.py (python3 model/delay_spread_gain.py)

.. table:: Cancellation gain with a second path at tau samples

   ========================  =======  ============  ==========  ==========
   configuration             delay    2 pi tau P/N  MER in      gain
   ========================  =======  ============  ==========  ==========
   DVB-T2 1K PP5, GI 1/16    none     0.00          26.7 dB      +7.6 dB
   DVB-T2 1K PP5, GI 1/16    4        1.18          27.0 dB      +7.1 dB
   DVB-T2 1K PP5, GI 1/16    8        2.36          27.0 dB      +3.5 dB
   DVB-T2 1K PP5, GI 1/16    16       4.71          27.0 dB      -4.5 dB
   DVB-T2 1K PP5, GI 1/16    32       9.42          27.0 dB      -0.1 dB
   ISDB-T mode 1, GI 1/4     none     0.00          27.8 dB      +7.4 dB
   ISDB-T mode 1, GI 1/4     16       0.59          28.1 dB      +7.4 dB
   ISDB-T mode 1, GI 1/4     32       1.18          28.2 dB      +7.3 dB
   ISDB-T mode 1, GI 1/4     64       2.36          28.1 dB      +5.4 dB
   ISDB-T mode 1, GI 1/4     128      4.71          28.1 dB      -3.1 dB
   ISDB-T mode 1, GI 1/4     256      9.42          28.1 dB      +2.2 dB
   ========================  =======  ============  ==========  ==========

On the fading channels of the test vectors the gain is lower, 0.8 to 4.3 dB
per case as printed by ``model/generate_cases.py``, and -0.1 dB in the case
``config_change``, because the three-symbol line and the smoother lag a fast
channel and because P2 symbols and the first symbols of a frame use the
previous frame's coefficients. Note that the sign change of the DVB-T2 frame PN sequence is
taken from carrier 0 alone. A deep fade or a turn of more than 90 degrees at
carrier 0 between two stored symbols inverts the pilots of that branch until
its history is cleared, which costs 9 dB on two symbols of one branch in the
vector case ``config_change``. A sign taken over several pilots common to all
symbols would be more robust.

Units
-----

.. table:: Units

   ==================  ==========================================================
   module              job
   ==================  ==========================================================
   icic                top level, parameter WINDOW_HALF_WIDTH
   icic_input          skid buffers, lockstep, counters, descriptor, checks
   icic_pilot          pilot positions, reference sequences, estimates, rho
   icic_pilot_store    eight pilot macros, capture registers, bank multiplexers
   icic_regress        bracket search, interpolation, a' and b'
   icic_normalize      reciprocal, complex multiply, guard factor
   icic_smooth         read, update and write-back within 6 cycles
   icic_coef_store     four coefficient macros and the slot pattern
   icic_delay          carrier delay line on two 256x48 macros
   icic_cancel         interpolation, z, neighbor sum, subtraction
   icic_output         four output skid buffers and their credits
   icic_regs           AHB-Lite register file and the clock-crossing handshakes
   icic_mbist          March C- controller and MISR
   icic_tdi_stage      one register stage of the crossing bus (two instances)
   icic_sram_512x64    wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
   icic_sram_256x48    wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist, A_DLY tied to 1
   icic_clock_gate     wrapper of sg13g2_slgcp_1
   icic_sync           two-flop synchronizer
   icic_reset_sync     core reset synchronizer
   ==================  ==========================================================

.. table:: Memories

   ===========================  ===============================  =====================================
   instances                    macro                            contents per branch
   ===========================  ===============================  =====================================
   u_pilot_ram_b{0..3}_k{0,1}   RM_IHPSG13_1P_512x64_c2_bm_bist  ring of 2,048 pilot estimates
   u_coef_ram_b{0..3}           RM_IHPSG13_1P_512x64_c2_bm_bist  1,153 grid points in 385 of 512 words
   u_delay_ram_{0,1}            RM_IHPSG13_1P_256x48_c2_bm_bist  256 carriers, for two branches each
   ===========================  ===============================  =====================================

Every macro output is captured by a register placed at its pins, because the
slow-corner read takes 6.48 ns (512x64) and 5.32 ns (256x48), which leaves
about 1 ns at 122 MHz after derate and uncertainty. The bank and branch
multiplexers come one cycle later.

Floorplan
---------

The core is a rectangle with its long edges north and south. Its size was
set from the first frozen netlist at a starting utilization of 53%, counting
the standard cells with their scan flip-flops and the 14 macros, and it has
been fixed since the RTL freeze at 2,877.12 x 1,795.50 um (die 2,897.28 x
1,818.18 um). Utilization is measured at the floorplan, on the synthesized
netlist with its scan flip-flops, before placement, repair or the clock
trees add any cell. The self-test change removed 864 capture flip-flops and
added the compare stages, so the same outline now starts at 52.9%, inside
the target of 53% within 1 point.

.. table:: Area at the floorplan (W = 3), for the first frozen netlist and
   the current one

   ==========================================  ==========  ==========
   item                                        first       current
   ==========================================  ==========  ==========
   12 macros of 512x64 (784.48 x 191.34 um)    1.801 mm2   1.801 mm2
   2 macros of 256x48 (596.48 x 118.78 um)     0.142 mm2   0.142 mm2
   standard cells with scan flip-flops         0.800 mm2   0.790 mm2
   core, fixed                                 5.166 mm2   5.166 mm2
   utilization                                 53.1%       52.9%
   ==========================================  ==========  ==========

At a ratio of 1.6:1 the core is 2,877 x 1,796 um. The width
holds three 512x64 macros and two gaps of 200 um with a margin at each edge,
and the height holds four macro rows (765 um), two channels of about 73 um
and a center band of about 890 um.

Every signal pin of both macro types lies on the bottom edge on Metal2 and
Metal3. The rows north of the center band are therefore placed R0, with their
pins facing south, and the rows south of it MX, with their pins facing north.
From north to south:

#. North outer row at the north core edge: pilot macros of branch 0 (west)
   and branch 1 (center and east).
#. North channel for the capture and write registers of the outer row.
#. North inner row: pilot macro of branch 0 (west), coefficient macros of
   branches 0 (center) and 1 (east), next to the center band.
#. Center band: input stage and register file at the west edge, pilot
   extractor, regression engine, normalizer and smoother, the two delay-line
   macros back to back, canceller and output stage at the east edge.
#. South inner row: pilot macro of branch 2 (west), coefficient macros of
   branches 2 (center) and 3 (east).
#. South channel.
#. South outer row at the south core edge: pilot macros of branch 2 (west)
   and branch 3 (center and east).

The two gaps line up through all four rows, so that the outer macros reach
the center band on Metal2 and Metal4 and the crossing bus can pass. Its pins
lie on the north and south edges over the west gap, with the first register
stage at the north edge and the second at the south edge. The carrier inputs,
the AHB-Lite port, the clocks, the resets and the test ports are on the west
edge, and the carrier outputs on the east edge. Every macro has a keep-out
halo of 10 um.

The power grid as built has three parts:

- Metal1 rails, 0.44 um wide along every cell row, for VDD and VSS.
- TopMetal1 straps north to south, 4 um wide at a pitch of 60 um, which are
  also the block's supply pins. Each rail crossing carries a via stack from
  Metal1 straight up to TopMetal1.
- Metal5 straps east to west over every macro, 2.2 um wide at a pitch of
  15.12 um, over the macro's whole height, because VDDARRAY! covers only the
  array from 45.5 um above the pin edge and VDD! only the pin strip. They
  join the macro pins on Metal4 and the TopMetal1 straps above. VDDARRAY! is
  joined to VDD.

The logic area has no Metal5 straps. Metal5 runs east to west like the
rails, so straps on it would meet the rails only through the same via
stacks that the TopMetal1 straps already have, and they would sit in the way
of those stacks. The static drop is far inside the limit of 3% per rail
without them: 0.132% on VDD and 0.118% on VSS in the base revision, and
0.137% and 0.122% in the ECO revision (sign-off, the run of commit
271ca5c). TopMetal2 is left to the chip. Signals are routed on Metal1 to
Metal5.

Clocking and margins
--------------------

The 512x64 macro's read takes 6.80 ns at the slow corner in its Liberty, and
the 256x48 macro's 5.32 ns. At 8.196 ns with 0.25 ns uncertainty, the 5% late
derate and a capture setup of about 0.36 ns, about 0.2 ns is left for the
wire from the macro pin to its capture register. That is why the capture
registers sit at the macro pins and every multiplexer comes one cycle later.

The macro inputs need up to 1.05 ns of hold at the slow corner (A_DIN) and
0.85 ns (A_ADDR), while a register next to the pins delivers new data about
0.35 ns after its clock. The core clock tree therefore drives the 14 macro
clock pins on a branch of their own about 0.5 ns earlier than the
flip-flops. This adds 0.5 ns to every read path and to every hold check at a
macro input, and costs 0.5 ns on the register-to-macro paths, which hold no
logic. Hold repair adds delay cells for the remaining 0.2 to 0.3 ns.

Clock budget
~~~~~~~~~~~~

The clock tree of the base revision stays frozen through the ECO, so the
budget is set at the ECO's period of 8.196 ns. Register skew is held to 5%
of the period at the slow corner (0.41 ns), and scaled with the cell delays
to the typical and fast corners. The late and early derates of 5% act on the
part of the tree that two registers do not share, which is most of it for
registers far apart, so a mean insertion of 3.5 ns costs up to
2 x 0.05 x 3.5 = 0.35 ns on such a path, and that is the limit. The
registers behind clock gates and those on free branches must arrive within
0.10 ns of each other on average, because every cross path between them
otherwise pays the difference. The port budgets are measured from the mean
clock arrival, so the port registers may differ from that mean by at most
0.25 ns. The macro branch leads by 0.4 to 0.6 ns at the slow corner, which
gives the read paths their margin and covers most of the macro hold times.

.. table:: Clock budget (mean insertion, skew, gated against free branches,
   port registers from the mean, macro branch lead)

   ==========================  =========  =========  =========
   figure                      slow       typical    fast
   ==========================  =========  =========  =========
   core_clk mean insertion     3.5 ns     2.5 ns     2.0 ns
   core_clk register skew      0.41 ns    0.30 ns    0.25 ns
   gated against free, mean    0.10 ns    0.08 ns    0.06 ns
   core_clk port registers     0.25 ns    0.20 ns    0.17 ns
   macro branch lead           0.4-0.6    0.28-0.45  0.20-0.35
   hclk mean insertion         1.0 ns     0.7 ns     0.5 ns
   hclk register skew          0.15 ns    0.10 ns    0.08 ns
   hclk port registers         0.25 ns    0.20 ns    0.17 ns
   ==========================  =========  =========  =========

Clock-pin slew is at most 150 ps at the typical corner. ``make
clock-report`` measures every figure of the table on the extracted routed
database, and the clock-pin slew of every register and macro, and fails
when one lies outside the budget. The tree stage balances the
gated and free branches on the placement estimate, which misses the routed
wires into the clock gates and along the tree builder's delay chains, so the
first two repair rounds after routing balance them again on the extraction:
late subtrees take their clock from a buffer further up their own path, and
early ones get a delay cell in front (runs: clock tree). The macro branch
is aimed on the placement estimate too, and the round after them measures
its lead on the extraction and puts a delay cell in front of the branch
root where the lead exceeds 0.58 ns at slow in that session (runs: release
2.0).

A small tree serves hclk in the west of the center band, next to the
register file. The two clocks are crossed only through the handshakes of the
register file, whose synchronizers and held data are bounded by
set_max_delay with the hold check removed.

``icic`` is flat, with no hardened block inside it, so timing across a
hierarchy does not apply.

