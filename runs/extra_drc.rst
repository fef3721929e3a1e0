Extra DRC rules on the delivered GDS
====================================

The sign-off command runs the kit's main DRC rules on every run and leaves
out the extra rules on a die of over 10,000 cells, because they take most
of an hour here. ``make extra-drc`` and ``make eco-extra-drc`` run them
once on the GDS of each revision: each writes the revision's sign-off
configuration with ``extra_rules = true`` to ``build/extra_drc`` and runs
the command's drc check alone on it.

On the release run of commit ca18eb9 both were run in the run's own build
folder, after ``make signoff`` had passed, on the delivered base GDS and on
the GDS of the ECO database:

.. code-block:: text

   signoff run build/extra_drc/icic_extra_rules.toml --only drc
   PASS  drc          3 of 3 items passed, 2460 s
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 862 KLayout rules
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

.. code-block:: text

   signoff run build/extra_drc/icic_eco_extra_rules.toml --only drc -D base_cells=55830
   PASS  drc          3 of 3 items passed, 2484 s
         (items) the same three, ran 862 KLayout rules

The main rules alone are 590; the extra rules bring the deck to 862. The
kit's density rules were not run on either GDS.

Release 1.1
-----------

On the release 1.1 run (second pass, commit 7df3aa1), both were run in the
run's own build folder after ``make signoff`` and the release bars, on the
delivered GDS of base 1.1 and of the ECO revision, side by side:

.. code-block:: text

   signoff run build/extra_drc/icic_extra_rules.toml --only drc
   PASS  drc          3 of 3 items passed, 4887 s
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 862 KLayout rules
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

.. code-block:: text

   signoff run build/extra_drc/icic_eco_extra_rules.toml --only drc -D base_cells=55830
   PASS  drc          3 of 3 items passed, 4944 s
         (items) the same three, ran 862 KLayout rules

Before these, the extra rules had run once (71 minutes, pass) on base 1.1
made in a scratch folder by the same stage, whose DEF has the same digest
as the run's; the runs above replace that stand-in. The density rules were
not run.

Release candidate run
---------------------

On the layouts of the release candidate run (commit 23e35ab), the two were
run in the checkout of the run of commit 7d67e16, on its base GDS
and on the GDS of its ECO database as rebuilt by the ECO scripts of commit
23e35ab. These are the layouts of the release candidate run of commit 23e35ab: its
base and ECO DEF files are byte for byte those of that checkout.

.. code-block:: text

   signoff run build/extra_drc/icic_extra_rules.toml --only drc
   PASS  drc          3 of 3 items passed, 2644 s
         (items in report.json)
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 862 KLayout rules
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

.. code-block:: text

   signoff run build/extra_drc/icic_eco_extra_rules.toml --only drc -D base_cells=55710
   PASS  drc          3 of 3 items passed, 2519 s
         (items) the same three, ran 862 KLayout rules

Release 2.1
-----------

On the release 2.1 run (commit 6b206d8), both were run in the run's own
build folder, the base while the base's own checks and the ECO stage of ``make
signoff`` ran, and the ECO revision beside the release bars, with the configurations that the two
make targets write:

.. code-block:: text

   signoff run build/extra_drc/icic_extra_rules.toml --only drc -j 4
   PASS  drc          3 of 3 items passed, 5052 s
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 862 KLayout rules
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

.. code-block:: text

   signoff run build/extra_drc/icic_eco_extra_rules.toml --only drc -j 4 -D base_cells=56717
   PASS  drc          3 of 3 items passed, 4862 s
         (items) the same three, ran 862 KLayout rules

The density rules were not run.
