#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_capacitance.py  Capacitance failures held to the 22 bus pads
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

PADS = {f"u_pad_mem_data_{bit}.u_cell/pad" for bit in range(16)} | {f"u_pad_mem_check_{bit}.u_cell/pad" for bit in range(6)}
BOARD_PIN = re.compile(r"u_pad_[^/]*\.u_cell/pad")
ROW = re.compile(r"(\S+)\s.*\s(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*")
TEXT = re.compile(r"(\d+) pins over; worst (.*)")


def violators(report):
    """Pins marked VIOLATED in one session's report_check_types report."""
    found = set()
    for line in report.read_text().splitlines():
        if "MET" not in line and "VIOLATED" not in line:
            continue
        match = ROW.fullmatch(line)
        if not match:
            raise ValueError(f"{report}: cannot read '{line}'")
        if match[3] == "VIOLATED":
            found.add(match[1])
    return found


def judge(folder):
    """Messages of every miss. The sign-off command raises the limit of a board-facing pad pin to its
    tables' range, so only pad pins may fail there without failing its own report."""
    report = folder / "report.json"
    if not report.is_file():
        return [f"{report} not found"]
    checks = json.loads(report.read_text()).get("checks", {})
    if "electrical" not in checks:
        return ["the report has no electrical check"]
    items = [item for item in checks["electrical"].get("items", []) if item["name"].startswith("capacitance/")]
    if not items:
        return ["the electrical check has no capacitance item"]

    misses = []
    for item in items:
        label = item["name"].removeprefix("capacitance/")
        match = TEXT.fullmatch(item.get("text", ""))
        if not match:
            misses.append(f"{item['name']}: cannot read '{item.get('text', '')}'")
            continue
        count, worst = int(match[1]), [shown.split()[0] for shown in match[2].split(", ")]
        rpt = folder / "timing" / label / "max_capacitance.rpt"
        if not rpt.is_file():
            misses.append(f"{item['name']}: {rpt} not found")
            continue
        try:
            raw = violators(rpt)
        except ValueError as error:
            misses.append(str(error))
            continue

        inner = sorted(pin for pin in raw if not BOARD_PIN.fullmatch(pin))
        absent = sorted(PADS - raw)
        strange = [pin for pin in worst if pin not in PADS] if item["status"] != "pass" else []
        print(f"pad-capacitance: {item['name']}: {item['status']}, {count} pins over, "
              f"{len(raw)} violators in the session's report ({len(inner)} not pad pins)")
        if item["status"] == "pass":
            misses.append(f"{item['name']}: passes, so the pending pad row no longer holds")
        elif count != len(PADS):
            misses.append(f"{item['name']}: {count} pins over, not the {len(PADS)} bus pad pins")
        if inner:
            misses.append(f"{item['name']}: pins other than pad pins over their limit: {', '.join(inner[:5])}")
        if strange:
            misses.append(f"{item['name']}: worst pins other than the bus pads: {', '.join(strange)}")
        if absent:
            misses.append(f"{item['name']}: bus pad pins not over their limit: {', '.join(absent[:5])}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Fail unless the capacitance items of a sign-off run fail on exactly the 22 bus pad pins.")
    parser.add_argument("folder", type=Path, help="the sign-off command's output folder of the chip")
    options = parser.parse_args()

    misses = judge(options.folder)
    for miss in misses:
        print(f"pad-capacitance: {miss}")
    print(f"pad-capacitance: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
