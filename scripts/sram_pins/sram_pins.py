#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_pins.py  Trace of the SRAM functional pins for test logic
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

FUNCTIONAL_INPUTS = ("A_ADDR", "A_DIN", "A_WEN", "A_REN", "A_MEN", "A_BM", "A_DLY")
FUNCTIONAL_OUTPUTS = ("A_DOUT",)
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory")


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = set()
        self.sequential = False

    # A cell whose outputs all have a function and that holds no state
    # passes every input to every output; anything else stops a trace.
    @property
    def combinational(self):
        outputs = [pin for pin, direction in self.directions.items() if direction != "input"]
        return not self.sequential and all(pin in self.functions for pin in outputs)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(path, cells):
    stack = []
    cell = None
    for line in Path(path).read_text(errors="replace").splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif cell and kind in SEQUENTIAL_GROUPS:
                cell.sequential = True
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell and stack and stack[-1][0] in ("pin", "bus"):
                pin = re.sub(r"\[.*\]$", "", stack[-1][1])
                if attribute.group(1) == "direction":
                    cell.directions.setdefault(pin, attribute.group(2).strip())
                elif attribute.group(1) == "function":
                    cell.functions.add(pin)
        for _ in range(line.count("}")):
            if stack:
                kind, _name = stack.pop()
                if kind == "cell":
                    cell = None
    return cells


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def split_top(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise CheckError("unbalanced parentheses in a connection")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []


def read_module(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {match.group(1): match for match in
               re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)}
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    body = modules[top].group(3)
    netlist = Netlist()

    # Statements end at semicolons outside escaped names
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
        if token.group(0) == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token.group(0))

    for statement in statements:
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in (clean(name) for name in re.findall(r"\\\S+|[^,\s]+", names)):
                if msb is not None:
                    netlist.vectors[name] = (int(msb), int(lsb))
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            netlist.aliases.append((clean(left), clean(right)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"{path}: unreadable statement: {statement[:120]}")
        master, name, connections = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
        pins = {}
        position = 0
        while True:
            connection = CONNECTION.search(connections, position)
            if not connection:
                break
            end = split_top(connections, connection.end() - 1)
            pins[connection.group(1)] = expand(netlist, connections[connection.end():end])
            position = end + 1
        netlist.instances[name] = (master, pins)
    return netlist


# Nets of a connection, most significant first; None for a constant or an
# open bit
def expand(netlist, expression):
    nets = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if "'" in token and token[0].isdigit():
            width = int(token.split("'")[0])
            nets.extend([None] * width)
            continue
        name = clean(token)
        if name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
            step = -1 if msb >= lsb else 1
            nets.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            nets.append(name)
    return nets


# ============================================================================
# Graph
# ============================================================================

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pins = {}

        # assign statements join two names into one net
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)

        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f"{name}: no Liberty cell {master}")
            self.pins[name] = {}
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"{name}: {master} has no pin {pin}")
                direction = cell.directions[pin]
                for offset, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - offset}]" if len(nets) > 1 else pin
                    net = self.find(net) if net else None
                    self.pins[name][bit] = net
                    if net is None:
                        continue
                    if direction in ("output", "inout"):
                        self.drivers[net].append((name, bit))
                    if direction in ("input", "inout"):
                        self.loads[net].append((name, bit))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def direction(self, instance, bit):
        return self.cell(instance).directions[re.sub(r"\[\d+\]$", "", bit)]

    def inputs(self, instance):
        return [net for bit, net in self.pins[instance].items()
                if net and self.direction(instance, bit) in ("input", "inout")]

    def outputs(self, instance):
        return [net for bit, net in self.pins[instance].items()
                if net and self.direction(instance, bit) in ("output", "inout")]

    # Instances and boundary sources in the fan-in cone of a net
    def fanin(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = (frozenset(), frozenset())
        cells, sources = set(), set()
        drivers = self.drivers.get(net, [])
        if not drivers:
            sources.add(f"port {net}" if self.netlist.ports.get(net) in ("input", "inout") else f"undriven {net}")
        for instance, _bit in drivers:
            if self.cell(instance).combinational:
                cells.add(instance)
                for upstream in self.inputs(instance):
                    more_cells, more_sources = self.fanin(upstream, memo)
                    cells |= more_cells
                    sources |= more_sources
                if not self.inputs(instance):
                    sources.add(f"constant {instance}")
            else:
                sources.add(instance)
        memo[net] = (frozenset(cells), frozenset(sources))
        return memo[net]

    # Combinational instances and boundary loads in the fan-out cone of a net
    def fanout(self, net, seen):
        cells, sinks = set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.netlist.ports.get(current) in ("output", "inout"):
                sinks.add(f"port {current}")
            for instance, _bit in self.loads.get(current, []):
                if self.cell(instance).combinational:
                    cells.add(instance)
                    stack.extend(self.outputs(instance))
                else:
                    sinks.add(instance)
        return cells, sinks


# ============================================================================
# Check
# ============================================================================

def default_liberty():
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise CheckError("PDK_ROOT and FLOW_HOME must be set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    files = [Path(flow) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
             ref / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += sorted((ref / "sg13g2_sram" / "lib").glob("RM_IHPSG13_1P_256x*_c2_bm_bist_typ_1p20V_25C.lib"))
    return files


def short(names, limit=4):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Trace the SRAM functional pins and fail on test logic.")
    parser.add_argument("netlist", help="final netlist of the chip")
    parser.add_argument("--top", default="gomera")
    parser.add_argument("--liberty", action="append", default=[], help="extra Liberty file (the lane's view)")
    parser.add_argument("--bist", default=r"(^|\.)u_mbist\.", help="instance names of the BIST logic")
    parser.add_argument("--macro", default=r"^RM_IHPSG13_1P_\w+_bm_bist$", help="SRAM cell names")
    options = parser.parse_args()

    try:
        cells = {}
        for path in default_liberty() + [Path(path) for path in options.liberty]:
            if not path.is_file():
                raise CheckError(f"Liberty file {path} not found")
            read_liberty(path, cells)
        if not Path(options.netlist).is_file():
            raise CheckError(f"netlist {options.netlist} not found")
        netlist = read_module(options.netlist, options.top)
        graph = Graph(netlist, cells)
    except (CheckError, OSError) as error:
        print(f"sram_pins: FAIL: {error}")
        return 1

    bist = re.compile(options.bist)
    macros = sorted(name for name, (master, _pins) in netlist.instances.items()
                    if re.match(options.macro, master))
    print(f"{len(netlist.instances)} instances, {len(macros)} SRAM macros, BIST instances /{options.bist}/: "
          f"{sum(1 for name in netlist.instances if bist.search(name))}")
    if not macros:
        print("sram_pins: FAIL: no SRAM macro in the netlist")
        return 1

    failures = 0
    memo = {}
    for macro in macros:
        pins = graph.pins[macro]
        print(f"{macro} ({netlist.instances[macro][0]})")
        for group in FUNCTIONAL_INPUTS + FUNCTIONAL_OUTPUTS:
            bits = [bit for bit in pins if re.sub(r"\[\d+\]$", "", bit) == group]
            if not bits:
                print(f"  {group:7} FAIL: not connected")
                failures += 1
                continue
            cone_cells, ends, found = set(), set(), []
            for bit in bits:
                net = pins[bit]
                if net is None:
                    found.append(f"{bit} open")
                    continue
                if group in FUNCTIONAL_INPUTS:
                    cells_in, sources = graph.fanin(net, memo)
                    cone_cells |= cells_in
                    ends |= sources
                    found += [f"{bit} from {name}" for name in cells_in | sources if bist.search(name)]
                    found += [f"{bit} from {name}" for name in sources if name.startswith("undriven")]
                else:
                    cells_out, sinks = graph.fanout(net, set())
                    cone_cells |= cells_out
                    ends |= sinks

                    # A gate on the read path may feed BIST registers only;
                    # any other gate must have no BIST logic on its inputs.
                    for instance in cells_out:
                        reach = set()
                        for output in graph.outputs(instance):
                            reach |= graph.fanout(output, set())[1]
                        if all(bist.search(name) for name in reach):
                            continue
                        for side in graph.inputs(instance):
                            side_cells, side_sources = graph.fanin(side, memo)
                            found += [f"{bit} through {instance} from {name}"
                                      for name in side_cells | side_sources if bist.search(name)]
            kind = "drivers" if group in FUNCTIONAL_INPUTS else "loads"
            verdict = "FAIL" if found else "ok"
            print(f"  {group:7} {len(bits):2} bits, {len(cone_cells):4} gates, {len(ends):4} {kind}: {verdict}")
            for line in sorted(set(found))[:10]:
                print(f"          {line}")
            if found:
                failures += 1

    if failures:
        print(f"sram_pins: FAIL: {failures} pin groups reached by BIST logic or left open")
        return 1
    print(f"sram_pins: PASS, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
