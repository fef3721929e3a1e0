Clock tree: leaf placement, gated branches and insertion
========================================================

The second routed run failed the clock-pin slew check at the typical
corner, with 331.3 ps on 51 flip-flops of the delay line, and its core_clk
tree had 0.751 ns of register skew, 3.30 ns of mean insertion and the
registers behind clock gates 0.25 ns earlier than those on free branches.

.. code-block:: text

   slew/func/typ_1p20V_25C   331.28 ps (at most 150), u_delay.word[6]_reg/CLK; 51 of 7940 pins over
   clock_report: core_clk registers   7783 pins  insertion min 2.942 mean 3.302 max 3.693 ns  skew 0.751 ns
   clock_report: core_clk registers behind clock gates   4674 pins  mean 3.203 ns
   clock_report: core_clk registers on free branches     3109 pins  mean 3.450 ns

Diagnosis
---------

On that database the tree builder had moved all 67 clock gates, by 275 um on
average, toward their registers, and some into the rows of the delay-line
macros. The legalizer then pushed them out again, up to 124 um, while the
leaf buffer that drives a gate had been placed beside the gate's earlier
position. The gate of ``u_delay.word_capture[1]`` ended on the south side
of the two delay-line macros and its leaf buffer on the north side, so the
1,425 um leaf net routed around the pair, with 299 fF and 342 ps of slew at
typical against 55 ps estimated after the tree was built. That slew raised
the gate's own delay from 0.10 to 0.31 ns at the fast corner, which is the
0.16 ns of skew behind the six scan-shift hold misses. 349 of 2,306 clock
cells lay more than 100 um from their sinks' centroid.

The flow's hold repair saw these paths, with the straps free, at +0.12 ns
on the placement estimate and +0.08 ns on the routing estimate, against
-0.019 ns at sign-off. The difference is the detoured clock wire, which no
estimate sees, and 0.031 ns from the Liberty: the flow read the kit's
revision 0.1.4 and sign-off the flow platform's copy, revision 0.1.3.

Fix
---

- Clock buffers, delay buffers, dummy loads and clock gates are snapped to
  the nearest free site at the positions that the tree builder chose, in the
  nearest row that has room, and locked there. The legalizer moves the other
  cells around them, in this and every later stage.
- Buffers are spaced 200 um apart on the long runs instead of 100 um.
- After the tree is built, every gate whose registers arrive more than
  0.08 ns before the free branches gets the delay cell nearest the
  shortfall in front of its clock pin, measured again at the slow corner
  until none is early (three passes, 36 cells).
- The flow times with the Liberty that sign-off uses, and a stage after
  detailed routing repairs hold on the extraction.

Trials on one placed database (slow corner, placement estimate, 8.196 ns,
before the macro branch was added):

==============================================  ===============  ==========
Tree settings                                   mean insertion   skew
==============================================  ===============  ==========
100 um, gates moved, plain legalization          3.825 ns         0.535 ns
200 um, gates locked before the tree             4.292 ns         1.165 ns
100 um, gates locked, gated branches balanced    4.532 ns         1.060 ns
200 um, buffers locked, branches balanced        3.365 ns         0.298 ns
200 um, buffers and gates locked, balanced       3.369 ns         0.311 ns
root buffer beside the clock pin, as above       4.072 ns         1.147 ns
==============================================  ===============  ==========

Locking the gates where placement put them kept their subtrees long, and
the builder balanced every free branch up to them. A root buffer beside the
pin made the tree grow from the west edge, which added levels. Both were
dropped. The last but one row differs from the chosen one only in the
gates, which it still leaves to the legalizer, so the routed run decides
between them on the slew of the leaf nets.

Leaf buffers moved to their sinks
---------------------------------

The second closure run (commit d57810d) failed clock-pin slew on six
registers of one self-test stage (334.3 ps at typical). Their leaf buffer,
``clkbuf_3_2__f_u_mbist.wide_stage[9].stage_clk``, stood at (1427, 1039) um,
where the tree builder's topology put it, and its registers at about
(1650, 705) um. Since commit 203d007 the flow moves every leaf buffer that
lies more than 40 um from its sinks' centroid onto that centroid, before the
buffers are legalized and locked. Branch buffers stay where they are.

The pictures show the leaf wires of the tree stage of that run's placed
database, before and after the move (red: a register more than 100 um from
its leaf buffer). They are drawn by ``scripts/clock_leaves.tcl`` (STAGE=5_1_cts)
and ``scripts/clock_leaves_picture.py``.

.. image:: clock_leaves_before.png

.. image:: clock_leaves_after.png

=============================================  ============  ============
Tree stage, placement estimate, slow corner    before        after
=============================================  ============  ============
leaf buffers moved                             0             158
register pins over 100 um from their leaf      336           126
register skew (clock report, macro branch)     0.505 ns      0.566 ns
mean register insertion                        3.413 ns      3.404 ns
gated minus free branches                      +0.047 ns     +0.051 ns
worst register clock-pin slew, typical         137 ps        137 ps
=============================================  ============  ============

Moving the branch buffers as well (630 moves) raised the skew to 0.849 ns
and left the gated branches 0.170 ns late, so that was dropped. The
remaining long leaves belong to clusters whose registers lie far apart. The
move has not yet been through routing and sign-off.

Late gated branches hoisted
---------------------------

On the placed database of commit e5cf243 the tree stage gave 0.566 ns of
register skew at the slow corner on the placement estimate. Each gate's own
registers lay within 0.05 ns of each other, but the gates' means spread from
3.30 to 3.75 ns against 3.37 ns for the free branches. The tree builder's
own latency balancing had put chains of delay buffers (``delaybuf_*``) in
front of some gates, and hung others several levels deep; none was early,
so the balancing step for early gates added nothing. The latest,
``u_mbist.wide_stage[8].u_gate``, came 0.39 ns after the free branches.

Since commit 77c5f68, each gate whose registers arrive more than 0.08 ns
after the free branches takes its clock from the buffer upstream on its own
clock path whose output arrives earlier by the amount nearest the excess,
if that buffer lies within 600 um and drives fewer than 8 pins; a buffer
left without load is removed, and the arrivals are measured again, three
passes. The macro branch is aimed at a lead of 0.6 ns instead of 0.5 ns,
because the lead fell by about 0.13 ns from the tree stage to the routed
database in both closure runs (0.48 to 0.357 and 0.346 ns).

Trials on that placed database, through the macro branch and the repair
after the trees, clock report on the placement estimate:

=============================================  ==========  ==========  ==========
Tree stage (slow corner unless stated)         as built    hoist 400   hoist 600
=============================================  ==========  ==========  ==========
gates hoisted, buffers removed                 0, 0        32, 11      39, 14
register skew, slow                            0.566 ns    0.461 ns    0.381 ns
register skew, typical / fast                  --          --          0.275 / 0.197 ns
latest register                                3.773 ns    3.669 ns    3.588 ns
gated minus free branches                      +0.051 ns   +0.012 ns   +0.008 ns
setup WNS at 8.196 ns after the tree repair    -0.313 ns   -0.250 ns   -0.157 ns
=============================================  ==========  ==========  ==========

A tolerance of 0.05 ns instead of 0.08 ns hoisted as many gates and left
the skew at 0.381 ns, so it was not kept.

Routed, on the run of commit 7d67e16 (clock report on the extraction),
register skew was 0.589 / 0.394 / 0.277 ns at slow / typical / fast against
0.692 / 0.434 / 0.296 ns without the hoist (run of commit e5cf243), and the
macro lead 0.572 / 0.366 / 0.249 ns against 0.262 / 0.165 / 0.111 ns. The
skew is still over the budget at every corner: the estimate on which the
tree stage balances puts 0.55 ns more insertion on the long free branches
than the extraction finds, while the delay cells of the gated branches keep
their delay, so every gated branch that the estimate leaves in balance
arrives late once routed.

Branches balanced on the extraction
-----------------------------------

The three attempts above all balance the tree on the placement estimate,
in the tree stage. On the routed database of the run of commit 23e35ab the
clock arrivals were read twice at the slow corner, once on the placement
estimate and once on the extraction, register by register (late arrivals,
so the figures differ a little from the clock report's midpoints):

- The estimate puts 0.546 ns more insertion on every register than the
  extraction, with a spread of only 0.071 ns: 0.41 ns of it in the wire from
  the clock pin to the root buffer, the rest spread over the buffers' load.
  The gated and the free branches shift alike (0.544 against 0.548 ns).
- Each gate's own registers lie within 0.03 ns of each other on both, but
  the gates' means about the free branches' mean spread from -0.09 to
  +0.165 ns on the estimate and from -0.189 to +0.391 ns on the extraction.
  The latest gates (the self-test stages behind ``delaybuf_41`` to
  ``delaybuf_45`` and the pilot and coefficient capture gates beside their
  macros) gain 0.02 to 0.06 ns per stage on their long routed wires into the
  gate and along the tree builder's delay chains, which the estimate does
  not see.

So no scale on the estimate's wire values could have balanced the tree: the
differences lie in particular wires. Since commit ca18eb9 the first two of
three repair rounds on the routed block balance the branches on the
extraction itself (``flow/clock_balance.tcl``). The tree is walked from the
root down: a subtree whose registers all arrive late, their mean by more
than 0.08 ns, takes its clock from the buffer upstream on its own path
whose output arrives earlier by the amount nearest that mean; then a
subtree that arrives early by more than 0.08 ns on its mean gets a delay
cell in front of it, if that takes none of its registers later than
0.08 ns. The incremental routing reroutes the changed clock nets, the third
round repairs on a fresh extraction without touching the tree, and the new
delay cells are locked with the tree.

The delay cells are sized by their delay as measured on the extraction of
the first trial round, from the cell's input to the clock input of the node
it drives, at the slow corner: ``sg13g2_buf_8`` 0.11 to 0.16 ns,
``sg13g2_buf_1`` 0.17 to 0.22 ns, ``sg13g2_dlygate4sd1_1`` 0.29 to 0.33 ns.
No buffer adds less than about 0.1 ns there. The first trial round used the
macro branch's table (``sg13g2_buf_1`` at 0.06 ns), and its delay cells
added about 0.24 ns each; that round is not kept. Hoists came out within
about 30% of their predicted gain (0.218 predicted, 0.272 ns measured for
the 329 registers below ``delaybuf_43``); hoists inside a gated subtree,
which load its root with more buffers, gave about 0.10 ns of 0.15 ns
predicted. The second round corrects the first on its extraction.

Trial on the routed database of the run of commit 23e35ab, post-route
rounds and fill of commit ca18eb9 (register arrivals on the extraction,
slow corner, late arrivals):

================================  =========  ===========  ======================================
post-route round                  skew       predicted    moves
================================  =========  ===========  ======================================
before (as routed)                0.611 ns   --           --
round 1 (balance, repair, route)  0.409 ns   0.334 ns     32 hoists, 5 buffers removed, 27 delay cells
round 2 (balance, repair, route)  0.407 ns   0.379 ns     26 hoists, 5 buffers removed, 56 delay cells
round 3 (repair, route)           0.407 ns   --           none in the tree
================================  =========  ===========  ======================================

The clock report on the final database of that trial (``make
clock-report``, extracted):

========================================  ==================  ==================  ==================
figure                                    slow                typical             fast
========================================  ==================  ==================  ==================
core_clk register skew                    0.388 (0.41)        0.252 (0.30)        0.169 (0.25)
core_clk mean register insertion          2.848 (3.5)         1.821 (2.5)         1.252 (2.0)
gated minus free branches                 -0.012 (0.10)       -0.019 (0.08)       -0.033 (0.06)
port registers from the mean              0.104 (0.25)        0.071 (0.20)        0.054 (0.17)
macro branch lead                         0.566 (0.4-0.6)     0.362 (0.28-0.45)   0.246 (0.20-0.35)
========================================  ==================  ==================  ==================

Every figure lies inside the budget (in brackets) at every corner. The
third round's routed timing at 8.196 ns was setup +0.147 ns and hold
+0.123 ns at slow, +0.020 ns at fast, on its extraction. What remains of
the skew is one register of the window gate at 2.780 ns, whose leaf also
drives later registers, and the pilot capture gate of macro 6 at up to
3.187 ns, which lies more than the hoist distance (600 um) from every
buffer upstream that has room. The routed result of the whole run of commit
ca18eb9 is in the closure runs.
