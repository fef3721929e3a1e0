Placer trial buffering
======================

The timing-driven global placement tries buffers and sizes on the failing
paths while it spreads the cells. Commit cda5e70 dropped those buffers
(``-keep_resize_below_overflow 0``) so that the first placement held the
synthesized cells alone, which the layout check then measured. Since the
self-test change the check measures the utilization at the floorplan, so
the choice is made on timing alone.

Two copies of the flow ran from the same synthesis of commit 47deba6 (the
self-test change) with the fixed outline, identical but for that option.
Both still used the kit's Liberty and the clock tree settings of that
commit, so their figures compare with each other and not with the later
runs.

.. code-block:: text

   with:    repair: setup after repair at 8.196 ns: WNS -0.307 ns, TNS -9.49 ns (slow)
   without: repair: setup after repair at 8.196 ns: WNS -1.787 ns, TNS -761.55 ns (slow)

==========================================  ================  =================
Item (slow corner, 8.196 ns, estimates)     with buffers      without buffers
==========================================  ================  =================
utilization at the floorplan                52.90%            52.90%
utilization at the first placement          53.78%            52.90%
utilization after placement repair          55.14%            55.11%
setup after placement repair, WNS / TNS     -0.307 / -9.49    -1.787 / -761.55
setup after clock-tree repair, WNS / TNS    -0.821 / -70.38   -2.107 / -1501.43
hold after clock-tree repair (fast)         +0.045            +0.007
setup after global routing, before repair   not run           -5.470 / -2947.18
==========================================  ================  =================

Keeping the trial buffers costs 0.9 points at the first placement and none
once placement repair is done, and it gains 1.3 to 1.5 ns of worst slack at
both stages. The flow keeps them. The copy with the buffers was stopped
after clock-tree repair and the copy without them after global routing,
before its repair finished, to free the machine for the whole run, so
neither reached detailed routing.
