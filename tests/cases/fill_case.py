#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_case.py  Small unfilled die for the fill and density checks
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db

SIZE = 800.0

ACTIV     = (1, 0)
GATPOLY   = (5, 0)
CONT      = (6, 0)
METAL1    = (8, 0)
METAL2    = (10, 0)
METAL3    = (30, 0)
NWELL     = (31, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
NO_FILL   = (160, 0)


def add(layout, cell, layer, *box):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))


# A block with devices and wiring up to Metal3
def block(layout):
    cell = layout.create_cell("fill_case_block")
    add(layout, cell, NWELL, 0.0, 60.0, 120.0, 90.0)
    for column in range(20):
        x = 5.0 + column * 5.5
        add(layout, cell, ACTIV, x, 10.0, x + 3.0, 50.0)
        add(layout, cell, ACTIV, x, 65.0, x + 3.0, 85.0)
        add(layout, cell, GATPOLY, x + 1.2, 8.0, x + 1.8, 87.0)
        add(layout, cell, CONT, x + 0.2, 20.0, x + 0.36, 20.16)
        add(layout, cell, METAL1, x, 19.0, x + 0.6, 48.0)
    for row in range(8):
        y = 4.0 + row * 11.0
        add(layout, cell, METAL2, 2.0, y, 118.0, y + 0.4)
    add(layout, cell, METAL3, 0.0, 92.0, 120.0, 96.0)
    return cell


def main():
    parser = argparse.ArgumentParser(description="Write an 800 um die with a block, wires and a no-fill area.")
    parser.add_argument("gds")
    options = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_case")
    inner = block(layout)

    # Blocks, one of them turned
    for x, y, rotation in ((150.0, 150.0, 0), (450.0, 420.0, 1)):
        top.insert(db.DCellInstArray(inner.cell_index(), db.DCplxTrans(1.0, rotation * 90.0, False, x, y)))

    # Top-level wires and straps
    for x in range(100, 700, 40):
        add(layout, top, METAL2, x, 100.0, x + 0.4, 700.0)
    add(layout, top, TOPMETAL1, 80.0, 80.0, 720.0, 110.0)
    add(layout, top, TOPMETAL2, 80.0, 80.0, 110.0, 720.0)

    # Octagonal TopMetal2 pad, whose 45-degree edges round when sized
    pad = db.DPolygon([db.DPoint(x, y) for x, y in
                       ((620.0, 600.0), (650.0, 600.0), (670.0, 620.0), (670.0, 650.0),
                        (650.0, 670.0), (620.0, 670.0), (600.0, 650.0), (600.0, 620.0))])
    top.shapes(layout.layer(*TOPMETAL2)).insert(pad)

    add(layout, top, NO_FILL, 300.0, 600.0, 400.0, 700.0)

    layout.write(options.gds)


if __name__ == "__main__":
    main()
