#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reports.py  Per-mode timing, clock tree and IR drop reports
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "flat_sta"))
from flat_sta import SRAMS, CheckError, read_log  # noqa: E402

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# The chip is timed on the lane's views, the lane alone, and both flat. The
# lane has no BIST mode of its own.
VIEWS = {"views": ["func", "shift", "mbist"], "lane": ["func", "shift"], "flat": ["func", "shift", "mbist"]}
LEVEL = {"views": "chip", "lane": "lane", "flat": "flat"}

LANES = ["u_core.u_lane0", "u_core.u_lane1", "u_core.u_lane2"]
SUPPLY_NETS = ["VDD", "VSS"]


def need(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path


# ============================================================================
# Timing sessions
# ============================================================================

def liberty(corner, handoff, view):
    cells, pads, sram_corner = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    ref = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    files = [platform / f"{cells}.lib", ref / "sg13g2_io" / "lib" / f"{pads}.lib"]
    files += [ref / "sg13g2_sram" / "lib" / f"{sram}_{sram_corner}.lib" for sram in SRAMS]
    if view == "views":
        files.append(handoff / "lib" / f"gomera_lane_{corner}.lib")
    return [need(path) for path in files]


def session(handoff, work, view, mode, corner):
    name = f"{view}_{mode}_{corner}"
    sdc = "gomera_lane.sdc" if view == "lane" else "gomera.sdc"
    environment = dict(os.environ,
                       FLAT_VIEW=view, FLAT_MODE=mode,
                       FLAT_LIBERTY=" ".join(map(str, liberty(corner, handoff, view))),
                       FLAT_SDC=str(ROOT / "constraints" / sdc),
                       FLAT_GOMERA_NETLIST=str(need(handoff / "verilog" / "gomera.v")),
                       FLAT_GOMERA_SPEF=str(need(handoff / "spef" / f"gomera_{corner}.spef")),
                       FLAT_LANE_NETLIST=str(need(handoff / "verilog" / "gomera_lane.v")),
                       FLAT_LANE_SPEF=str(need(handoff / "spef" / f"gomera_lane_{corner}.spef")),
                       REPORT_PATHS=str(work / name))
    log = work / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(HERE / "timing.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=3600, cwd=work)
    return read_log(name, log, result.returncode)


def parse_session(name, results):
    found = {"slack": {}, "paths": {"setup": [], "hold": []}, "ports": []}
    for fields in results:
        if fields[0] == "slack":
            check, worst, total, failing = fields[1:]
            found["slack"][check] = {"wns": float(worst), "tns": float(total), "failing": int(failing)}
        elif fields[0] == "path":
            check, slack, start, end, start_clock, end_clock = fields[1:]
            found["paths"][check].append({"slack": float(slack), "start": start, "end": end,
                                          "start_clock": start_clock, "end_clock": end_clock})
        elif fields[0] == "port":
            group, way, check = fields[1:4]
            if fields[5] == "none":
                found["ports"].append({"group": group, "way": way, "check": check, "port": fields[4],
                                       "slack": None})
                continue
            slack, start, end, start_clock, end_clock = fields[4:]
            port = start if way == "in" else end
            clock = start_clock if way == "in" else end_clock
            found["ports"].append({"group": group, "way": way, "check": check, "port": port,
                                   "other": end if way == "in" else start,
                                   "slack": float(slack), "clock": clock})
    for check in ("setup", "hold"):
        if check not in found["slack"]:
            raise CheckError(f"{name}: no {check} slack line")
        if abs(found["slack"][check]["wns"]) >= 1e20:
            raise CheckError(f"{name}: no constrained {check} path")
    return found


def run_timing(handoff, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    sessions = [(view, mode, corner) for view, modes in VIEWS.items() for mode in modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(session, handoff, work, *one) for one in sessions]
        outcomes = [future.result() for future in futures]
    return {one: parse_session("_".join(one), results) for one, results in zip(sessions, outcomes)}


def write_timing(timing, out):
    with open(out / "timing.txt", "w") as report:
        report.write(f"{'level':6} {'mode':6} {'corner':6} {'check':6} {'WNS (ns)':>10} {'TNS (ns)':>10} {'failing':>8}\n")
        for (view, mode, corner), found in timing.items():
            for check in ("setup", "hold"):
                slack = found["slack"][check]
                report.write(f"{LEVEL[view]:6} {mode:6} {corner:6} {check:6} {slack['wns']:10.3f} "
                             f"{slack['tns']:10.3f} {slack['failing']:8d}\n")
        for (view, mode, corner), found in timing.items():
            for check in ("setup", "hold"):
                report.write(f"\n{LEVEL[view]} {mode} {corner} {check}, ten worst endpoints\n")
                for path in found["paths"][check]:
                    report.write(f"  {path['slack']:8.3f}  {path['start']} ({path['start_clock']})"
                                 f"  to  {path['end']} ({path['end_clock']})\n")

    with open(out / "ports.txt", "w") as report:
        report.write(f"{'level':6} {'mode':6} {'corner':6} {'port':16} {'way':4} {'check':6} {'slack (ns)':>10}  clock\n")
        for (view, mode, corner), found in timing.items():
            for port in found["ports"]:
                slack = "none" if port["slack"] is None else f"{port['slack']:.3f}"
                report.write(f"{LEVEL[view]:6} {mode:6} {corner:6} {port['port']:16} {port['way']:4} "
                             f"{port['check']:6} {slack:>10}  {port.get('clock', '-')}\n")


def port_summary(found):
    worst = {}
    for port in found["ports"]:
        if port["slack"] is None:
            continue
        key = f"{port['group']} {port['way']} {port['check']}"
        if key not in worst or port["slack"] < worst[key]["slack"]:
            worst[key] = port
    return worst


# ============================================================================
# Clock tree
# ============================================================================

# The flat clock tree comes from the layout check, which reads the flow's
# own netlists and SPEF. A limit that it misses is reported, not failed.
TREE_LINE = re.compile(r"^clock-tree: (\w+)\s+insertion min (\S+)\s+max (\S+)\s+mean (\S+) ns\s+skew (\S+) ns")


def run_clock_tree(gomera, lane, out):
    command = [sys.executable, str(ROOT / "scripts" / "flat_sta" / "flat_sta.py"), "clock-tree",
               "--gomera", str(gomera), "--lane", str(lane), "--work", str(out / "clock_tree")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    (out / "clock_tree.txt").write_text(result.stdout + result.stderr)
    tree = {}
    for line in result.stdout.splitlines():
        match = TREE_LINE.match(line)
        if match:
            corner, first, insertion, mean, skew = match.groups()
            tree[corner] = {"earliest": float(first), "insertion": float(insertion),
                            "mean": float(mean), "skew": float(skew)}
    if set(tree) != {"slow", "fast"}:
        raise CheckError(f"the clock tree check gave no insertion and skew for every corner "
                         f"(exit {result.returncode}, see {out / 'clock_tree.txt'})")
    tree["misses"] = [line.split("FAIL", 1)[1].strip() for line in result.stdout.splitlines()
                      if line.startswith("clock-tree: FAIL  ")]
    return tree


# ============================================================================
# IR drop
# ============================================================================

IR_FIGURES = {"power_w": r"Total power\s*:\s*(\S+) W", "supply_v": r"Supply voltage\s*:\s*(\S+) V",
              "worst_v": r"Worstcase IR drop\s*:\s*(\S+) V"}


def read_ir(folder, database, net):
    log = need(folder / "ir" / f"{net}.log")
    voltages = need(folder / "ir" / f"{net}.voltage.csv")
    if database.stat().st_mtime > log.stat().st_mtime:
        raise CheckError(f"{log} is older than {database}; run sign-off's ir check on it again")
    text = log.read_text()
    figures = {}
    for key, pattern in IR_FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"{log}: no line for {key}")
        figures[key] = float(match.group(1))

    # Ground is analysed at 0 V, so its supply is that of the power net
    figures["worst_node"] = None
    figures["pins"] = {}
    extreme = None
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if net == "VSS" else figures["supply_v"] - volts
            if extreme is None or drop > extreme:
                extreme = drop
                figures["worst_node"] = f"{row['Instance']}/{row['Terminal']}"
            if row["Instance"] in LANES and row["Terminal"] == net:
                figures["pins"][row["Instance"]] = max(drop, figures["pins"].get(row["Instance"], 0.0))
    if extreme is None:
        raise CheckError(f"{voltages} holds no node")
    return figures


def run_ir(gomera, lane, signoff_gomera, signoff_lane):
    ir = {}
    for net in SUPPLY_NETS:
        chip = read_ir(signoff_gomera, gomera / "6_final.odb", net)
        alone = read_ir(signoff_lane, lane / "6_final.odb", net)
        if sorted(chip["pins"]) != LANES:
            raise CheckError(f"the chip's {net} voltages name lanes {sorted(chip['pins'])}")

        # The flat drop in a lane is the chip's drop at its pin plus the lane's own
        supply = chip["supply_v"] if net == "VDD" else ir["VDD"]["chip"]["supply_v"]
        flat = max([chip["worst_v"]] + [pin + alone["worst_v"] for pin in chip["pins"].values()])
        ir[net] = {"chip": chip, "lane": alone, "flat_v": flat, "supply_v": supply}
    return ir


def write_ir(ir, out):
    with open(out / "ir.txt", "w") as report:
        report.write(f"{'net':4} {'level':5} {'power (mW)':>10} {'drop (mV)':>10} {'drop (%)':>9}  worst node\n")
        for net, levels in ir.items():
            supply = levels["supply_v"]
            for level in ("chip", "lane"):
                figures = levels[level]
                report.write(f"{net:4} {level:5} {1e3 * figures['power_w']:10.2f} {1e3 * figures['worst_v']:10.2f} "
                             f"{100 * figures['worst_v'] / supply:9.3f}  {figures['worst_node']}\n")
            report.write(f"{net:4} {'flat':5} {'':>10} {1e3 * levels['flat_v']:10.2f} "
                         f"{100 * levels['flat_v'] / supply:9.3f}  worst of the chip and of each lane pin's drop plus the lane's own\n")
            for pin, drop in sorted(levels["chip"]["pins"].items()):
                report.write(f"{net:4} {'pin':5} {'':>10} {1e3 * drop:10.2f} {100 * drop / supply:9.3f}  {pin}/{net}\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Timing, clock tree and IR drop reports of the final databases.")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off views with netlists and SPEF")
    parser.add_argument("--gomera", type=Path, required=True, help="chip flow results")
    parser.add_argument("--lane", type=Path, required=True, help="lane flow results")
    parser.add_argument("--signoff-gomera", type=Path, required=True, help="sign-off run of the chip with ir")
    parser.add_argument("--signoff-lane", type=Path, required=True, help="sign-off run of the lane with ir")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once, one thread each")
    options = parser.parse_args()

    start = time.time()
    out = options.out.absolute()
    try:
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("timing.txt", "ports.txt", "clock_tree.txt", "ir.txt", "summary.json"):
            (out / stale).unlink(missing_ok=True)
        ir = run_ir(options.gomera, options.lane, options.signoff_gomera, options.signoff_lane)
        write_ir(ir, out)
        timing = run_timing(options.handoff.absolute(), out / "timing", options.jobs)
        write_timing(timing, out)
        tree = run_clock_tree(options.gomera, options.lane, out)
    except (CheckError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"reports: FAIL  {error}")
        return 1

    manifest = options.handoff / "MANIFEST"
    summary = {
        "sources": manifest.read_text().splitlines()[1:4] if manifest.is_file() else [],
        "timing": [{"level": LEVEL[view], "mode": mode, "corner": corner, "check": check,
                    **found["slack"][check], "worst": found["paths"][check][:1]}
                   for (view, mode, corner), found in timing.items() for check in ("setup", "hold")],
        "ports": [{"level": LEVEL[view], "mode": mode, "corner": corner, "key": key, **port}
                  for (view, mode, corner), found in timing.items() if view != "lane"
                  for key, port in sorted(port_summary(found).items())],
        "clock_tree": tree,
        "ir": {net: {"supply_v": levels["supply_v"], "chip_v": levels["chip"]["worst_v"],
                     "lane_v": levels["lane"]["worst_v"], "flat_v": levels["flat_v"],
                     "chip_power_w": levels["chip"]["power_w"], "lane_power_w": levels["lane"]["power_w"]}
               for net, levels in ir.items()},
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1))
    print(f"reports: written to {out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
