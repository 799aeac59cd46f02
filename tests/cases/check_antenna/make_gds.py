#!/usr/bin/env python3
# =============================================================================
# make_gds.py : planted antenna faults for check-antenna-test
# =============================================================================
#
# Writes a small GDS of bare transistor gates, each with a Metal2 strip of
# the given length on its gate, drawn on the kit's layer numbers (those that
# the kit's antenna deck reads). Cells:
#   bare      no diode; the strip breaks the cumulative ratio on Metal2
#   low       a diode joined on Metal1, which both decks accept
#   high      a diode that only Metal3 joins to the strip: the kit's deck
#             counts it, and the stricter copy does not
#   near      no diode and a shorter strip, a ratio of 210: over the kit's
#             limit of 200 but within the 220 that may stand
# With --clean only "low" is written, and the check must pass.
#
# Usage: make_gds.py OUT.gds [--clean]  (needs the klayout Python module)

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}
STRIP_UM = 300.0          # Metal2 strip, 0.4 um wide: 120 um2 on a gate of 0.2 um2
NEAR_UM = 103.0           # 41.2 um2 of Metal2 and 0.16 of Metal1: ratio 206.8


def box(layout, cell, name, x0, y0, x1, y1):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def gate(layout, cell, strip=STRIP_UM):
    """A gate of 0.2 x 1.0 um, its poly contacted up to a Metal2 strip."""
    box(layout, cell, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(layout, cell, "GatPoly", 0.9, -0.5, 1.1, 2.4)
    box(layout, cell, "GatPoly", 0.8, 2.0, 1.2, 2.4)
    box(layout, cell, "Cont", 0.92, 2.12, 1.08, 2.28)
    box(layout, cell, "Metal1", 0.8, 2.0, 1.2, 2.4)
    box(layout, cell, "Via1", 0.9, 2.1, 1.1, 2.3)
    box(layout, cell, "Metal2", 0.8, 2.0, 0.8 + strip, 2.4)


def diode(layout, cell, x, y):
    """An n-type diffusion of 1 um2 with a contact and a Metal1 pad."""
    box(layout, cell, "Activ", x, y, x + 1.0, y + 1.0)
    box(layout, cell, "Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(layout, cell, "Metal1", x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def main():
    out = sys.argv[1]
    clean = "--clean" in sys.argv[2:]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("planted")

    low = layout.create_cell("low")
    gate(layout, low)
    diode(layout, low, 0.5, 4.0)
    box(layout, low, "Metal1", 0.8, 2.0, 1.2, 4.7)
    top.insert(db.DCellInstArray(low.cell_index(), db.DTrans(0.0, 0.0)))

    if not clean:
        bare = layout.create_cell("bare")
        gate(layout, bare)
        top.insert(db.DCellInstArray(bare.cell_index(), db.DTrans(0.0, 20.0)))

        high = layout.create_cell("high")
        gate(layout, high)
        diode(layout, high, 0.5, 6.0)
        box(layout, high, "Via1", 0.9, 6.4, 1.1, 6.6)
        box(layout, high, "Metal2", 0.8, 6.3, 1.2, 6.7)
        box(layout, high, "Via2", 0.9, 6.4, 1.1, 6.6)
        box(layout, high, "Metal3", 0.8, 2.0, 1.2, 6.7)
        box(layout, high, "Via2", 0.9, 2.1, 1.1, 2.3)
        top.insert(db.DCellInstArray(high.cell_index(), db.DTrans(0.0, 40.0)))

        near = layout.create_cell("near")
        gate(layout, near, NEAR_UM)
        top.insert(db.DCellInstArray(near.cell_index(), db.DTrans(0.0, 60.0)))

    layout.write(out)
    print(f"make_gds: {out} with cells {'low' if clean else 'low, bare, high, near'}")


if __name__ == "__main__":
    main()
