#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# size_by_unit.py  Synthesized cells and area by unit
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

LANE_UNITS = [
    ("gomera_lane_regfile", "register file"),
    ("gomera_lane_fetch",   "fetch"),
    ("gomera_lane_decode",  "decode"),
    ("gomera_lane_execute", "execute"),
    ("gomera_lane_csr",     "CSRs"),
    ("gomera_lane_loads",   "load queue"),
]

TOP_UNITS = [
    ("gomera_voter",            "voter"),
    ("gomera_lsu",              "LSU pipeline"),
    ("gomera_lsu_store_buffer", "store buffer"),
    ("gomera_lsu_replay",       "replay queue"),
    ("gomera_icache",           "I-cache"),
    ("gomera_memctl",           "memory controller"),
    ("gomera_spi",              "SPI"),
    ("gomera_status",           "status"),
    ("gomera_mbist",            "MBIST"),
    ("gomera_clkrst",           "clock and reset"),
]

# The state port reads through these outputs. Its write side merges into the
# write multiplexers of the register file and CSRs and stays counted there.
STATE_PORTS = {
    "gomera_lane":         "state_read_data",
    "gomera_lane_regfile": "pair_data",
    "gomera_lane_csr":     "state_read_data",
}


class SizeError(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise SizeError(f"{' '.join(map(str, command[:3]))} failed, see {log}\n" + "\n".join(tail))


def base_name(module):
    module = module.removeprefix("\\")
    if not module.startswith("$paramod"):
        return module
    parts = module.split("\\")
    return parts[1] if module.startswith("$paramod\\") else parts[-1]


# ============================================================================
# RTL under test
# ============================================================================

def rtl_commit(rtl):
    git = ["git", "-C", str(rtl)]
    head = subprocess.run(git + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise SizeError(f"{rtl} is not inside a git checkout, so its commit cannot be named")
    changes = subprocess.run(git + ["status", "--porcelain", "--", "."], capture_output=True, text=True)
    if changes.stdout.strip():
        raise SizeError(f"{rtl} differs from its commit {head.stdout.strip()}:\n{changes.stdout}")
    return head.stdout.strip()


# ============================================================================
# Liberty
# ============================================================================

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        if not starts:
            raise SizeError(f"no cell in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                raise SizeError(f"cell {name} in {path} has no area")
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = (float(area.group(1)), sequential)
    return cells


# ============================================================================
# Synthesis
# ============================================================================

def synthesize(level, name, kept, rtl, work, threads):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(str(path) for path in rtl.glob("*.v"))
    if not sources:
        raise SizeError(f"no Verilog in {rtl}")

    lines = [f"include {ROOT}/flow/{level}/config.mk", f"export VERILOG_FILES = {' '.join(sources)}"]

    # The flow reads the hardened lane from its Liberty view. Here it is cut
    # from its RTL instead, so that the chip can be measured without a lane run.
    if level == "gomera":
        lines += ["export SYNTH_BLACKBOXES = gomera_lane",
                  "export ADDITIONAL_SLOW_LIBS := $(filter-out %/gomera_lane_slow.lib,$(ADDITIONAL_SLOW_LIBS))"]
    if kept:
        lines += ["export SIZE_CHAIN_TCL := $(SYNTH_CANONICALIZE_TCL)",
                  f"export SYNTH_CANONICALIZE_TCL = {HERE}/keep_units.tcl",
                  f"export SIZE_UNITS = {' '.join(kept)}"]
    (folder / "config.mk").write_text("\n".join(lines) + "\n")

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SizeError("FLOW_HOME is not set")
    design = "gomera_lane" if level == "lane" else "gomera"
    results = folder / "results" / "ihp-sg13g2" / design / "base"
    netlist = results / "1_2_yosys.v"
    for stale in (netlist, results / "1_1_yosys_canonicalize.rtlil"):
        stale.unlink(missing_ok=True)

    make = ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={folder}/config.mk",
            f"WORK_HOME={folder}", f"NUM_CORES={threads}", str(netlist)]
    print(f"size: synthesizing {name}", flush=True)
    run(make, folder / "make.log")
    if not netlist.is_file():
        raise SizeError(f"synthesis of {name} left no {netlist}")

    stat = folder / "reports" / "ihp-sg13g2" / design / "base" / "synth_stat.txt"
    netlist_json = folder / "netlist.json"
    kit_lib = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    run(["yosys", "-q", "-p", f"read_liberty -lib {kit_lib}; read_verilog {netlist}; write_json {netlist_json}"],
        folder / "json.log")
    modules = json.loads(netlist_json.read_text())["modules"]
    return {name: module for name, module in modules.items() if not module["attributes"].get("blackbox")}, stat


# ============================================================================
# Counting
# ============================================================================

def local_cells(module, library):
    counts = Counter()
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind in library:
            counts[kind] += 1
    return counts


def measure(counts, library, standard):
    cells = 0
    area = 0.0
    for kind, number in counts.items():
        if standard(kind):
            cells += number
            area += number * library[kind][0]
    return cells, area


def subtree(modules, name):
    counts = Counter()
    for cell in modules[name]["cells"].values():
        if cell["type"] in modules:
            counts += subtree(modules, cell["type"])
        else:
            counts[cell["type"]] += 1
    return counts


def find_module(modules, base):
    names = [name for name in modules if base_name(name) == base]
    if len(names) != 1:
        raise SizeError(f"expected one module {base} in the netlist, found {len(names)}")
    return names[0]


def instance_count(modules, top, name):
    total = 0
    for cell in modules[top]["cells"].values():
        if cell["type"] == name:
            total += 1
        elif cell["type"] in modules:
            total += instance_count(modules, cell["type"], name)
    return total


# Cells that only the given output port reads. Walks back from the port
# through logic, takes in the registers that drive the port directly, and
# leaves out every cell that also feeds another output, register or unit.
def exclusive_cone(module, port, library, modules):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise SizeError(f"cell {name} ({cell['type']}) has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = name

    def sequential(name):
        kind = module["cells"][name]["type"]
        return kind in modules or library[kind][1]

    def inputs(name):
        cell = module["cells"][name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input" for bit in bits if isinstance(bit, int)]

    def cone(bits, take_registers):
        found = set()
        stack = [(bit, True) for bit in bits if isinstance(bit, int)]
        while stack:
            bit, direct = stack.pop()
            name = drivers.get(bit)
            if name is None or name in found:
                continue
            if sequential(name) and not (take_registers and direct and module["cells"][name]["type"] not in modules):
                continue
            found.add(name)
            stack += [(next_bit, False) for next_bit in inputs(name)]
        return found

    if port not in module["ports"]:
        raise SizeError(f"no port {port}")
    own = cone(module["ports"][port]["bits"], True)

    other_sinks = []
    for name, details in module["ports"].items():
        if details["direction"] == "output" and name != port:
            other_sinks += details["bits"]
    for name in module["cells"]:
        if sequential(name) and name not in own:
            other_sinks += inputs(name)
    shared = cone(other_sinks, False)
    return Counter(module["cells"][name]["type"] for name in own - shared)


# ============================================================================
# Table
# ============================================================================

def lane_rows(modules, library):
    standard = lambda kind: kind in library
    top = find_module(modules, "gomera_lane")
    rows = []
    state = Counter()
    for base, label in LANE_UNITS:
        name = find_module(modules, base)
        counts = subtree(modules, name)
        if base in STATE_PORTS:
            port = exclusive_cone(modules[name], STATE_PORTS[base], library, modules)
            counts -= port
            state += port
        rows.append((label, counts))
    own = local_cells(modules[top], library)
    port = exclusive_cone(modules[top], STATE_PORTS["gomera_lane"], library, modules)
    state += port
    rows.append(("state port", state))
    rows.append(("rest of the lane", own - port))
    total = subtree(modules, top)
    return [(label, *measure(counts, library, standard)) for label, counts in rows], measure(total, library, standard)


def top_rows(modules, library, kit):
    standard = lambda kind: kind in kit
    top = find_module(modules, "gomera")
    rows = []
    units = {base: find_module(modules, base) for base, _ in TOP_UNITS}
    for base, label in TOP_UNITS:
        counts = subtree(modules, units[base])
        if base == "gomera_lsu":
            for inner in ("gomera_lsu_store_buffer", "gomera_lsu_replay"):
                if instance_count(modules, units[base], units[inner]) != 1:
                    raise SizeError(f"{inner} is not placed once inside the LSU")
                counts -= subtree(modules, units[inner])
        rows.append((label, counts))
    for base, name in units.items():
        if instance_count(modules, top, name) != 1:
            raise SizeError(f"{base} is not placed once in the chip")
    own = Counter()
    for cell in modules[top]["cells"].values():
        if cell["type"] not in modules:
            own[cell["type"]] += 1
    rows.append(("rest of the top", own))
    table = [(label, *measure(counts, library, standard)) for label, counts in rows]

    pads = Counter({kind: number for kind, number in own.items() if kind.startswith("sg13g2_IOPad")})
    pad_area = sum(number * library[kind][0] for kind, number in pads.items())
    total = measure(subtree(modules, top), library, standard)
    lanes = subtree(modules, top)["gomera_lane"]
    return table, total, (sum(pads.values()), pad_area), lanes


def flat_total(modules, library, kit, design):
    top = find_module(modules, design)
    return measure(subtree(modules, top), library, lambda kind: kind in kit)


def stat_cells(path, design):
    if not path.is_file():
        raise SizeError(f"no {path}")
    text = path.read_text()
    match = re.search(rf"=== {design} ===.*?\n\s+(\d+)\s+\S+\s+cells\n", text, re.S)
    if not match:
        raise SizeError(f"no cell count for {design} in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells and area by unit")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder inside a git checkout")
    parser.add_argument("--work", default=str(ROOT / "build" / "size"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    commit = rtl_commit(rtl)
    print(f"size: RTL {rtl} at commit {commit}")

    flow_home = Path(os.environ.get("FLOW_HOME", ""))
    pdk = Path(os.environ.get("PDK_ROOT", ""))
    kit_lib = flow_home / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    io_lib = flow_home / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib"
    sram_views = pdk / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    sram_libs = [sram_views / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist_slow_1p08V_125C.lib" for width in (32, 48, 64)]
    for path in [kit_lib, io_lib] + sram_libs:
        if not path.is_file():
            raise SizeError(f"no {path}")
    kit = liberty_cells([kit_lib])
    library = dict(kit)
    library.update(liberty_cells([io_lib] + sram_libs))

    # The flat forms are those of the flow. The units form keeps every unit
    # apart, and each boundary form keeps one unit apart to show what its
    # boundary alone costs.
    jobs = {("lane", "flat"): [], ("gomera", "flat"): [],
            ("lane", "units"): [module for module, _ in LANE_UNITS],
            ("gomera", "units"): [module for module, _ in TOP_UNITS]}
    for level, units in (("lane", LANE_UNITS), ("gomera", TOP_UNITS)):
        for module, _ in units:
            jobs[(level, module)] = [module]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {key: pool.submit(synthesize, key[0], f"{key[0]}_{key[1]}", kept, rtl, work, 1)
                   for key, kept in jobs.items()}
        netlists = {key: future.result() for key, future in futures.items()}

    lane_flat, lane_stat = netlists[("lane", "flat")]
    top_flat, _ = netlists[("gomera", "flat")]
    lane_units, _ = netlists[("lane", "units")]
    top_units, _ = netlists[("gomera", "units")]

    lane_flat_total = flat_total(lane_flat, kit, kit, "gomera_lane")
    top_flat_total = flat_total(top_flat, library, kit, "gomera")
    if lane_flat_total[0] != stat_cells(lane_stat, "gomera_lane"):
        raise SizeError("the lane's count differs from the flow's own statistics")

    lane_table, lane_total = lane_rows(lane_units, kit)
    top_table, top_total, pads, lanes = top_rows(top_units, library, kit)
    if lanes != 3:
        raise SizeError(f"found {lanes} lanes in the chip, expected 3")
    if sum(row[1] for row in lane_table) != lane_total[0] or sum(row[1] for row in top_table) != top_total[0]:
        raise SizeError("the units do not add up to their level")

    # ========================================================================
    # Report
    # ========================================================================

    boundary = {}
    for level, units, design, flat in (("lane", LANE_UNITS, "gomera_lane", lane_flat_total),
                                       ("gomera", TOP_UNITS, "gomera", top_flat_total)):
        for module, label in units:
            modules, _ = netlists[(level, module)]
            boundary[(level, label)] = flat_total(modules, library, kit, design)[0] - flat[0]

    rows = [("lane", label, cells, area) for label, cells, area in lane_table]
    rows += [("lane", "units kept, sum", *lane_total), ("lane", "flat", *lane_flat_total)]
    rows += [("top", label, cells, area) for label, cells, area in top_table]
    rows += [("top", "units kept, sum", *top_total), ("top", "flat", *top_flat_total)]
    rows += [("top", "pads", *pads)]
    rows += [("chip", "3 lanes and top, flat", 3 * lane_flat_total[0] + top_flat_total[0],
              3 * lane_flat_total[1] + top_flat_total[1])]

    lines = [f"RTL commit {commit}. Standard cells as synthesized (pads apart), area from the slow Liberty.",
             "Boundary: cells added to the flat level when only that unit is kept apart",
             "(the LSU pipeline's figure keeps the whole LSU apart).", "",
             f"{'Level':6s} {'Unit':24s} {'Cells':>7s} {'Area um2':>10s} {'Boundary':>9s}"]
    with open(work / "size_by_unit.csv", "w") as handle:
        handle.write("level,unit,cells,area_um2,boundary_cells\n")
        for level, label, cells, area in rows:
            extra = boundary.get(("gomera" if level == "top" else level, label))
            extra_text = "" if extra is None else str(extra)
            lines.append(f"{level:6s} {label:24s} {cells:7d} {area:10.0f} {extra_text:>9s}")
            handle.write(f"{level},{label},{cells},{area:.1f},{extra_text}\n")
    report = "\n".join(lines) + "\n"
    (work / "size_by_unit.txt").write_text(report)
    print(report, end="")
    print(f"size: done, tables in {work}")


if __name__ == "__main__":
    try:
        main()
    except SizeError as error:
        print(f"size: FAIL  {error}")
        sys.exit(1)
