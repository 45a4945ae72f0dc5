"""Write a small GDS with known antenna faults, to see the antenna checks fail.

Each gate hangs on a Metal1 wire of 200 x 0.2 um against a gate of 0.13 x
0.5 um, a ratio of about 615:

  floating_gate   no diffusion joins the net
  late_diode      a diffusion joins only through Metal2, which the kit's
                  deck takes as protection and the stricter deck does not
  early_diode     a diffusion joins on Metal1 itself, protected in both

Run it with the Python that has the klayout module.
"""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
TEXT = (63, 0)

WIRE_LENGTH = 200.0
WIRE_WIDTH = 0.2


def draw(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def gate(cell, layout, y):
    # Transistor with its poly led out to a contact on the field
    draw(cell, layout, ACTIV, 0.0, y, 1.0, y + 0.5)
    draw(cell, layout, GATPOLY, 0.435, y - 0.2, 0.565, y + 1.2)
    draw(cell, layout, GATPOLY, 0.3, y + 0.9, 0.7, y + 1.3)
    draw(cell, layout, CONT, 0.41, y + 1.01, 0.59, y + 1.19)
    draw(cell, layout, METAL1, 0.3, y + 0.95, 0.7, y + 1.25)
    draw(cell, layout, METAL1, 0.3, y + 1.0, 0.3 + WIRE_LENGTH, y + 1.0 + WIRE_WIDTH)


def diffusion(cell, layout, x, y):
    # A 1 um2 diffusion with its contact, well above the 0.16 um2 that
    # the decks count as a diode
    draw(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    draw(cell, layout, CONT, x + 0.41, y + 0.41, x + 0.59, y + 0.59)
    draw(cell, layout, METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def label(cell, layout, text, x, y):
    cell.shapes(layout.layer(*TEXT)).insert(db.DText(text, db.DTrans(db.DVector(x, y))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="antenna_sample")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.top)

    gate(cell, layout, 0.0)
    label(cell, layout, "floating_gate", 0.5, 0.25)

    # Diffusion at the wire's far end, reached over Metal2 through a gap in
    # Metal1
    y = 10.0
    gate(cell, layout, y)
    label(cell, layout, "late_diode", 0.5, y + 0.25)
    end = 0.3 + WIRE_LENGTH
    diffusion(cell, layout, end + 4.0, y + 0.6)
    draw(cell, layout, VIA1, end - 0.4, y + 1.005, end - 0.21, y + 1.195)
    draw(cell, layout, VIA1, end + 4.405, y + 1.005, end + 4.595, y + 1.195)
    draw(cell, layout, METAL1, end + 4.3, y + 0.9, end + 4.7, y + 1.3)
    draw(cell, layout, METAL2, end - 0.5, y + 0.95, end + 4.7, y + 1.25)

    y = 20.0
    gate(cell, layout, y)
    label(cell, layout, "early_diode", 0.5, y + 0.25)
    diffusion(cell, layout, end - 0.7, y + 0.7)

    layout.write(args.out)
    print(f"antenna sample: wrote {args.out}, top cell {args.top}")


if __name__ == "__main__":
    main()
