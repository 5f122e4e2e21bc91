"""Small GDS cases for the strict antenna check (scripts/antenna_strict.sh).

One gate of 0.15 um2 (GatPoly over Activ) joined through Cont, Metal1 to
Metal3 pads and the vias between them to a Metal4 wire. The wire's length
sets the gate's cumulative metal ratio; a diode, where drawn, is an n+
Activ area of 1 um2 joined to the Metal1 pad through a contact.

  python3 make_gds.py CASE OUT.gds   CASE: bad | tolerated | diode

bad: ratio about 300 on Metal4, no diode. tolerated: about 210, inside the
220 that may stand. diode: the bad wire with a diode on Metal1.
Run with a Python that has the klayout module.
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}


def build(case, out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    box("Activ", 0, 0, 2, 1)
    box("GatPoly", 0.9, -0.5, 1.05, 1.5)
    box("GatPoly", 0.8, 1.5, 1.15, 1.85)
    box("Cont", 0.9, 1.6, 1.06, 1.76)
    for layer in ("Metal1", "Metal2", "Metal3"):
        box(layer, 0.7, 1.45, 1.3, 1.95)
    for via in ("Via1", "Via2", "Via3"):
        box(via, 0.9, 1.6, 1.09, 1.79)
    # Metal1 to Metal3 pads give 2 each; the wire gives the rest
    length = {"bad": 90.7, "tolerated": 61.9, "diode": 90.7}[case]
    box("Metal4", 0.7, 1.45, length, 1.95)
    if case == "diode":
        box("Metal1", 1.3, 1.45, 4.0, 1.95)
        box("Metal1", 3.2, 0.3, 3.8, 1.95)
        box("Activ", 3.0, 0.0, 4.0, 1.0)
        box("Cont", 3.42, 0.42, 3.58, 0.58)
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "tolerated", "diode"):
        sys.exit(__doc__)
    build(sys.argv[1], sys.argv[2])
