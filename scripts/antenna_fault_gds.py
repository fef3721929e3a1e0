"""Write the test layouts of the strict antenna run (make antenna-strict-fault).

Each GDS holds one transistor gate (0.065 um2) whose poly rises through
Metal1 and Metal2 to a Metal3 plate of 20 um2, a ratio of about 300 against
the limit of 200:
  bare.gds      no diode: must fail on Metal3
  diode.gds     a 1 um2 diode joined on Metal1: must pass
  high.gds      the same diode joined only through Metal4: must fail on
                Metal3, since the diode is not yet joined while Metal3 is
                etched
Usage: $PYTHON_EXE scripts/antenna_fault_gds.py OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "pSD": (14, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0)}


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("icic")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    # The transistor: poly across the active area, its gate 0.13 x 0.5 um
    box("Activ", 0.0, 0.0, 2.0, 0.5)
    box("GatPoly", 0.935, -0.3, 1.065, 1.1)
    box("GatPoly", 0.7, 1.1, 1.3, 1.7)
    # Poly to Metal1 to Metal2 to the Metal3 plate
    box("Cont", 0.92, 1.32, 1.08, 1.48)
    for metal in ("Metal1", "Metal2"):
        box(metal, 0.7, 1.1, 1.3, 1.7)
    box("Via1", 0.905, 1.305, 1.095, 1.495)
    box("Via2", 0.905, 1.305, 1.095, 1.495)
    box("Metal3", 0.5, 1.0, 20.5, 2.0)
    if diode:
        # A 1 um2 n+ diffusion with a contact, 5 um to the left
        box("Activ", -6.0, 0.0, -5.0, 1.0)
        box("Cont", -5.58, 0.42, -5.42, 0.58)
        box("Metal1", -6.0, 0.2, -5.0, 0.8)
        if diode == "low":
            box("Metal1", -6.0, 0.2, 1.3, 0.8)
            box("Metal1", 0.7, 0.2, 1.3, 1.7)
        else:
            # Up through Metal2 and Metal3 to Metal4, down again to the plate
            box("Via1", -5.595, 0.405, -5.405, 0.595)
            box("Metal2", -6.0, 0.2, -5.0, 0.8)
            box("Via2", -5.595, 0.405, -5.405, 0.595)
            box("Metal3", -6.0, 0.2, -5.0, 0.8)
            box("Via3", -5.595, 0.405, -5.405, 0.595)
            box("Metal4", -6.0, 0.2, 2.0, 0.8)
            box("Metal4", 1.0, 0.2, 2.0, 1.9)
            box("Via3", 1.405, 1.405, 1.595, 1.595)
    layout.write(path)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "bare.gds"), None)
    write(os.path.join(folder, "diode.gds"), "low")
    write(os.path.join(folder, "high.gds"), "high")
    print(f"antenna_fault_gds: bare.gds, diode.gds and high.gds written to {folder}")


if __name__ == "__main__":
    main(sys.argv[1])
