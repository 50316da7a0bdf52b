#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py  Activ, GatPoly and metal fill of a die or block
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

# ============================================================================
# Layers
# ============================================================================

ACTIV         = (1, 0)
GATPOLY       = (5, 0)
CONT          = (6, 0)
NSD_BLOCK     = (7, 21)
PASSIV        = (9, 0)
PSD           = (14, 0)
TRANS         = (26, 0)
SALBLOCK      = (28, 0)
NWELL         = (31, 0)
NBULAY        = (32, 0)
EDGESEAL      = (39, 0)
DFPAD         = (41, 0)
PWELL_BLOCK   = (46, 21)
NO_METAL_FILL = (160, 0)
PR_BOUNDARY   = (189, 4)

DEVICE_LAYERS = (ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK)

METALS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}

DRAWN  = 0
PIN    = 2
FILLER = 22
NOFILL = 23
SLIT   = 24

# ============================================================================
# Rules and patterns
# ============================================================================

# Spacings in um. Each keep-out is drawn 10 nm wider than its rule, because a
# sized 45-degree edge can round to just under the rule on the 1 nm grid.
SLACK        = 0.01
GRID         = 0.005
SEAL_SPACE   = 4.9    # Seal.b
DEVICE_SPACE = 1.5    # AFil.i, the largest of AFil.c to AFil.i and GFil.d to GFil.f
DEVICE_FILL  = 1.0    # AFil.b 0.42 and GFil.c 0.8, to fill drawn before
METAL_SPACE  = 0.42   # MFil.b, MFil.c
METAL_TRANS  = 1.0    # MFil.d
TOP_SPACE    = 3.0    # TM1Fil.b, TM1Fil.c, TM2Fil.b, TM2Fil.c
TOP_TRANS    = 4.9    # TM1Fil.d, TM2Fil.d

# A block is filled inside its outline, where the parent's own shapes can
# come up to the edge. The frame holds the largest device fill space, so the
# parent needs no keep-out of its own. Fill also keeps clear of each pin on
# the pin's own layer, because the parent's wire end on it is not in the
# block. The keep-out must not reach other layers, since a block's supply
# pins can run over its whole height.
BLOCK_EDGE   = DEVICE_SPACE
PIN_SPACE    = 2.0

# The parent routes wherever a block's abstract leaves a layer free, and that
# can lie inside the block's outline: the lane's abstract obstructs each layer
# only over the bounding box of its own shapes, which on the routed lane
# leaves a strip of 2.8 um along its north edge and 0.34 um along its sides.
# With the abstract given, a layer is filled only inside its obstructions,
# held off their edges by the metal fill space, and a layer that the abstract
# leaves unobstructed is not filled at all.

# Activ and GatPoly fill share one cell of 5.2 x 5.2 um. The GatPoly square
# covers the Activ square and overhangs it by 0.28 um on every side (GFil.j
# asks 0.18). Activ takes 53% of the cell and GatPoly 70%, because on the
# chip the fill can go only around the cells, where it must lift GatPoly
# from 9% to over 15%.
DEVICE_PITCH = (5.2, 5.2)
DEVICE_SHAPES = (
    ((ACTIV[0], FILLER),   (0.7, 0.7, 4.5, 4.5)),
    ((GATPOLY[0], FILLER), (0.42, 0.42, 4.78, 4.78)),
)

# Fill passes (width, height, space) in um, each filling what the ones before
# left. Metal fill is 1 to 5 um wide (MFil.a1, MFil.a2), TopMetal fill 5 to
# 10 um (TMxFil.a, TMxFil.a1). The bars of the second pass run along the
# routing direction of their layer, so they fit the channels between wires.
# The first squares differ by layer. On the chip Metal2 fell just under its
# window minimum and Metal4 and Metal5 came near their 60% global maximum.
#
# Metal2 is the lane's sparsest metal: its vertical wires leave channels of
# 1.5 to 3 um, in which one 1 um bar and its two spaces left up to 1.5 um of
# metal unused, and bar ends left pieces under 5 um long that took only 1 um
# squares. Its bars therefore come in four widths and three lengths, widest
# and longest first, so that each channel and each end takes the largest bar
# that fits. On the lane of run L8 this lifts Metal2 from 24.44% to 26.99%.
SMALL      = (1.0, 1.0, 0.45)
HORIZONTAL = ((3.0, 3.0, 0.8), (4.6, 1.0, 0.45), SMALL)
DENSE      = ((3.5, 3.5, 0.6),) + tuple((width, length, 0.45) for length in (4.6, 3.0, 2.0)
                                        for width in (2.0, 1.6, 1.3, 1.0)) + (SMALL,)
SPARSE_V   = ((3.0, 3.0, 1.0), (1.0, 4.6, 0.45), SMALL)
SPARSE_H   = ((3.0, 3.0, 1.0), (4.6, 1.0, 0.45), SMALL)
TOP        = ((8.0, 8.0, 3.2), (5.0, 5.0, 3.2))

# The last pass is repeated on what it left, because the pieces left by one
# round take their own grid origin in the next and so fit narrow channels.
# Repeating the larger shapes as well took more area than it gave.
ROUNDS = 3

# Rule space to other shapes, to TRANS, and the least space between fill
# shapes (MFil.b 0.42, TMxFil.b 3.0)
LOWER = (METAL_SPACE, METAL_TRANS, 0.45)
UPPER = (TOP_SPACE, TOP_TRANS, 3.2)

PASSES = {
    "Metal1":    (LOWER, HORIZONTAL),
    "Metal2":    (LOWER, DENSE),
    "Metal3":    (LOWER, HORIZONTAL),
    "Metal4":    (LOWER, SPARSE_V),
    "Metal5":    (LOWER, SPARSE_H),
    "TopMetal1": (UPPER, TOP),
    "TopMetal2": (UPPER, TOP),
}


class FillError(Exception):
    pass


# ============================================================================
# Input
# ============================================================================

def load(path, top_name):
    if not path.is_file():
        raise FillError(f"{path} not found")
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise FillError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise FillError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def um(layout, value):
    return round(value / layout.dbu)


def flat(layout, cell, layer, recursive=True):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def has_layer(layout, cell, layer):
    index = layout.find_layer(*layer)
    return index is not None and not cell.bbox(index).empty()


# ============================================================================
# Fill area and keep-outs
# ============================================================================

def seal_cells(layout, top):
    seals = [instance for instance in top.each_inst() if has_layer(layout, instance.cell, EDGESEAL)]
    if not seals and not has_layer(layout, top, EDGESEAL):
        raise FillError(f"no seal ring (EdgeSeal {EDGESEAL[0]}/{EDGESEAL[1]}) in {top.name}")
    return seals


# The inside of the seal ring, held off the ring by Seal.b
def fill_area(layout, top):
    ring = flat(layout, top, EDGESEAL).merged()
    inside = ring.holes()
    if inside.is_empty():
        raise FillError("the seal ring is not closed")
    return inside.sized(-um(layout, SEAL_SPACE + SLACK))


# The outline of a block (prBoundary, else its bounding box), held off the
# edge by the frame
def block_area(layout, top):
    outline = flat(layout, top, PR_BOUNDARY, recursive=False)
    if outline.is_empty():
        outline = db.Region(top.bbox())
    return outline.merged().sized(-um(layout, BLOCK_EDGE + SLACK))


# The obstructions of one macro of a LEF, as a region of each layer name
def read_obstructions(layout, path, macro):
    if not path.is_file():
        raise FillError(f"{path} not found")
    tokens = path.read_text().replace(";", " ; ").split()
    start = next((i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == macro), None)
    if start is None:
        raise FillError(f"{path} has no MACRO {macro}")
    end = next((i for i in range(start, len(tokens) - 1) if tokens[i] == "END" and tokens[i + 1] == macro), None)
    if end is None:
        raise FillError(f"{path}: MACRO {macro} has no END")
    body = tokens[start:end]
    if "ORIGIN" in body:
        origin = body.index("ORIGIN")
        if [float(value) for value in body[origin + 1:origin + 3]] != [0.0, 0.0]:
            raise FillError(f"{path}: MACRO {macro} has an ORIGIN other than 0 0")
    if body.count("OBS") != 1:
        raise FillError(f"{path}: MACRO {macro} has {body.count('OBS')} OBS sections, where one is read")
    index = body.index("OBS") + 1
    regions = {}
    layer = None
    while True:
        if index >= len(body):
            raise FillError(f"{path}: the OBS of {macro} has no END")
        word = body[index]
        if word == "END":
            break
        if word == "LAYER" and body[index + 2] == ";":
            layer = body[index + 1]
            regions.setdefault(layer, db.Region())
            index += 3
        elif word == "RECT" and layer is not None and body[index + 5] == ";":
            x1, y1, x2, y2 = (um(layout, float(value)) for value in body[index + 1:index + 5])
            regions[layer].insert(db.Box(x1, y1, x2, y2))
            index += 6
        else:
            raise FillError(f"{path}: OBS of {macro}: cannot read '{' '.join(body[index:index + 6])}'")
    return {name: region.merged() for name, region in regions.items()}


def pin_keepout(layout, top, number):
    pins = flat(layout, top, (number, PIN), recursive=False)
    return pins.merged().sized(um(layout, PIN_SPACE + SLACK))


# Boxes of every placed cell but the seal ring. Device-layer fill stays out
# of them, so their own Activ, wells and implants need not be read.
def outlines(layout, top, seals):
    boxes = db.Region()
    seal_ids = {instance.cell_index for instance in seals}
    for instance in top.each_inst():
        if instance.cell_index in seal_ids:
            continue
        cell_box = instance.cell.bbox()
        array = instance.cell_inst
        for transform in array.each_cplx_trans():
            boxes.insert(cell_box.transformed(transform))
    return boxes.merged()


def device_keepout(layout, top, seals, cell_boxes):
    shapes = cell_boxes.dup()
    for layer in DEVICE_LAYERS:
        shapes += flat(layout, top, layer, recursive=False)
        for instance in seals:
            for transform in instance.cell_inst.each_cplx_trans():
                shapes += flat(layout, instance.cell, layer).transformed(transform)
    keepout = shapes.merged().sized(um(layout, DEVICE_SPACE + SLACK))

    for layer in (ACTIV, GATPOLY):
        keepout += flat(layout, top, (layer[0], FILLER)).sized(um(layout, DEVICE_FILL + SLACK))
        keepout += flat(layout, top, (layer[0], NOFILL))
    return keepout.merged()


# Pad openings are kept free of fill on every metal, so that no floating
# metal lies under a bond. The keep-outs are narrowed by the margin that each
# fill footprint carries around its shape.
def metal_keepout(layout, top, number, rules, margin, trans, pads):
    space, trans_space, _ = rules
    metal = flat(layout, top, (number, DRAWN))
    metal += flat(layout, top, (number, PIN))
    metal += flat(layout, top, (number, FILLER))
    metal += flat(layout, top, (number, SLIT))
    keepout = (metal.merged() + pads).sized(um(layout, space + SLACK - margin))
    keepout += trans.sized(um(layout, trans_space + SLACK - margin))
    keepout += flat(layout, top, (number, NOFILL))
    keepout += flat(layout, top, NO_METAL_FILL)
    return keepout.merged()


# ============================================================================
# Fill
# ============================================================================

def pattern(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    return cell


# fill_region returns the polygons that took no shape apart from the rest of
# what it left, so both are passed on to the next pass.
def place(layout, holder, region, cell, footprint, pitch, remaining=None):
    unfilled = None if remaining is None else db.Region()
    holder.fill_region(region, cell.cell_index(), db.Box(0, 0, um(layout, footprint[0]), um(layout, footprint[1])),
                       db.Vector(um(layout, pitch[0]), 0), db.Vector(0, um(layout, pitch[1])), None,
                       remaining, db.Vector(0, 0), unfilled)
    if remaining is not None:
        remaining.insert(unfilled)


# Each fill polygon gets its own grid origin, which may lie off the 5 nm
# manufacturing grid. Rounding a placement moves it by at most 2 nm, which
# the 10 nm slack in every keep-out absorbs.
def snap(layout, holder):
    grid = um(layout, GRID)
    moves = []
    for instance in holder.each_inst():
        shift = instance.trans.disp
        snapped = db.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid)
        if snapped != shift:
            moves.append((instance, snapped))
    for instance, snapped in moves:
        instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(), snapped)


# Each shape sits centred in a footprint as large as its pitch, so it keeps
# half its pass's space to the footprint edge. Footprints never overlap, so
# fill in polygons that touch at a corner, or from different passes, keeps
# the least space. Footprints that tile without a gap also leave no slivers
# for the next pass, which made it eight times slower.
def fill_metal(layout, holder, region, name, number, passes):
    for index, (width, height, space) in enumerate(passes):
        margin = space / 2
        shape = (margin, margin, margin + width, margin + height)
        cell = pattern(layout, f"{name}_{index}", [((number, FILLER), shape)])
        pitch = (width + space, height + space)
        rounds = ROUNDS if index == len(passes) - 1 else 1
        for _ in range(rounds):
            placed = holder.child_instances()
            remaining = db.Region()
            place(layout, holder, region, cell, pitch, pitch, remaining)
            region = remaining
            if holder.child_instances() == placed:
                break


def count_fill(layout, cell, layer):
    index = layout.find_layer(*layer)
    return 0 if index is None else cell.shapes(index).size()


def fill(layout, top, prefix, block, metals, obstructions=None):
    if block:
        seals = []
        area = block_area(layout, top)
        pads = None
    else:
        seals = seal_cells(layout, top)
        area = fill_area(layout, top)
        pads = (flat(layout, top, PASSIV) + flat(layout, top, DFPAD)) & area
    cell_boxes = outlines(layout, top, seals)
    trans = flat(layout, top, TRANS)
    holder = layout.create_cell(f"{prefix}_holder")
    report = []

    # Activ and GatPoly
    start = time.time()
    region = area - device_keepout(layout, top, seals, cell_boxes)
    cell = pattern(layout, f"{prefix}_device", DEVICE_SHAPES)
    place(layout, holder, region, cell, DEVICE_PITCH, DEVICE_PITCH)
    report.append(("Activ and GatPoly", time.time() - start))

    # Metal1 to TopMetal2
    for name in metals:
        number = METALS[name]
        start = time.time()
        rules, passes = PASSES[name]
        blocked = pin_keepout(layout, top, number) if block else pads
        layer_area = area
        if obstructions is not None:
            covered = obstructions.get(name, db.Region())
            layer_area = area & covered.sized(-um(layout, METAL_SPACE + SLACK))
        region = (layer_area - metal_keepout(layout, top, number, rules, rules[2] / 2, trans, blocked)).merged()
        fill_metal(layout, holder, region, f"{prefix}_{name.lower()}", number, passes)
        report.append((name, time.time() - start))

    # Fill shapes go flat into the top cell
    snap(layout, holder)
    holder.flatten(-1, True)
    for layer in layout.layer_indexes():
        top.shapes(layer).insert(holder.shapes(layer))
    holder.delete()
    for cell in [cell for cell in layout.each_cell() if cell.name.startswith(prefix)]:
        cell.delete()

    counts = {name: count_fill(layout, top, (METALS[name], FILLER)) for name in metals}
    counts["Activ"] = count_fill(layout, top, (ACTIV[0], FILLER))
    counts["GatPoly"] = count_fill(layout, top, (GATPOLY[0], FILLER))
    return report, counts


def main():
    parser = argparse.ArgumentParser(description="Add Activ, GatPoly and metal fill to the top cell of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", help="top cell, where the GDS holds more than one")
    parser.add_argument("--block", action="store_true",
                        help="fill a block inside its outline, without a seal ring, and keep clear of its pins")
    parser.add_argument("--abstract", type=Path,
                        help="with --block: the block's LEF abstract; each metal is filled only inside its obstructions")
    parser.add_argument("--metals", default=",".join(METALS),
                        help="comma-separated metal layers to fill (default all)")
    options = parser.parse_args()
    metals = [name for name in options.metals.split(",") if name]
    unknown = [name for name in metals if name not in METALS]
    if unknown or not metals:
        parser.error(f"unknown metal layer {', '.join(unknown) or '(none)'}; choose from {', '.join(METALS)}")
    if options.abstract and not options.block:
        parser.error("--abstract is read only with --block")

    start = time.time()
    try:
        layout, top = load(Path(options.gds), options.top)
        prefix = f"{top.name}_fill"
        if any(cell.name.startswith(prefix) for cell in layout.each_cell()):
            raise FillError(f"{options.gds} already holds cells named {prefix}*")
        obstructions = None
        if options.abstract:
            obstructions = read_obstructions(layout, options.abstract, top.name)
            for name in metals:
                if name not in obstructions:
                    print(f"fill: {name:<18} not filled: the abstract leaves it unobstructed")
        report, counts = fill(layout, top, prefix, options.block, metals, obstructions)
    except (FillError, RuntimeError) as error:
        print(f"fill: FAIL  {error}")
        return 1

    for name, seconds in report:
        print(f"fill: {name:<18} {seconds:6.1f} s")
    for name, count in counts.items():
        print(f"fill: {name:<18} {count:9d} shapes")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.output, save)
    print(f"fill: wrote {options.output} cell {top.name} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
