#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_port_case.py  Lane port wires of the timed scan shift's SDF rewrite
# ----------------------------------------------------------------------------
# One buffer drives bit 1 of all three lanes of scan_port_case.v, and the
# chip's SDF lists its wires as OpenSTA does, lane2 first. With the lane ports
# split by the rewrite, each lane must see its own wire (0.16, 0.26 and
# 0.36 ns after the change) and Icarus must report no SDF message. With
# bit-selected ports, as up to commit b4ddded, Icarus puts the wires on one
# lane and reports "Could not find intermodpath", and the case must fail.

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))
import scan_shift  # noqa: E402

DRIVE    = 0.05
INSIDE   = 0.01
WIRES    = [("lane2", 2, 0.25), ("lane2", 1, 0.30), ("lane1", 3, 0.15), ("lane1", 1, 0.20), ("lane0", 1, 0.10)]
EXPECTED = {lane: DRIVE + delay + INSIDE for lane, bit, delay in WIRES if bit == 1}


def sdf(design, cells, wires):
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{design}")', " (DIVIDER /)", " (TIMESCALE 1ns)",
             " (CELL", f'  (CELLTYPE "{design}")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    lines += [f"    (INTERCONNECT {source} {sink} ({delay:.4f}::{delay:.4f}) ({delay:.4f}::{delay:.4f}))"
              for source, sink, delay in wires]
    lines += ["   )", "  )", " )"] + cells + [")"]
    return "\n".join(lines) + "\n"


def buffer(instance, delay):
    return [" (CELL", '  (CELLTYPE "sg13g2_buf_1")', f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE",
            f"    (IOPATH A X ({delay:.4f}::{delay:.4f}) ({delay:.4f}::{delay:.4f}))", "   )", "  )", " )"]


def write_sdfs(folder):
    wires = [("drive/X", f"{lane}/state_write_data[{bit}]", delay) for lane, bit, delay in WIRES]
    for lane in ("lane2", "lane1", "lane0"):
        shared = {bit for name, bit, _delay in WIRES if name == lane}
        wires += [("spare/X", f"{lane}/state_write_data[{bit}]", INSIDE) for bit in range(4) if bit not in shared]

    # The lane's timing model holds a negative limit, which the rewrite must
    # not add to the chip's wire
    cells = buffer("drive", DRIVE) + buffer("spare", DRIVE)
    for lane in ("lane0", "lane1", "lane2"):
        cells += [" (CELL", '  (CELLTYPE "gomera_lane")', f"  (INSTANCE {lane})", "  (TIMINGCHECK",
                  "    (HOLD (posedge state_write_data[1]) (posedge clk) (-0.0500::-0.0500))", "  )", " )"]
    (folder / "case_openroad.sdf").write_text(sdf("port_case", cells, wires))
    inside = [(f"state_write_data[{bit}]", f"input{bit}/A", INSIDE) for bit in range(4)]
    cells = sum((buffer(f"input{bit}", 0.0) for bit in range(4)), [])
    (folder / "lane_openroad.sdf").write_text(sdf("gomera_lane", cells, inside))


def arrivals(folder, split):
    folder.mkdir(parents=True, exist_ok=True)
    write_sdfs(folder)
    chip = shutil.copy(HERE / "scan_port_case.v", folder / "case.v")
    lane = shutil.copy(HERE / "scan_port_lane.v", folder / "lane.v")
    chip, lane = scan_shift.plain_netlist(Path(chip)), scan_shift.plain_netlist(Path(lane))
    scan_shift.scalar_ports(lane, chip)
    sdfs = {"case": folder / "case.sdf", "lane": folder / "lane.sdf"}
    scan_shift.plain_sdf(folder / "case_openroad.sdf", "fast", sdfs["case"], "gomera")
    scan_shift.plain_sdf(folder / "lane_openroad.sdf", "fast", sdfs["lane"], "lane", every_port=True)
    if not split:
        chip = shutil.copy(folder / "case.v", folder / "case_plain.v")
        lane = shutil.copy(folder / "lane.v", folder / "lane_plain.v")
        for path in sdfs.values():
            path.write_text(re.sub(r"(state_write_data)_5b(\d+)_5d", r"\1[\2]", path.read_text()))

    models = scan_shift.kit_models(folder, delayed_outputs=False)
    binary = folder / "case.vvp"
    scan_shift.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-gspecify", "-ginterconnect", "-s", "port_case",
                    *[f'-D{key.upper()}_SDF="{path}"' for key, path in sdfs.items()], "-o", str(binary),
                    str(chip), str(lane), *map(str, models)], folder / "compile.log", 600)
    log = folder / "sim.log"
    scan_shift.run(["vvp", "-n", str(binary)], log, 600)
    text = log.read_text()
    messages = [line for line in text.splitlines() if "SDF ERROR" in line or "SDF WARNING" in line]
    found = {lane: float(delay) for lane, delay in re.findall(r"^ARRIVAL (\w+) ([-\d.]+)", text, re.MULTILINE)}
    return found, messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_port_case"))
    options = parser.parse_args()
    work = Path(options.work)
    failed = False
    for split, expected in [(True, True), (False, False)]:
        found, messages = arrivals(work / ("split" if split else "bit_selected"), split)
        passed = not messages and all(abs(found.get(lane, -1.0) - delay) < 0.0015 for lane, delay in EXPECTED.items())
        verdict = "as expected" if passed == expected else "NOT AS EXPECTED"
        times = ", ".join(f"{lane} {found[lane]:.3f}" if lane in found else f"{lane} none" for lane in sorted(EXPECTED))
        print(f"scan_port_case: {'split' if split else 'bit-selected'} lane ports: {times} ns, "
              f"{len(messages)} SDF messages: {'PASS' if passed else 'FAIL'}, {verdict}")
        failed |= passed != expected
    print(f"scan_port_case: {'FAIL' if failed else 'PASS'} (expected " +
          ", ".join(f"{lane} {delay:.3f}" for lane, delay in sorted(EXPECTED.items())) + " ns)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
