Antenna diodes at the macro pins
================================

The strict reading
------------------

The kit's antenna deck counts any source or drain diffusion on a gate's
net as a diode on every layer, and then allows the relaxed ratio. Read
strictly, a diffusion counts only in the nets of the layers that already
join it, and the relaxed ratio falls away, so that a gate whose driver is
joined only on a higher metal is measured as it stands while the lower
metals are etched. The GDS holds the metal and gates inside the SRAMs,
which the macros' abstracts and ``check_antennas`` leave out; an SRAM
input's own wire takes up to 41% of the limit of 200.

The strict reading, run on both GDS files of release 2.1 outside this
project's runs, found one net over the limit in each:

.. code-block:: text

   u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR[4] (net net16847): 246 on Metal3, against 200

The sign-off command's antenna check and the kit's deck as it stands pass
both files.

``scripts/strict_antenna.sh`` runs this reading on one GDS: it writes a
copy of the kit's antenna deck to the output folder with three edits (no
net-wide diode flag; each layer's ratio is 0 where a diffusion over
0.16 um2 lies in that layer's net; the kit's rule folder for the includes),
stops when an edit no longer takes, runs KLayout on 4 threads and lists
every marker with its cumulative ratio (``scripts/antenna_report.py``). A
missing or unreadable report, or a KLayout error, fails the run. ``make
antenna-strict`` and ``make eco-antenna-strict`` run it on the GDS of each
revision, outside ``make signoff``.

``make antenna-strict-fault`` (in ``make ci``) runs the same reading on
three small layouts from ``scripts/antenna_fault_gds.py``: a 0.065 um2
gate under a Metal3 plate at a ratio of 318.8 fails bare, passes with a
1 um2 diode joined on Metal1, and fails with that diode joined only through
Metal4.

Diodes
------

``flow/diodes.tcl`` gives every signal or clock input of a macro, and every
standard-cell input on a net that a macro output drives, a diode
(``sg13g2_antennanp``) of its own on the same net within 60 um. Diodes are
matched to the pins of a net one to one. A missing diode goes on the free
run of sites nearest to the pin (for a macro pin, outside the 10 um halo),
so that no other cell moves, and is locked there.

- ``flow/place_diodes.tcl``, a new stage between the clock-tree repair and
  global routing, writes ``5_3_diodes.odb``.
- The global routing stage, the three post-route rounds, the electrical
  round and the ECO rounds place diodes again after their repair, where a
  new buffer or hold cell took a pin onto a new net; the post-route rounds
  legalize and route them with the other new cells.
- The global routing stage holds the nets that exceed the fanout limit
  only by diodes from ``repair_design``, as the post-route rounds already
  did.
- ``make macro-diodes`` checks the final database of each revision and is
  one of the own checks of ``make signoff``; ``make macro-diodes-fault``
  removes the diode of ``u_pilot_ram_b0_k1`` ``A_ADDR[4]`` from a copy,
  and the check must fail on that pin.

On the base of commit d06a1d8 the diode stage found 4,804 pins: 3,844
macro inputs (28 of them clock pins) and 960 capture-register inputs. It
placed 4,804 diodes, all within reach; the nearest free sites of some
inputs of the two delay-line macros, whose 218 inputs face the dense
center band, lie about 50 um from the pin. The global routing stage added
4 more after its hold repair.

RUN_RESULTS
