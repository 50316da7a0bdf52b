#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_edge_drc.py  The kit's main and extra DRC rules around the lanes
# ----------------------------------------------------------------------------
#
# The lane is filled in its own GDS and the chip around it, so where the
# chip's wires and the lane's fill meet is checked only in the chip's GDS.
# Sign-off runs the kit's main rules on the chip, and its extra rules
# (sg13g2_maximal.drc, with the metal fill spacings MxFil.c) only below
# 10,000 cells. This check cuts a band out of the chip's final GDS along each
# edge of each lane, 20 um either side of the edge, and runs the kit's
# run_drc.py on the bands with the main and the extra rules (no density,
# which a band cannot judge). Markers within the cut distance of a window's edge
# are taken as cuts through shapes and listed apart; every other marker
# fails the check. So does a run that does not end, a deck that raised, and
# a report without the main and the extra rules' categories.

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from drc_report import ReportError, read_report  # noqa: E402

GDS  = ROOT / "build" / "flow" / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base" / "6_final.gds"
WORK = ROOT / "build" / "checks" / "lane_edge_drc"

MARGIN = 20.0   # um either side of each lane edge
CUT    = 5.0    # um from a window's edge, where a marker may be a cut

# One category of each deck that must be in the report
EXPECTED = ("M1.a", "M3Fil.c")


class CheckError(Exception):
    pass


# A band round each edge of each placed block, margin um either side of it
def windows(layout, top, cell_name, margin):
    boxes = []
    grow = round(margin / layout.dbu)
    for instance in top.each_inst():
        if instance.cell.name == cell_name:
            box = instance.bbox()
            boxes += [db.Box(box.left - grow, box.bottom - grow, box.right + grow, box.bottom + grow),
                      db.Box(box.left - grow, box.top - grow, box.right + grow, box.top + grow),
                      db.Box(box.left - grow, box.bottom - grow, box.left + grow, box.top + grow),
                      db.Box(box.right - grow, box.bottom - grow, box.right + grow, box.top + grow)]
    if not boxes:
        raise CheckError(f"{top.name} places no {cell_name}")
    return boxes


def cut_windows(gds, top_name, cell_name, margin, output):
    if not gds.is_file():
        raise CheckError(f"{gds} not found")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{gds} has no cell {top_name}")
    boxes = windows(layout, top, cell_name, margin)
    holder = layout.create_cell("lane_windows")
    for index in layout.multi_clip(top.cell_index(), boxes):
        holder.insert(db.CellInstArray(index, db.Trans()))
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(holder.cell_index())
    options.gds2_write_timestamps = False
    layout.write(str(output), options)
    return [db.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
            for box in boxes]


def run_kit(gds, work, threads, timeout):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    runner = Path(kit) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"
    if not runner.is_file():
        raise CheckError(f"{runner} not found")
    run_dir = work / "run"
    if run_dir.exists():
        for stale in run_dir.iterdir():
            stale.unlink()
    run_dir.mkdir(parents=True, exist_ok=True)
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, str(runner), f"--path={gds}", "--topcell=lane_windows", f"--run_dir={run_dir}",
               "--no_density", f"--mp={threads}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"run_drc.py did not finish in {timeout} s")
    (work / "run_drc.out").write_text(result.stdout)
    if "generated an exception" in result.stdout or "Traceback" in result.stdout:
        raise CheckError(f"a deck raised, see {work / 'run_drc.out'}")
    reports = sorted(run_dir.glob("*_full.lyrdb"))
    if len(reports) != 1:
        raise CheckError(f"run_drc.py wrote {len(reports)} merged reports, see {work / 'run_drc.out'}")
    return reports[0]


def read_markers(report):
    try:
        names, markers = read_report(report)
    except ReportError as error:
        raise CheckError(str(error))
    missing = [name for name in EXPECTED if name not in names]
    if missing:
        raise CheckError(f"{report} lacks the categories {', '.join(missing)}")
    return len(names), [(rule, db.DBox(*box)) for rule, box in markers]


def main():
    parser = argparse.ArgumentParser(description="Kit DRC, main and extra rules, in bands along each lane edge.")
    parser.add_argument("gds", nargs="?", type=Path, default=GDS)
    parser.add_argument("--top", default="gomera")
    parser.add_argument("--cell", default="gomera_lane", help="the block round which windows are cut")
    parser.add_argument("--margin", type=float, default=MARGIN)
    parser.add_argument("--work", type=Path, default=WORK)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    options = parser.parse_args()

    start = time.time()
    try:
        options.work.mkdir(parents=True, exist_ok=True)
        clip = options.work / "lane_windows.gds"
        boxes = cut_windows(options.gds, options.top, options.cell, options.margin, clip)
        report = run_kit(clip, options.work, options.threads, options.timeout)
        rules, markers = read_markers(report)
    except CheckError as error:
        print(f"lane-edge-drc: FAIL  {error}")
        return 1

    inner = [box.enlarged(-CUT, -CUT) for box in boxes]
    counted = []
    cuts = 0
    for rule, box in markers:
        if any(window.contains(box.p1) and window.contains(box.p2) for window in inner):
            counted.append((rule, box))
        else:
            cuts += 1
    print(f"lane-edge-drc: {len(boxes)} bands of {options.margin:g} um round the edges of {options.cell}, {rules} rules, "
          f"{time.time() - start:.0f} s; {cuts} markers within {CUT:g} um of a window edge not counted")
    for rule, box in counted:
        print(f"lane-edge-drc: {rule:<12} at ({box.center().x:.3f}, {box.center().y:.3f}) um")
    if counted:
        counts = {}
        for rule, _ in counted:
            counts[rule] = counts.get(rule, 0) + 1
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"lane-edge-drc: FAIL  {len(counted)} markers ({summary}), see {report}")
        return 1
    print("lane-edge-drc: PASS  no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
