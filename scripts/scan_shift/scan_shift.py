#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of the lane and chip
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[2]
HERE    = Path(__file__).resolve().parent
RESULTS = ROOT / "build" / "flow"
STAGES  = ["6_final", "5_route", "4_cts", "3_place"]

LEVELS = {
    "lane":   RESULTS / "lane" / "results" / "ihp-sg13g2" / "gomera_lane" / "base",
    "gomera": RESULTS / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base",
}

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s", re.MULTILINE)


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=env)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed, see {log}")


def kit_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = ref / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    sram = ref / "sg13g2_sram" / "verilog"
    files = [cells, ref / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             ref / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [sram / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v" for width in (32, 48, 64)]
    for path in files:
        if not path.is_file():
            raise CheckError(f"kit model {path} not found")

    # The kit's models have zero delay, so Icarus lets a flop behind more clock
    # buffers capture its neighbour's new value. A copy with 1 ns on every Q
    # output keeps each shift to one flop.
    delayed = work / "sg13g2_stdcell_qdelay.v"
    text = re.sub(r"^(\s*)(buf|not) \((Q|Q_N),", r"\1\2 #1 (\3,", cells.read_text(), flags=re.MULTILINE)
    delayed.write_text(text)
    return [delayed] + files[1:]


def latest_database(level):
    for stage in STAGES:
        database = LEVELS[level] / f"{stage}.odb"
        if database.is_file():
            return stage, database
    raise CheckError(f"{level}: no placed database in {LEVELS[level]}")


def write_netlist(level, work):
    stage, database = latest_database(level)
    netlist = work / f"{level}_{stage}.v"
    env = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")],
        work / f"{level}_netlist.log", 600, env)
    if not netlist.is_file():
        raise CheckError(f"{level}: openroad wrote no netlist")
    print(f"{level}: stage {stage} ({database})")
    return netlist


# Cuts the scan input of the flop in the middle of the netlist, as a bad input
# that the check must fail on.
def cut_scan_net(netlist):
    text = netlist.read_text()
    pins = [match.start() for match in re.finditer(r"\.SCD\([^)]*\)", text)]
    if not pins:
        raise CheckError(f"{netlist}: no SCD pin to cut")
    middle = pins[len(pins) // 2]
    end = text.index(")", middle) + 1
    print(f"{netlist.name}: cut {text[middle:end]}")
    cut = netlist.with_name(netlist.stem + "_cut.v")
    cut.write_text(text[:middle] + ".SCD()" + text[end:])
    return cut


def count_flops(netlist):
    return len(SCAN_FLOP.findall(netlist.read_text()))


# Chains 0 to 2 hold a lane and a share of the top flops, chain 3 the rest,
# by the balance rule of the chip's stitch script.
def chip_lengths(lane_flops, top_flops):
    share = int((3 * lane_flops + top_flops) / 4.0 - lane_flops + 0.5)
    share = max(0, min(top_flops // 3, share))
    return [lane_flops + share] * 3 + [top_flops - 3 * share]


def simulate(level, netlists, lengths, models, work, seed):
    binary = work / f"{level}.vvp"
    defines = ["-DCHIP"] if level == "gomera" else []
    run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "scan_shift_tb", "-o", str(binary),
         str(HERE / "scan_shift_tb.v"), *map(str, netlists), *map(str, models)],
        work / f"{level}_compile.log", 1200)
    log = work / f"{level}_sim.log"
    arguments = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    with open(log, "w") as handle:
        subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}", *arguments],
                       stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("SCAN")]
    for line in lines or text.splitlines()[-5:]:
        print(f"{level}: {line}")
    return "SCAN PASS" in text.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    # Newer Python checks a list default against the choices as one value,
    # so the default is filled in after parsing.
    parser.add_argument("levels", nargs="*", help="lane, gomera or both (the default)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-scan-net", action="store_true",
                        help="cut one scan net in a scratch copy of each netlist")
    options = parser.parse_args()
    if not options.levels:
        options.levels = ["lane", "gomera"]
    for level in options.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}, choose from {', '.join(sorted(LEVELS))}")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failed = False
    try:
        models = kit_models(work)
        lane = write_netlist("lane", work)
        lane_flops = count_flops(lane)
        if lane_flops == 0:
            raise CheckError(f"{lane}: no scan flops")
        for level in options.levels:
            if level == "lane":
                netlists = [lane]
                lengths = [lane_flops]
                print(f"lane: {lane_flops} scan flops")
            else:
                chip = write_netlist("gomera", work)
                top_flops = count_flops(chip)
                lengths = chip_lengths(lane_flops, top_flops)
                netlists = [chip, lane]
                print(f"gomera: {top_flops} top scan flops, 3 x {lane_flops} in the lanes, "
                      f"chains {' '.join(map(str, lengths))}")
            if options.cut_scan_net:
                netlists[0] = cut_scan_net(netlists[0])
            level_start = time.time()
            passed = simulate(level, netlists, lengths, models, work, options.seed)
            print(f"{level}: {'PASS' if passed else 'FAIL'} in {time.time() - level_start:.0f} s")
            failed |= not passed
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    print(f"scan_shift: {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
