#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_sta.py  Flat clock tree and timing of the chip
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[2]
HERE    = Path(__file__).resolve().parent
RESULTS = ROOT / "build" / "flow"
GOMERA  = RESULTS / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base"
LANE    = RESULTS / "lane" / "results" / "ihp-sg13g2" / "gomera_lane" / "base"

SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist"]

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

MODES = ["func", "shift", "mbist"]

# Sign-off scales the extracted capacitance by corner, and the lane's views
# are written from the lane's extraction scaled alike (flow/flow.mk).
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}

# The lane has no BIST mode of its own. In mbist the chip holds scan_en low,
# so the lane runs as in func.
LANE_MODE = {"func": "func", "shift": "shift", "mbist": "func"}

# ============================================================================
# Limits
# ============================================================================

INSERTION_LIMIT = 3.5
SKEW_LIMIT      = 0.6
SRAM_PINS       = 16

# Flat and hierarchical worst slack may differ by the hold uncertainty at
# most. A larger difference would let one of the two pass a hold path that
# the other fails, so the lane's views or budgets would need a fix.
SLACK_MARGIN = 0.05

UNCONSTRAINED = 1e20

FINAL = "6_final"


class CheckError(Exception):
    pass


# ============================================================================
# Sessions
# ============================================================================

def environment_path(name):
    value = os.environ.get(name)
    if not value:
        raise CheckError(f"{name} is not set")
    return Path(value)


def liberty(corner, lane_view=None):
    cells, pads, sram_corner = CORNERS[corner]
    flow = environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lib"
    ref = environment_path("PDK_ROOT") / "ihp-sg13g2" / "libs.ref"
    files = [flow / f"{cells}.lib", ref / "sg13g2_io" / "lib" / f"{pads}.lib"]
    files += [ref / "sg13g2_sram" / "lib" / f"{sram}_{sram_corner}.lib" for sram in SRAMS]
    if lane_view:
        files.append(lane_view / f"gomera_lane_{corner}.lib")
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    return files


class Design:
    def __init__(self, gomera, lane, work, jobs, stage=FINAL):
        self.gomera = Path(gomera).absolute()
        self.lane = Path(lane).absolute()
        self.work = Path(work).absolute()
        self.jobs = jobs
        self.work.mkdir(parents=True, exist_ok=True)
        self.netlist = self.gomera / f"{FINAL}.v"
        self.spef = self.gomera / f"{FINAL}.spef"
        self.lane_spef = self.lane / f"{FINAL}.spef"
        self.parasitics = {}
        if stage != FINAL:
            self.netlist, self.spef = self.write_stage(stage)
        for path in [self.netlist, self.spef, self.lane / f"{FINAL}.v", self.lane_spef]:
            if not path.is_file():
                raise CheckError(f"{path} not found")

    # Flat timing reads both levels at sign-off's capacitance of the corner.
    # With the flow's SPEF the flat lanes would carry 12% more or less wire
    # capacitance than the views that they are compared with.
    def scale_parasitics(self, corners):
        for corner in corners:
            scale = CAPACITANCE_SCALE[corner]
            self.parasitics[corner] = (scale_spef(self.spef, self.work / f"gomera_{corner}.spef", scale),
                                       scale_spef(self.lane_spef, self.work / f"gomera_lane_{corner}.spef", scale))

    # An earlier chip stage is read from its database, with the parasitics
    # that the flow estimates from placement. The lane stays at its final
    # stage.
    def write_stage(self, stage):
        database = self.gomera / f"{stage}.odb"
        if not database.is_file():
            raise CheckError(f"{database} not found")
        netlist = self.work / f"{stage}.v"
        spef = self.work / f"{stage}.spef"
        for path in (netlist, spef):
            path.unlink(missing_ok=True)
        rc = environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "setRC.tcl"
        environment = dict(os.environ,
                           FLAT_ODB=str(database), FLAT_RC=str(rc),
                           FLAT_LIBERTY=" ".join(map(str, liberty("slow", self.lane))),
                           FLAT_NETLIST=str(netlist), FLAT_SPEF=str(spef))
        log = self.work / f"write_{stage}.log"
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(HERE / "write_stage.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=1800, cwd=self.work)
        read_log(f"write_{stage}", log, result.returncode)
        return netlist, spef

    def session(self, script, view, mode, corner):
        name = f"{script}_{view}_{mode}_{corner}"
        sdc = "gomera_lane.sdc" if view == "lane" else "gomera.sdc"
        files = liberty(corner, self.lane if view == "views" else None)
        gomera_spef, lane_spef = self.parasitics.get(corner, (self.spef, self.lane_spef))
        environment = dict(os.environ,
                           FLAT_VIEW=view, FLAT_MODE=mode,
                           FLAT_LIBERTY=" ".join(map(str, files)),
                           FLAT_SDC=str(ROOT / "constraints" / sdc),
                           FLAT_GOMERA_NETLIST=str(self.netlist),
                           FLAT_GOMERA_SPEF=str(gomera_spef),
                           FLAT_LANE_NETLIST=str(self.lane / f"{FINAL}.v"),
                           FLAT_LANE_SPEF=str(lane_spef))
        log = self.work / f"{name}.log"
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(HERE / f"{script}.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=1800, cwd=self.work)
        return name, log, result.returncode

    def run(self, script, sessions):
        with ThreadPoolExecutor(max_workers=self.jobs) as pool:
            futures = [pool.submit(self.session, script, *session) for session in sessions]
            try:
                return [read_log(*future.result()) for future in futures]
            except (CheckError, subprocess.TimeoutExpired, OSError):
                for future in futures:
                    future.cancel()
                raise


C_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def scale_spef(source, target, scale):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            unit = C_UNIT.match(line)
            if unit:
                writer.write(f"*C_UNIT {float(unit.group(1)) * scale:g} {unit.group(2)}\n")
                shutil.copyfileobj(reader, writer)
                return target
            writer.write(line)
    raise CheckError(f"{source} has no *C_UNIT line")


# The final netlists leave out the antenna diodes, which are physical only,
# while the SPEFs still name them: the router's ANTENNA_*, the chip's
# lane_diode_* and sram_diode_* from its global route hook, and eco_diode_*
# from the ECO stage of either level. Any other name that a SPEF holds and the
# netlist lacks means the two do not belong together.
SPEF_MISS = re.compile(r"^Warning \d+: .*\.spef line \d+, (?:net|instance|pin) (\S+) not found")
DIODE     = re.compile(r"^(ANTENNA_|lane_diode_|sram_diode_|eco_diode_)")


def read_log(name, log, returncode):
    lines = log.read_text().splitlines()
    results = []
    for line in lines:
        miss = SPEF_MISS.match(line)
        if miss and not DIODE.match(miss.group(1)):
            raise CheckError(f"{name}: {line} (see {log})")
        if line.startswith("Error") or " FAIL " in line:
            raise CheckError(f"{name}: {line} (see {log})")
        if line.startswith("flat_sta: "):
            results.append(line.split()[1:])
    if returncode != 0 or ["done"] not in results:
        raise CheckError(f"{name}: sta ended without its results (exit {returncode}, see {log})")
    return results


# ============================================================================
# Clock tree
# ============================================================================

def clock_tree(design, corners):
    sessions = [("flat", "func", corner) for corner in corners]
    failures = []
    for (_, _, corner), results in zip(sessions, design.run("clock_tree", sessions)):
        failures += judge_tree(corner, results)
    return failures


def judge_tree(corner, results):
    sinks = {"top": {}, "u_lane0": {}, "u_lane1": {}, "u_lane2": {}, "sram": {}}
    other_clocks = {}
    failures = []
    for fields in results:
        if fields[0] != "sink":
            continue
        kind, pin, clocks, early, late = fields[1:]
        if kind not in sinks:
            raise CheckError(f"{corner}: sink {pin} of unknown kind {kind}")
        if clocks == "-":
            failures.append(f"{corner}: no clock reaches {pin}")
        elif clocks != "clk":
            if "clk" in clocks.split("+") or kind == "sram":
                failures.append(f"{corner}: {pin} is clocked by {clocks}")
            other_clocks[clocks] = other_clocks.get(clocks, 0) + 1
        else:
            sinks[kind][pin] = (float(early) + float(late)) / 2

    lane_counts = [len(sinks[lane]) for lane in ("u_lane0", "u_lane1", "u_lane2")]
    if not sinks["top"] or 0 in lane_counts or len(set(lane_counts)) != 1:
        failures.append(f"{corner}: registers on clk: top {len(sinks['top'])}, lanes {lane_counts}")
    if len(sinks["sram"]) != SRAM_PINS:
        failures.append(f"{corner}: {len(sinks['sram'])} SRAM clock pins on clk, expected {SRAM_PINS}")
    registers = {pin: time for kind in ("top", "u_lane0", "u_lane1", "u_lane2")
                 for pin, time in sinks[kind].items()}
    if not registers or not sinks["sram"]:
        return failures

    everything = dict(registers, **sinks["sram"])
    earliest = min(everything, key=everything.get)
    latest = max(everything, key=everything.get)
    insertion = everything[latest]
    skew = insertion - everything[earliest]
    mean = statistics.fmean(everything.values())
    register_mean = statistics.fmean(registers.values())
    others = ", ".join(f"{count} on {clocks}" for clocks, count in sorted(other_clocks.items()))

    print(f"clock-tree: {corner:4}  sinks {len(everything)}: top {len(sinks['top'])}, "
          f"lanes {' '.join(map(str, lane_counts))}, SRAM pins {len(sinks['sram'])}"
          f"{'; left out ' + others if others else ''}")
    print(f"clock-tree: {corner:4}  insertion min {everything[earliest]:.3f}  max {insertion:.3f}  "
          f"mean {mean:.3f} ns  skew {skew:.3f} ns")
    print(f"clock-tree: {corner:4}  earliest {earliest} {everything[earliest]:.3f} ns")
    print(f"clock-tree: {corner:4}  latest   {latest} {insertion:.3f} ns")
    srams = sinks["sram"]
    first = min(srams, key=srams.get)
    last = max(srams, key=srams.get)
    print(f"clock-tree: {corner:4}  registers {min(registers.values()):.3f} to {max(registers.values()):.3f} ns, "
          f"mean {register_mean:.3f} ns")
    print(f"clock-tree: {corner:4}  SRAM pins {srams[first]:.3f} to {srams[last]:.3f} ns, "
          f"{srams[first] - register_mean:+.3f} to {srams[last] - register_mean:+.3f} ns against the register mean "
          f"(latest {last})")

    if insertion > INSERTION_LIMIT:
        failures.append(f"{corner}: insertion {insertion:.3f} ns over {INSERTION_LIMIT} ns at {latest}")
    if skew > SKEW_LIMIT:
        failures.append(f"{corner}: skew {skew:.3f} ns over {SKEW_LIMIT} ns")
    return failures


# ============================================================================
# Flat timing
# ============================================================================

def slack(text, name):
    value = float(text)
    if abs(value) >= UNCONSTRAINED:
        raise CheckError(f"{name}: no constrained path")
    return value


def figures(results, name):
    found = {}
    for fields in results:
        if fields[0] == "slack":
            found[fields[1]] = (slack(fields[2], name), float(fields[3]))
        elif fields[0] == "worst":
            found["worst " + fields[1]] = " to ".join(fields[2:])
        elif fields[0] == "internal":
            if "none" in fields[2:]:
                raise CheckError(f"{name}: no {fields[1]} path inside a lane")
            found["internal " + fields[1]] = min(slack(text, name) for text in fields[2:])
    needed = ["setup", "hold", "worst setup", "worst hold"]
    if not name.startswith("views"):
        needed += ["internal setup", "internal hold"]
    for key in needed:
        if key not in found:
            raise CheckError(f"{name}: no {key} line")
    return found


def flat_timing(design, corners):
    design.scale_parasitics(corners)
    sessions = []
    for corner in corners:
        for mode in MODES:
            sessions += [("flat", mode, corner), ("views", mode, corner)]
            if ("lane", LANE_MODE[mode], corner) not in sessions:
                sessions.append(("lane", LANE_MODE[mode], corner))
    found = {}
    for session, results in zip(sessions, design.run("timing", sessions)):
        found[session] = figures(results, "_".join(session))

    failures = []
    print("flat-timing: mode   corner check   flat WNS   flat TNS   lane WNS   lane TNS  views WNS  views TNS")
    rows = []
    for mode in MODES:
        for corner in corners:
            flat = found[("flat", mode, corner)]
            lane = found[("lane", LANE_MODE[mode], corner)]
            views = found[("views", mode, corner)]
            for check in ("setup", "hold"):
                print(f"flat-timing: {mode:6} {corner:6} {check:5} "
                      f"{flat[check][0]:10.3f} {flat[check][1]:10.3f} "
                      f"{lane[check][0]:10.3f} {lane[check][1]:10.3f} "
                      f"{views[check][0]:10.3f} {views[check][1]:10.3f}")
                internal = lane["internal " + check]
                rows.append((mode, corner, check, "lane", flat["internal " + check], internal))
                rows.append((mode, corner, check, "chip", flat[check][0], min(internal, views[check][0])))
                if flat[check][0] < 0:
                    failures.append(f"{mode} {corner} {check}: flat WNS {flat[check][0]:.3f} ns, "
                                    f"{flat['worst ' + check]}")

    print("flat-timing: mode   corner check scope   flat WNS   hier WNS  difference")
    for mode, corner, check, scope, flat_worst, hier_worst in rows:
        difference = flat_worst - hier_worst
        print(f"flat-timing: {mode:6} {corner:6} {check:5} {scope:5} {flat_worst:10.3f} {hier_worst:10.3f} "
              f"{difference:+11.3f}")
        if abs(difference) > SLACK_MARGIN:
            failures.append(f"{mode} {corner} {check} {scope}: flat {flat_worst:.3f} ns against "
                            f"hierarchical {hier_worst:.3f} ns, more than {SLACK_MARGIN} ns apart")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock tree and timing of the flat chip.")
    parser.add_argument("check", choices=["clock-tree", "flat-timing"])
    parser.add_argument("--gomera", default=str(GOMERA), help="chip results with 6_final.v and 6_final.spef")
    parser.add_argument("--lane", default=str(LANE), help="lane results with its netlist, SPEF and views")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "flat_sta"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once, one thread each")
    parser.add_argument("--stage", default=FINAL,
                        help="chip stage to read; before 6_final, its database with placement parasitics")
    options = parser.parse_args()

    start = time.time()
    try:
        design = Design(options.gomera, options.lane, Path(options.work) / options.check, options.jobs,
                        options.stage)
        check = clock_tree if options.check == "clock-tree" else flat_timing
        failures = check(design, options.corners)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"{options.check}: FAIL  {error}")
        return 1
    for failure in failures:
        print(f"{options.check}: FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{options.check}: {verdict} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
