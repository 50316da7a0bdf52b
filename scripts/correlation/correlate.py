#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlate.py  Flow estimate against sign-off's extraction
# ----------------------------------------------------------------------------

import argparse
import os
import statistics
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

LEVELS = {
    "lane": {
        "flow": "build/flow/lane/results/ihp-sg13g2/gomera_lane/base",
        "signoff": "build/signoff/gomera_lane",
        "sdc": "constraints/gomera_lane.sdc",
        "fit": "flow/lane/rc_fit.tcl",
        "trim": "0.92",
    },
    "chip": {
        "flow": "build/flow/gomera/results/ihp-sg13g2/gomera/base",
        "signoff": "build/signoff/gomera",
        "sdc": "constraints/gomera.sdc",
        "fit": "flow/gomera/rc_fit.tcl",
        "trim": "1.0",
    },
}


def fail(message):
    print(f"correlate: FAIL {message}")
    sys.exit(1)


def liberty(level, lane_folder):
    files = [os.path.join(FLOW_LIB, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    if level == "chip":
        files.append(os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"))
        files += [os.path.join(PDK, f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_slow_1p08V_125C.lib") for sram in SRAMS]
        files.append(os.path.join(lane_folder, "gomera_lane_slow.lib"))
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    return " ".join(files)


def session(work, name, environment):
    log = os.path.join(work, f"{name}.log")
    env = dict(os.environ, **environment)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts/correlation/endpoints.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=3600)
    figures = {"endpoints": {}}
    done = False
    for line in open(log):
        fields = line.split()
        if fields[:1] != ["correlate:"]:
            continue
        if fields[1] == "wns":
            figures["wns"] = float(fields[2])
        elif fields[1] == "slew_violations":
            figures["slew"] = int(fields[2])
        elif fields[1] == "endpoint":
            figures["endpoints"][fields[2]] = float(fields[3])
        elif fields[1] == "done":
            done = True
        elif fields[1] == "FAIL":
            fail(line.strip())
    if result.returncode != 0 or not done or "wns" not in figures or not figures["endpoints"]:
        fail(f"session {name} did not finish (see {log})")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--stage", default="5_1_grt", help="flow stage whose global-route estimate is judged")
    parser.add_argument("--flow", help="flow results folder")
    parser.add_argument("--signoff", help="sign-off output folder with parasitics/")
    parser.add_argument("--lane", default="build/flow/lane/results/ihp-sg13g2/gomera_lane/base")
    parser.add_argument("--work", default="build/correlation")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit", type=float, default=0.1, help="largest mean gap over the worst endpoints")
    args = parser.parse_args()

    level = LEVELS[args.level]
    flow = os.path.join(ROOT, args.flow or level["flow"])
    signoff = os.path.join(ROOT, args.signoff or level["signoff"])
    lane = os.path.join(ROOT, args.lane)
    work = os.path.join(ROOT, args.work, args.level)
    os.makedirs(work, exist_ok=True)

    stage_odb = os.path.join(flow, f"{args.stage}.odb")
    final_odb = os.path.join(flow, "6_final.odb")
    spef = os.path.join(signoff, "parasitics", "slow_1p08V_125C.spef")
    for path in (stage_odb, final_odb, spef):
        if not os.path.isfile(path):
            fail(f"{path} not found")

    common = {
        "CORRELATE_LIBERTY": liberty(args.level, lane),
        "CORRELATE_SDC": os.path.join(ROOT, level["sdc"]),
        "CORRELATE_MODE": "func",
        "LAYER_PARASITICS_FILE": os.path.join(ROOT, "flow/parasitics.tcl"),
        "GOMERA_RC_FIT": os.path.join(ROOT, level["fit"]),
        "GOMERA_RC_TRIM": level["trim"],
        "RC_CORNER": "slow",
    }
    estimate = session(work, "estimate", dict(common, CORRELATE_ODB=stage_odb, CORRELATE_PARASITICS="global_route"))
    extracted = session(work, "extracted", dict(common, CORRELATE_ODB=final_odb, CORRELATE_PARASITICS=spef))

    worst = sorted(extracted["endpoints"].items(), key=lambda item: item[1])[:args.count]
    gaps = [estimate["endpoints"][name] - slack for name, slack in worst if name in estimate["endpoints"]]
    if len(gaps) < args.count // 2:
        fail(f"only {len(gaps)} of the worst {args.count} sign-off endpoints are among the estimate's worst")
    mean = statistics.mean(gaps)

    print(f"correlate: {args.level} {args.stage} estimate against sign-off's extraction of 6_final, slow corner, func")
    print(f"correlate: WNS estimate {estimate['wns']:.3f} ns, sign-off {extracted['wns']:.3f} ns")
    print(f"correlate: worst {args.count} sign-off endpoints, {len(gaps)} found: mean gap {mean:+.3f} ns, "
          f"largest {max(gaps):+.3f}, smallest {min(gaps):+.3f} (estimate minus sign-off)")
    print(f"correlate: slew violations estimate {estimate['slew']}, sign-off {extracted['slew']}")
    for name, slack in worst:
        other = estimate["endpoints"].get(name)
        text = f"{other:8.3f}" if other is not None else "     n/a"
        print(f"correlate:   {name:60s} {slack:8.3f} {text}")
    if abs(mean) > args.limit:
        print(f"correlate: FAIL mean gap {mean:+.3f} ns beyond {args.limit} ns")
        sys.exit(1)
    print("correlate: PASS")


if __name__ == "__main__":
    main()
