"""Bad input of the strict antenna check: two gates on long Metal1 wires.

Writes a GDS whose top cell antenna_bad holds two n-type gates of
0.13 x 2.0 um, each with its poly contacted to a Metal1 wire of
0.3 x 300 um (a ratio of about 346 to the gate, against the kit's 200).
The first gate has no diode, and the strict check must report it; the
second has an n-diffusion diode of 0.6 x 0.6 um on the same wire, and the
check must not. Layers are the kit's drawing layers as its antenna deck
reads them (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0).

usage: make_bad.py OUT.gds
"""

import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0)}


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))

    def gate(x, diode):
        box("activ", x, 0.0, x + 1.0, 2.0)
        box("gatpoly", x + 0.435, -0.3, x + 0.565, 3.0)
        box("gatpoly", x + 0.32, 3.0, x + 0.68, 3.36)
        box("cont", x + 0.42, 3.1, x + 0.58, 3.26)
        box("metal1", x + 0.35, 3.03, x + 0.65, 303.0)
        if diode:
            box("activ", x + 1.5, 3.0, x + 2.1, 3.6)
            box("cont", x + 1.72, 3.22, x + 1.88, 3.38)
            box("metal1", x + 0.35, 3.15, x + 1.95, 3.45)

    gate(0.0, diode=False)
    gate(20.0, diode=True)
    layout.write(sys.argv[1])
    print(f"antenna bad input: {sys.argv[1]}, gate without diode at (0.435, 0), gate with diode at (20.435, 0)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
