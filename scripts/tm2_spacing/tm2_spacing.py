#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py  TopMetal2 wide-line spacing (TM2.bR) on a GDS
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
GDS  = ROOT / "build" / "flow" / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base" / "6_final.gds"

TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)

# TM2.bR, all in um
SPACE      = 5.0
WIDTH      = 5.0
PARALLEL   = 50.0
RESOLUTION = 0.001

SHOWN = 50


class CheckError(Exception):
    pass


def load(path, top_name):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    layers = db.LayerMap()
    for index, (layer, datatype) in enumerate((TOPMETAL2, INDUCTOR)):
        layers.map(db.LayerInfo(layer, datatype), index)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(str(path), options)

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# ============================================================================
# Rule
# ============================================================================

# A line counts as wide where it survives shrinking by half the width limit
# and growing back, so exactly 5 um is not wide. The space is judged between
# every TopMetal2 shape and those wide parts, for runs longer than 50 um.
# Shielding is off because each wide part lies on its own line, which then
# hides every neighbour and the check finds nothing. Each gap is found from
# both sides where both lines are wide, so pairs are merged by their box.
def violations(layout, top):
    dbu = layout.dbu
    metal = region(layout, top, TOPMETAL2).merged()
    if metal.is_empty():
        raise CheckError("no TopMetal2 shapes")
    lines = metal - region(layout, top, INDUCTOR)

    half = round(WIDTH / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(SPACE / dbu), min_projection=round((PARALLEL + RESOLUTION) / dbu),
                                   shielded=False)
    found = {}
    for pair in pairs.each():
        found.setdefault(pair.bbox(), pair)
    return metal, wide, list(found.values())


def describe(pair, dbu):
    box = pair.bbox()
    first = pair.first
    second = pair.second
    run = min(first.length(), second.length()) * dbu
    space = pair.distance() * dbu
    return (f"at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um: "
            f"space {space:.3f} um over {run:.3f} um")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines over long runs (TM2.bR).")
    parser.add_argument("gds", nargs="?", default=str(GDS))
    parser.add_argument("--top", help="top cell, where the GDS holds more than one")
    options = parser.parse_args()

    start = time.time()
    try:
        layout, top = load(Path(options.gds), options.top)
        metal, wide, pairs = violations(layout, top)
    except (CheckError, RuntimeError) as error:
        print(f"tm2-spacing: FAIL  {error}")
        return 1

    print(f"tm2-spacing: {options.gds} cell {top.name}: {metal.count()} TopMetal2 polygons, "
          f"{wide.count()} wider than {WIDTH} um")
    found = sorted(pairs, key=lambda pair: (pair.bbox().center().y, pair.bbox().center().x))
    for pair in found[:SHOWN]:
        print(f"tm2-spacing: TM2.bR {describe(pair, layout.dbu)}")
    if len(found) > SHOWN:
        print(f"tm2-spacing: {len(found) - SHOWN} more not shown")
    verdict = "FAIL" if found else "PASS"
    print(f"tm2-spacing: {verdict}  TM2.bR violations: {len(found)} (space under {SPACE} um beside a line "
          f"over {WIDTH} um for over {PARALLEL} um) in {time.time() - start:.0f} s")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
