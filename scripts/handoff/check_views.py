#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Read every hand-off view with its tool
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent

LEVELS  = ["gomera", "gomera_lane"]
CORNERS = ["slow", "typ", "fast"]
MODES   = {"gomera": ["func", "shift", "mbist"], "gomera_lane": ["func", "shift"]}
SRAMS   = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
           "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Messages that every session raises on the kit's own views: Liberty cells
# without a LEF master (pads and SRAMs of other sizes, listed one a line),
# LEF masters without a Liberty cell (fill, corner and bond pads), and the
# supply pins of a netlist with power, which Liberty does not list as ports.
KIT_MESSAGES = re.compile(r"\[WARNING ORD-2056\]|\[WARNING ORD-2011\]|^\s+\S+$"
                          r"|\[WARNING STA-0201\] (.* port (VDD|VSS) not found|message limit)")


def expected_files(handoff):
    files = []
    for level in LEVELS:
        files += [handoff / "gds" / f"{level}.gds", handoff / "lef" / f"{level}.lef"]
        files += [handoff / "verilog" / f"{level}{variant}.v" for variant in ("", "_pg", "_physical")]
        files += [handoff / "spef" / f"{level}_{corner}.spef" for corner in CORNERS]
        files += [handoff / "sdc" / f"{level}_{mode}.sdc" for mode in MODES[level]]
    files += [handoff / "lib" / f"gomera_lane_{corner}.lib" for corner in CORNERS]
    return files


def level_of(path):
    return "gomera_lane" if path.name.startswith("gomera_lane") else "gomera"


def kit_views():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    ref = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [platform / "lef" / name for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [ref / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
    libraries = [platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 ref / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [ref / "sg13g2_sram" / "lib" / f"{sram}_typ_1p20V_25C.lib" for sram in SRAMS]
    for path in lefs + libraries:
        if not path.is_file():
            raise FileNotFoundError(f"{path} not found")
    return lefs, libraries


# ============================================================================
# OpenROAD views
# ============================================================================

def check_openroad(path, handoff, work):
    kinds = {".lef": "lef", ".lib": "liberty", ".v": "verilog", ".spef": "spef", ".sdc": "sdc"}
    kind = kinds[path.suffix]
    level = level_of(path)
    lefs, libraries = kit_views()

    # The chip's netlists instantiate the lane by its abstract and timing view
    if level == "gomera" and kind in ("verilog", "spef", "sdc"):
        lefs.append(handoff / "lef" / "gomera_lane.lef")
        libraries.append(handoff / "lib" / "gomera_lane_typ.lib")

    # The SPEF names antenna diodes and fill, so it is read on the netlist
    # that holds every instance.
    netlist = handoff / "verilog" / (f"{level}_physical.v" if kind == "spef" else f"{level}.v")
    environment = dict(os.environ, CHECK_KIND=kind, CHECK_FILE=str(path.resolve()), CHECK_TOP=level,
                       CHECK_NETLIST=str(netlist.resolve()),
                       CHECK_LEFS=" ".join(str(lef) for lef in lefs),
                       CHECK_LIBERTY=" ".join(str(lib) for lib in libraries))
    log = work / f"{path.parent.name}_{path.name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(HERE / "check_view.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    return judge_log(log, result.returncode)


def judge_log(log, returncode):
    lines = log.read_text(errors="replace").splitlines()
    if "check_view: read" not in lines:
        return f"the reader stopped (exit {returncode}, see {log})"
    started = lines.index(next(line for line in lines if line.startswith("check_view: reading")))
    for line in lines[started + 1:]:
        if re.search(r"\[(WARNING|ERROR)|^(Warning|Error)\b", line) and not KIT_MESSAGES.search(line):
            return f"{line.strip()} (see {log})"
    if returncode != 0:
        return f"openroad exit {returncode} (see {log})"
    return None


# ============================================================================
# GDS
# ============================================================================

# The chip must hold its seal ring (EdgeSeal 39/0) and the lanes' own
# geometry, which an unmerged GDS leaves as an empty cell.
def check_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return f"KLayout cannot read it: {error}"
    tops = [cell.name for cell in layout.top_cells()]
    level = level_of(path)
    if tops != [level]:
        return f"top cells {tops}, expected {level}"
    top = layout.cell(level)
    if top.bbox().empty():
        return "the top cell is empty"
    if level == "gomera":
        lane = layout.cell("gomera_lane")
        if lane is None or lane.bbox().empty():
            return "no lane geometry in the chip"
        seal = layout.find_layer(39, 0)
        if seal is None or top.begin_shapes_rec(seal).at_end():
            return "no seal ring (39/0)"
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Open every hand-off view with the tool that reads it.")
    parser.add_argument("files", nargs="*", type=Path, help="views to check, default every view of --handoff")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)

    files = options.files or expected_files(options.handoff)
    failures = [path for path in files if not path.is_file()]
    for path in failures:
        print(f"handoff-check: FAIL  {path}  not found")
    present = [path for path in files if path.is_file()]

    def check(path):
        try:
            if path.suffix == ".gds":
                return check_gds(path)
            return check_openroad(path, options.handoff, options.work)
        except (OSError, subprocess.TimeoutExpired, KeyError) as error:
            return f"cannot run the check: {error}"

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for path, problem in zip(present, pool.map(check, present)):
            print(f"handoff-check: {'FAIL' if problem else 'read'}  {path}{'  ' + problem if problem else ''}")
            if problem:
                failures.append(path)

    print(f"handoff-check: {'FAIL' if failures else 'PASS'}, {len(files) - len(failures)} of {len(files)} views read")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
