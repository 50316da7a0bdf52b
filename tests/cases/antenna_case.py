#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_case.py  Small layouts for the strict antenna check
# ----------------------------------------------------------------------------
#
# An sg13g2_inv_1 whose input carries a Metal2 plate of 80 um2, about 330
# times its gate area, in three variants:
#
#   bare          nothing else on the net: both decks mark it
#   driver_above  an sg13g2_buf_1 drives the net, joined to the plate only
#                 through Metal3: the kit's deck takes the net as protected,
#                 the strict copy marks the plate on Metal2
#   diode         an sg13g2_antennanp joined to the plate on Metal2: no marker
#
# The cells are copied from the kit's GDS into the case file, which is
# written to the build folder and never committed.

import os
import sys
from pathlib import Path

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

# Pin centres of the cells in um, from the kit's GDS
INV_A   = (0.4675, 1.685)
BUF_X   = (1.4475, 2.5)
DIODE_A = (0.505, 1.77)

INV_AT   = (0.0, 0.0)
BUF_AT   = (20.0, 0.0)
DIODE_AT = (10.0, 0.0)


def box(layout, cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def via(layout, cell, cut, below, above, x, y):
    box(layout, cell, cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(layout, cell, below, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(layout, cell, above, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def place(target, top, source, name, at):
    kit_cell = source.cell(name)
    copy = target.create_cell(name)
    copy.copy_tree(kit_cell)
    top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(db.DVector(*at))))


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bare", "driver_above", "diode"):
        print("usage: antenna_case.py bare|driver_above|diode OUT.gds")
        return 2
    case, output = sys.argv[1], Path(sys.argv[2])
    kit = os.environ.get("PDK_ROOT")
    cells = Path(kit or "") / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"
    if not cells.is_file():
        print(f"antenna_case: {cells} not found")
        return 1
    source = db.Layout()
    source.read(str(cells))

    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("antenna_case")
    place(layout, top, source, "sg13g2_inv_1", INV_AT)

    # The inverter's input, up to a plate of 2 x 40 um on Metal2
    ax, ay = INV_A[0] + INV_AT[0], INV_A[1] + INV_AT[1]
    via(layout, top, VIA1, METAL1, METAL2, ax, ay)
    box(layout, top, METAL2, ax - 1.0, ay, ax + 1.0, ay + 40.0)

    if case == "driver_above":
        place(layout, top, source, "sg13g2_buf_1", BUF_AT)
        xx, xy = BUF_X[0] + BUF_AT[0], BUF_X[1] + BUF_AT[1]
        via(layout, top, VIA1, METAL1, METAL2, xx, xy)
        via(layout, top, VIA2, METAL2, METAL3, xx, xy)
        box(layout, top, METAL3, ax - 0.2, xy - 0.2, xx + 0.2, xy + 0.2)
        via(layout, top, VIA2, METAL2, METAL3, ax, xy)
    elif case == "diode":
        place(layout, top, source, "sg13g2_antennanp", DIODE_AT)
        dx, dy = DIODE_A[0] + DIODE_AT[0], DIODE_A[1] + DIODE_AT[1]
        via(layout, top, VIA1, METAL1, METAL2, dx, dy)
        box(layout, top, METAL2, ax, dy - 0.2, dx + 0.2, dy + 0.2)

    output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(output))
    print(f"antenna_case: {case} written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
