#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strict_antenna.py  The kit's antenna deck, a driver or diode counted only
#                    from the metal layer that joins it
# ----------------------------------------------------------------------------
#
# The kit's antenna deck takes a net as protected at every layer once a diode
# or driver joins it at any layer, and it reads the gates and wires inside the
# lane and the SRAMs, which check_antennas does not. This check runs a copy of
# the deck, made in the work folder at each run, in which each layer's ratio
# counts its metal only while no diffusion is joined to the gate up to that
# layer, and no net is exempt as a whole. The edits are those that the
# sign-off command's notes on the kit give; each must apply exactly once.
#
# The check fails on any marker of the copy, on a deck that does not end or
# writes no report, and on a report that it cannot read.

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from drc_report import ReportError, read_report  # noqa: E402

GDS  = ROOT / "build" / "flow" / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base" / "6_final.gds"
WORK = ROOT / "build" / "checks" / "antenna_strict"

# (text in the kit's deck, its replacement)
EDITS = (
    # no net is taken as protected as a whole
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's ratio also sees the diffusion joined up to that layer
    ("{ var =>", '{ "d" => diode, var =>'),
    # and counts no metal of that layer once a driver or diode is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
LAST_STEP  = "Executing rule Ant.i"


class CheckError(Exception):
    pass


def kit_deck():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    path = Path(kit) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks" / "antenna.drc"
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path


def strict_deck(work, kit):
    source = kit_deck()
    if kit:
        return source
    text = source.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"{source}: '{old}' occurs {count} times, where the edit expects one")
        text = text.replace(old, new)
    if len(SCRIPT_DIR.findall(text)) != 1:
        raise CheckError(f"{source}: no single script_dir line")
    text = SCRIPT_DIR.sub(lambda _: f"  script_dir = '{source.parent}'", text)
    deck = work / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, work, threads, timeout):
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck did not finish in {timeout} s")
    (work / "antenna.out").write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"the deck exited with {result.returncode}, see {work / 'antenna.out'}")
    if not log.is_file() or LAST_STEP not in log.read_text(errors="replace"):
        raise CheckError(f"{log} does not reach '{LAST_STEP}'")
    if not report.is_file():
        raise CheckError("the deck wrote no report")
    return report


def read_markers(report):
    try:
        names, markers = read_report(report)
    except ReportError as error:
        raise CheckError(str(error))
    if not any(name and name.startswith("Ant.b") for name in names):
        raise CheckError(f"{report} has no Ant.b category")
    return names, [(rule, ((x1 + x2) / 2, (y1 + y2) / 2)) for rule, (x1, y1, x2, y2) in markers]


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS with the kit's deck.")
    parser.add_argument("gds", nargs="?", type=Path, default=GDS)
    parser.add_argument("--top", default="gomera")
    parser.add_argument("--work", type=Path, default=WORK)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--kit", action="store_true",
                        help="run the kit's deck as it stands, to compare with the strict copy")
    options = parser.parse_args()

    start = time.time()
    try:
        if not options.gds.is_file():
            raise CheckError(f"{options.gds} not found")
        options.work.mkdir(parents=True, exist_ok=True)
        deck = strict_deck(options.work, options.kit)
        report = run_deck(deck, options.gds.resolve(), options.top, options.work, options.threads, options.timeout)
        names, markers = read_markers(report)
    except CheckError as error:
        print(f"antenna-strict: FAIL  {error}")
        return 1

    counts = {}
    for rule, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    deck_name = "the kit's deck" if options.kit else "the strict copy"
    print(f"antenna-strict: {options.gds} cell {options.top}, {deck_name}, {len(names)} rules, {time.time() - start:.0f} s")
    for rule, (x, y) in markers:
        print(f"antenna-strict: {rule:<16} at ({x:.3f}, {y:.3f}) um")
    if markers:
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"antenna-strict: FAIL  {len(markers)} markers ({summary}), see {report}")
        return 1
    print("antenna-strict: PASS  no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
