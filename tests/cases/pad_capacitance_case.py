#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_capacitance_case.py  Sign-off report folders for the pad check
# ----------------------------------------------------------------------------

import argparse
import json
from pathlib import Path

PADS = [f"u_pad_mem_data_{bit}.u_cell/pad" for bit in range(16)] + [f"u_pad_mem_check_{bit}.u_cell/pad" for bit in range(6)]
LABELS = ["func/slow_1p08V_125C", "shift/fast_1p32V_m40C"]

# Only "exact" matches the pending row: the 22 bus pads and nothing else.
VARIANTS = ("exact", "inner", "count", "missing", "clean", "unread")


def row(pin, limit, load):
    verdict = "VIOLATED" if load > limit else "MET"
    return f"{pin:<48}{limit:10.2f}{load:10.2f}{limit - load:10.2f} ({verdict})"


def main():
    parser = argparse.ArgumentParser(description="Write a sign-off output folder with capacitance items.")
    parser.add_argument("variant", choices=VARIANTS)
    parser.add_argument("folder", type=Path)
    options = parser.parse_args()

    variant, folder = options.variant, options.folder
    items = []
    for label in LABELS:
        over = PADS + (["u_core.u_status.error_level/Q"] if variant == "inner" else [])
        count = {"count": 21, "inner": 23}.get(variant, len(PADS))
        status = "pass" if variant == "clean" else "fail"
        worst = f"{over[0]} 10390 fF (at most 10000), {over[1]} 10390 fF (at most 10000)"
        items.append({"name": f"capacitance/{label}", "status": status, "text": f"{0 if status == 'pass' else count} pins over; worst {worst}"})

        lines = ["max capacitance", "", f"{'Pin':<48}{'Limit':>10}{'Cap':>10}{'Slack':>10}", "-" * 78]
        lines += [row(pin, 300.0 if "error_level" in pin else 10000.0, 338.0 if "error_level" in pin else 10390.0) for pin in over]
        lines += [row("u_pad_mem_addr_0.u_cell/pad", 6000.0, 10040.0)]
        if variant == "unread":
            lines.append("u_pad_mem_data_0.u_cell/pad 10.39 pF (VIOLATED)")
        if variant != "missing":
            session = folder / "timing" / label
            session.mkdir(parents=True, exist_ok=True)
            (session / "max_capacitance.rpt").write_text("\n".join(lines) + "\n")

    folder.mkdir(parents=True, exist_ok=True)
    report = {"checks": {"electrical": {"status": "fail", "items": items}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))


if __name__ == "__main__":
    main()
