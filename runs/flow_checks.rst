Flow checks on planted faults
=============================

The flow stops on four checks in ``flow/checks.tcl``: a constraint file that
gives any STA warning while it is read (``read_constraints``), an endpoint
without a required time (``check_constrained``), an illegal macro placement
(``check_macros``) and a supply that does not reach every shape and pin
(``check_supplies``). ``make check-flow-faults`` shows that each of them
fails on the real design. It plants one fault per check in a copy of the
placed database under ``build/flow/fault/``, runs the check through
``scripts/run_flow_check.tcl`` with the same procedure, period and
constraints entry point as the flow, and fails if the check passes or fails
without the expected lines. The placed database itself is only read.
``ci-flow`` runs the target after ``check-floorplan-fault``.

The faults were planted in the placed database of commit 9319675.

========================================  ==========================================================
Script                                    Fault
========================================  ==========================================================
``fault_unmatched_constraint.tcl``        functional constraints plus an input delay on
                                          ``carrier_in4_valid``, a fifth carrier branch that the
                                          block does not have
``fault_unconstrained_output.tcl``        functional constraints with the output delay of
                                          ``carrier_out0_valid`` removed (``unset_output_delay``)
``fault_overlapping_macros.tcl``          ``u_coef_ram_b1`` moved onto ``u_coef_ram_b0``, same row
                                          and orientation, so it stays on both grids
``fault_unconnected_macro_ground.tcl``    the 984 VSS shapes wholly inside ``u_coef_ram_b0``
                                          removed (12 Metal5 straps, 816 Metal4 to Metal5 vias,
                                          156 Metal5 to TopMetal1 vias), TopMetal1 straps kept
========================================  ==========================================================

Results
-------

The first column is ``scripts/run_flow_check.tcl`` run with all four checks
on the placed database, the second is the target.

=====================  ========================================  ==================================  ========
Check                  Placed database                           With the fault                      Time
=====================  ========================================  ==================================  ========
``read_constraints``   no STA warning                            fails, 1 STA warning                3 s
``check_constrained``  every endpoint constrained                fails, 1 output without required    10 s
                                                                 time
``check_macros``       14 macros legal                           fails, 1 illegal placement          5 s
``check_supplies``     VDD and VSS connected                     fails on VSS                        55 s
=====================  ========================================  ==================================  ========

The four took 73 s together on 4 threads, so the target is part of
``ci-flow``. ``check_power_grid`` spends about 30 s on each net of the
placed database on a single thread, which is most of the supply case.

.. code-block:: text

   [WARNING STA-0366] port 'carrier_in4_valid' not found.
   Error: run_flow_check.tcl, 14 reading build/flow/fault/unmatched_constraint.sdc gave 1 STA warnings:

   carrier_out0_valid (output)              INF    0.75     INF (MET)
   Error: run_flow_check.tcl, 23 check: 1 outputs have no required time

   check: u_coef_store.u_coef_ram_b1.u_macro overlaps u_coef_store.u_coef_ram_b0.u_macro
   Error: run_flow_check.tcl, 23 check: 1 illegal macro placements

   [WARNING PSM-0038] Unconnected shape on net VSS at (1066.360um, 1349.460um) - (1069.170um, 1540.800um), layer: Metal4.
   [WARNING PSM-0039] Unconnected instance u_coef_store.u_coef_ram_b0.u_macro/VSS! at location (1448.720um, 1445.130um).
   Error: run_flow_check.tcl, 23 check: VSS is not fully connected: PSM-0069

The supply case also reports the macro's 68 Metal4 ground pins as
unconnected shapes (PSM-0038).

Running on an older database
----------------------------

The target depends on ``build/flow/4_place.odb``, so make rebuilds the
flow first when the RTL or a flow script is newer. To run the faults on the
database that is there, for example while the RTL is being changed, use
``make -o build/flow/4_place.odb check-flow-faults``.

Supply pins off their net
-------------------------

A macro whose ground pin was taken off the VSS net altogether passed the
first form of ``check_supplies``, because ``check_power_grid`` only looks at
pins that are on the net:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VSS are connected.

The check now first requires every power and ground pin to be on VDD or VSS.
On the placed database of commit 9319675 that test found 22,948 pins of the
buffers and resized cells from placement and setup repair off their nets,
because ``global_connect`` ran only once, with the power grid:

.. code-block:: text

   check: input11425/VDD is not on VDD
   check: input11425/VSS is not on VSS
   Error: run_flow_check.tcl, 23 check: 22948 supply pins unconnected

Placement and setup repair now call ``global_connect`` before they write
their databases, and the repair stage runs ``check_supplies`` on the final
one. A fifth planted fault (``fault_disconnected_supply_pin.tcl``) takes the
``VSS!`` pin of ``u_pilot_ram_b3_k1`` off its net with the grid left whole,
and the check must fail on it.

Not checked
-----------

No fault was planted on VDD, which the same procedure checks in the same
way, and the macro and supply checks were faulted on the placed database
only, not on the power grid database that ``flow/place.tcl`` checks.
