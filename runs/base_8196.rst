Routed base timed at 8.196 ns
=============================

The routed database of the second closure run (commit d57810d) was timed
by the sign-off command at the second stepping's period, in every mode and
corner, on its own extraction:

.. code-block:: text

   signoff run signoff/icic.toml -D core_period=8.196 --only slack -j 4 --out build/signoff/base_8196
   figures: period_ns=8.196 setup_slack_ns=-0.6235 hold_slack_ns=0.039554
   SIGNOFF PARTIAL icic (not signed off): 0 passed; open: slack

Failing endpoints by group, from ``scripts/endpoint_groups.py`` on that
run's timing folder. The func and mbist modes give the same endpoints, and
no other mode or corner fails. Hold holds at every corner (worst +0.040 ns,
fast).

========  ===========  =========  ===========  ==========  ==========
Mode      Corner       Group      Endpoints    Worst (ns)  TNS (ns)
========  ===========  =========  ===========  ==========  ==========
func      slow         u_cancel   12           -0.624      -4.720
mbist     slow         u_cancel   12           -0.624      -4.720
any       typ, fast    none       0            ---         ---
========  ===========  =========  ===========  ==========  ==========

The 20 worst setup paths at the slow corner in func:

.. code-block:: text

   -0.624  u_delay.issue_index[9]_reg/Q -> u_cancel.fetch[0]_reg/D
   -0.581  u_delay.issue_index[9]_reg/Q -> u_cancel.have[2]_reg/D
   -0.566  u_delay.issue_index[9]_reg/Q -> u_cancel.have[0]_reg/D
   -0.556  u_delay.issue_index[9]_reg/Q -> u_cancel.have[3]_reg/D
   -0.472  u_delay.issue_index[9]_reg/Q -> u_cancel.need[1]_reg/D
   -0.424  u_delay.issue_index[9]_reg/Q -> u_cancel.need[3]_reg/D
   -0.397  u_delay.issue_index[9]_reg/Q -> u_cancel.need[2]_reg/D
   -0.336  u_delay.issue_index[9]_reg/Q -> u_cancel.fetch[2]_reg/D
   -0.313  u_delay.issue_index[9]_reg/Q -> u_cancel.need[0]_reg/D
   -0.269  u_delay.issue_index[9]_reg/Q -> u_cancel.have[1]_reg/D
   -0.118  u_delay.issue_index[9]_reg/Q -> u_cancel.target_field[1]_reg/D
   -0.063  u_delay.issue_index[9]_reg/Q -> u_cancel.target_field[0]_reg/D
    0.119  u_delay.issue_index[10]_reg/Q -> u_cancel.u_coef_gate.u_cell/GATE
    0.345  turn[0]_reg/Q -> stream_data[18]_reg/D
    0.374  turn[0]_reg/Q -> stream_data[16]_reg/D
    0.377  u_delay.issue_index[9]_reg/Q -> u_cancel.target_word[8]_reg/D
    0.398  fit_intercept_real[1]_reg/Q -> u_normalize.shift[0]_reg/D
    0.429  u_delay.issue_index[10]_reg/Q -> u_delay.issue_index[4]_reg/D
    0.446  u_normalize.product[1]_reg/Q -> u_normalize.num_imag[28]_reg/D
    0.458  u_normalize.product[1]_reg/Q -> u_normalize.num_real[28]_reg/D

Every failing endpoint starts at ``u_delay.issue_index[9]_reg`` and ends in
the canceller's fetch control. On this database the worst path runs through
``fanout27098``, a single-strength buffer that the first post-route repair
added on a net that exceeded the fanout limit only by its antenna diodes
(1.03 ns of slew at its output, see the closure runs). The ECO's first
round therefore faces one group of 12 endpoints and 4.72 ns of TNS, and
the base flow no longer adds that buffer.

The ECO's own timing of the same database (``eco/timing.tcl``, flow
extraction with the corner scales) read the same figures: -0.624 ns and
-4.72 ns at slow in func and mbist, +0.040 ns hold at fast.
