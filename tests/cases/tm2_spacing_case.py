#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing_case.py  Two TopMetal2 lines for the TM2.bR check
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db

# Widths of the lower and upper line, space and parallel run, in um. The
# first two break TM2.bR, the others stay just inside one of its limits.
VARIANTS = {
    "bad":    (6.0, 6.0, 4.0, 60.0),
    "mixed":  (6.0, 2.0, 4.0, 60.0),
    "spaced": (6.0, 6.0, 5.0, 60.0),
    "short":  (6.0, 6.0, 4.0, 50.0),
    "narrow": (5.0, 5.0, 4.0, 60.0),
}


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with two parallel TopMetal2 lines.")
    parser.add_argument("variant", choices=list(VARIANTS))
    parser.add_argument("gds")
    options = parser.parse_args()

    lower, upper, space, run = VARIANTS[options.variant]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_spacing_" + options.variant)
    metal = layout.layer(134, 0)

    top.shapes(metal).insert(db.DBox(0.0, 0.0, run, lower))
    top.shapes(metal).insert(db.DBox(0.0, lower + space, run, lower + space + upper))
    layout.write(options.gds)


if __name__ == "__main__":
    main()
