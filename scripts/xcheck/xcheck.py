#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py  Four-state simulation of the RTL chip
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

UNBOUND  = re.compile(r"^(\S+?):(\d+): error: Unable to bind wire/reg/memory `(\w+)'")
DECLARED = re.compile(r"^(\S+?):(\d+):\s+: A symbol with that name was declared here")
PLAIN    = re.compile(r"^\s*(reg|wire|integer)\b[^=;(]*;\s*(//.*)?$")


class CheckError(Exception):
    pass


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sram = ref / "sg13g2_sram" / "verilog"
    files = [ref / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             ref / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             ref / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [sram / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v" for width in (32, 48, 64)]
    for path in files:
        if not path.is_file():
            raise CheckError(f"kit model {path} not found")
    return files


def copy_rtl(work, patch):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        raise CheckError("no RTL in rtl/")
    if patch:
        result = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"patch {patch} does not apply: {result.stdout.strip()}")
        print(f"xcheck: RTL patched with {patch}")
    return sources


# Icarus refuses a name used above its declaration, which Verilator and the
# flow accept. Such a plain declaration is moved up to the line of its first
# use in the scratch copy, and each move is printed.
def hoist(log_text):
    moves = []
    lines = log_text.splitlines()
    for number, line in enumerate(lines):
        unbound = UNBOUND.match(line)
        if not unbound or number + 1 >= len(lines):
            continue
        declared = DECLARED.match(lines[number + 1])
        if declared and declared.group(1) == unbound.group(1):
            moves.append((Path(unbound.group(1)), int(unbound.group(2)), int(declared.group(2)),
                          unbound.group(3)))
    first = {}
    for path, use, declaration, name in moves:
        key = (path, declaration)
        if key not in first or use < first[key][0]:
            first[key] = (use, name)
    by_file = {}
    for (path, declaration), (use, name) in first.items():
        by_file.setdefault(path, []).append((declaration, use, name))
    for path, items in by_file.items():
        text = path.read_text().splitlines(keepends=True)
        for declaration, use, name in sorted(items, reverse=True):
            line = text[declaration - 1]
            if not PLAIN.match(line) or use >= declaration:
                raise CheckError(f"{path.name}:{declaration}: cannot move the declaration of {name}")
            del text[declaration - 1]
            text.insert(use - 1, line)
            print(f"xcheck: {path.name}: declaration of {name} moved from line {declaration} to {use}")
        path.write_text("".join(text))
    return bool(first)


# The gated registers come from the reset reach lists, by register and not
# by bit, since synthesis may drop constant bits of a register.
def gated_registers(path, prefixes):
    if not Path(path).is_file():
        raise CheckError(f"register list {path} not found (make reset-reach writes it)")
    registers = []
    for gate in json.loads(Path(path).read_text()):
        for register in gate["registers"]:
            base = re.sub(r"\[\d+\]$", "", register)
            for prefix in prefixes:
                name = f"{prefix}.{base}"
                if name not in registers:
                    registers.append(name)
    if not registers:
        raise CheckError(f"register list {path} names no register")
    return registers


def write_gated(registers, path):
    lines = ["// xcheck_gated.vh  Written by xcheck.py from the reset reach lists", "",
             "task scramble_gated;", "  begin"]
    lines += [f"    {name} = 'x;" for name in registers]
    lines += ["  end", "endtask", "", "task check_gated;", "  begin"]
    for name in registers:
        lines += [f"    if (^{name} === 1'bx) begin",
                  f"      $display(\"XCHECK FAIL at %0.2f ns: {name[4:]} unknown as reset ends\", $realtime);",
                  "      gated_unknown = gated_unknown + 1;",
                  "    end"]
    lines += ["  end", "endtask", ""]
    Path(path).write_text("\n".join(lines))


def compile_chip(sources, models, binary, log):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(binary),
               "-I", str(binary.parent), str(HERE / "xcheck_tb.v"), *map(str, sources), *map(str, models)]
    for attempt in range(20):
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        log.write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            return
        if not hoist(result.stdout + result.stderr):
            break
    errors = [line for line in log.read_text().splitlines() if "error" in line]
    raise CheckError("iverilog failed: " + "; ".join(errors[:3]))


def main():
    parser = argparse.ArgumentParser(description="Run the RTL chip in four states and fail on an unknown control output.")
    parser.add_argument("--program", default=str(ROOT / "tests" / "cases" / "idle.hex"))
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--patch", help="patch applied to a scratch copy of rtl/")
    parser.add_argument("--lane-registers", required=True, help="reset reach list of the lane netlist")
    parser.add_argument("--chip-registers", required=True, help="reset reach list of the chip netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck"))
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        if not Path(options.program).is_file():
            raise CheckError(f"program {options.program} not found")
        models = kit_models()
        lanes = [f"dut.u_core.u_lane{index}" for index in range(3)]
        registers = gated_registers(options.lane_registers, lanes)
        registers += gated_registers(options.chip_registers, ["dut"])
        write_gated(registers, work / "xcheck_gated.vh")
        print(f"xcheck: {len(registers)} gated registers from the reset reach lists")
        sources = copy_rtl(work, options.patch)
        binary = work / "xcheck.vvp"
        compile_chip(sources, models, binary, work / "compile.log")
        log = work / "sim.log"
        with open(log, "w") as handle:
            subprocess.run(["vvp", "-n", str(binary), f"+program={options.program}",
                            f"+cycles={options.cycles}"],
                           stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"xcheck: FAIL: {error}")
        return 1
    text = log.read_text().splitlines()
    lines = [line for line in text if line.startswith(("XCHECK", "  "))]
    for line in lines or text[-5:]:
        print(line)
    passed = "XCHECK PASS" in text
    print(f"xcheck: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
