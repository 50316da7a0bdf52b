#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_check.py  The kit's density deck on a chip or block GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GDS  = ROOT / "build" / "flow" / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base" / "6_final.gds"
WORK = ROOT / "build" / "checks" / "density"

LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE")

DENSITY_LINE = re.compile(r"(\w+)\s+Density %\s*=\s*([\d.]+)%\s*(.*)$")
AREA_LINE    = re.compile(r"Using (prBoundary|EdgeSeal\.boundary|layout extent).*?([\d.]+) um\^2")
FINISHED     = "KLayout DRC run for density table completed"

# A block is judged against the 800 um window limits over its own area,
# because it can take up most of a chip window. The deck's global limits
# hold for the whole chip only, so their markers are listed and not counted.
WINDOW = {
    "Activ":  (25.0, 65.0),    # AFil.g2, AFil.g3
    "Metal1": (25.0, 75.0),    # MFil.h, MFil.k
    "Metal2": (25.0, 75.0),
    "Metal3": (25.0, 75.0),
    "Metal4": (25.0, 75.0),
    "Metal5": (25.0, 75.0),
}
GLOBAL_RULES = {"AFil.g", "AFil.g1", "GFil.g", "TM1.c", "TM1.d", "TM2.c", "TM2.d", "LBE.i"} | \
               {f"M{n}.{rule}" for n in range(1, 6) for rule in ("j", "k")}


class CheckError(Exception):
    pass


def deck():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    path = Path(kit) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks" / "density.drc"
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path


def run_deck(gds, work, threads, timeout):
    work.mkdir(parents=True, exist_ok=True)
    report = work / "density.lyrdb"
    log = work / "density.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck()),
               "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={threads}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the density deck did not finish in {timeout} s")
    (work / "density.out").write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"the density deck exited with {result.returncode}, see {work / 'density.out'}")
    if not log.is_file() or not report.is_file():
        raise CheckError(f"the density deck wrote no {'log' if not log.is_file() else 'report'}")
    return log, report


def densities(log):
    text = log.read_text(errors="replace")
    if FINISHED not in text:
        raise CheckError(f"{log} does not say the deck finished")
    found = {}
    for line in text.splitlines():
        match = DENSITY_LINE.search(line)
        if match and match.group(1) in LAYERS:
            found[match.group(1)] = (float(match.group(2)), match.group(3).strip())
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        raise CheckError(f"{log} gives no density for {', '.join(missing)}")
    area = AREA_LINE.search(text)
    if area is None:
        raise CheckError(f"{log} does not name the chip area")
    return found, area.group(1), float(area.group(2))


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{report} is not a marker database: {error}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no item list")
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Run the kit's density deck on a GDS and fail on any marker.")
    parser.add_argument("gds", nargs="?", default=str(GDS))
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--block", metavar="LAYERS",
                        help="judge a block: comma-separated layers held to the window limits over its area")
    options = parser.parse_args()
    judged = [layer for layer in options.block.split(",") if layer] if options.block else []
    unknown = [layer for layer in judged if layer not in WINDOW]
    if options.block is not None and (unknown or not judged):
        parser.error(f"--block takes layers from {', '.join(WINDOW)}")

    start = time.time()
    gds = Path(options.gds).resolve()
    try:
        if not gds.is_file():
            raise CheckError(f"{gds} not found")
        log, report = run_deck(gds, Path(options.work), options.threads, options.timeout)
        found, source, area = densities(log)
        counts = markers(report)
    except CheckError as error:
        print(f"density: FAIL  {error}")
        return 1

    print(f"density: {gds}, {'block' if judged else 'chip'} area {area / 1e6:.3f} mm2 from {source}")
    misses = []
    for layer in LAYERS:
        value, limits = found[layer]
        if layer in judged:
            low, high = WINDOW[layer]
            limits = f"[block: window {low:.0f}% to {high:.0f}%]"
            if not low <= value <= high:
                misses.append(layer)
                limits += "  MISS"
        print(f"density: {layer:<10} {value:6.2f}%  {limits}")
    counted = {}
    for category, count in sorted(counts.items()):
        if judged and category in GLOBAL_RULES:
            print(f"density: {category:<10} {count} markers, a chip-wide rule, not counted on a block")
            continue
        counted[category] = count
        print(f"density: {category:<10} {count} markers")
    total = sum(counted.values())
    verdict = "FAIL" if total or misses else "PASS"
    summary = f"{total} markers in {len(counted)} rules"
    if judged:
        summary += f", {len(misses)} layers outside the window limits"
    print(f"density: {verdict}  {summary}, {time.time() - start:.0f} s")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
